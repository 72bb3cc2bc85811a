gate-level-3: power cycle and resets of release 1.2's final netlists from X
===========================================================================

The final netlists of release 1.2 (the metal revision's ``build/cls_core/
final.v`` and ``build/jbig2_cls/final.v``) simulated in four states with the
kit's cell and SRAM models and no timing, in release 1.2's release run
(``runs/release-1.2.rst``, fourth run, commit ``192c393``): ``make
power-cycle``, ``make reset-x``, ``make power-cycle-broken`` and ``make
reset-x-broken``. The power cycle ran beside the top's sign-off, the own
checks and the broken variants; once those had ended, the other three ran
beside the power cycle in the second job slot of ``make -j 2``. The benches
read the three changes back: ``ID`` at 0x4A420101, ``IRQ_STATUS.ERROR`` and
the interrupt after a spill with ``IRQ_ENABLE.ERROR`` set, and ``FLAGS.FULL``
set when the dictionary fills, cleared by a write of 1, and 0 while the core
is off or in reset.

The lists of state that must start unknown hold the revision's three flops,
whose reset pins the change lists reconnected; every other spare flop keeps
its reset tied asserted and is left out, as the run printed::

    gls_netlist: core spare flop spare_regs_0_dfrbp_1_0 (sg13g2_dfrbp_1) has its reset on net22197, so it starts unknown
    gls_netlist: core spare flop spare_regs_0_dfrbp_1_1 (sg13g2_dfrbp_1) has its reset on net22197, so it starts unknown
    gls_netlist: core: 2 spare flops with their reset connected, 168 flops held in reset by a tie left out
    gls_netlist: top spare flop spare_regs_0_dfrbp_1_0 (sg13g2_dfrbp_1) has its reset on net33, so it starts unknown
    gls_netlist: top: 1 spare flops with their reset connected, 1 flops held in reset by a tie left out

The core's ``spare_regs_0_dfrbp_1_0`` and ``_1`` are ``FULL`` and its
clear-edge register, the top's is the ``FULL`` clear register
(``runs/eco-2.rst``). Release 1.1's lists had 15,586 core and 146 top flops;
these have 15,588 and 147.

Power cycle: passed in 7,623 s (127 minutes) at about 17 GB. The page that
fills the dictionary makes it about five times as long as release 1.1's
(1,392 s)::

    POWER 5285 ns: VDD_CLS on, forces released, 12083 of 15588 core flops and 23 of 23 SRAMs start unknown
    POWER 211842 ns: dense strip: all 1463 record words match
    POWER 701232 ns: fill page: all 7446 record words match
    POWER 714919 ns: spill page: all 2 record words match
    POWER 725848 ns: 3104 samples with the clamps set, 2956 with VDD_CLS off, 0 core clock edges while off
    POWER 725848 ns: fill page 62514 clk cycles, dense strip 23942, spill page 1574
    POWER PASS: two power cycles, 19, 1463, 7446 and 2 record words match, 92915 clk cycles

Resets from X: passed::

    RESET 2 ns: start: 15588 of 15588 core flops, 147 of 147 top flops unknown, 0 of 23 SRAMs hold a known bit
    RESET 15655 ns: 3956 samples of the control outputs after the resets
    RESET PASS: axil_rst_n alone, rst_n alone and both together, 2004 clk cycles

Broken copies, each failed as it must: the clamp of ``m_axis_tvalid``
bypassed (``POWER FAIL: first OFF, 2530 errors, at 5054 ns``), and the reset
of ``u_axil.s_axil_rvalid`` cut and tied high (``RESET FAIL: axil_rst_n alone
from x, 5 errors, at 359 ns``).

A run of the power cycle on the working build beside the core's sign-off was
stopped in its fill page (1,861 words matched) to keep the machine's memory
for the release run; it is not counted.
