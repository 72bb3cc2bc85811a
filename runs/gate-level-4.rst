gate-level-4: power cycle of release 1.3's final netlists
=========================================================

``make power-cycle`` simulated the final netlists of the layout of commit
``1d62451`` (``build/cls_core/final.v`` and ``build/jbig2_cls/final.v``) in
four states with the kit's cell and SRAM models and no timing, on 2026-12-25
from 18:05 to 18:15 UTC, after the core's whole sign-off run ``signoff-c9``
had ended and with no other large run beside it. It passed::

    gls_netlist: core: 0 spare flops with their reset connected, 170 flops held in reset by a tie left out
    gls_netlist: top: 0 spare flops with their reset connected, 2 flops held in reset by a tie left out
    POWER 5285 ns: VDD_CLS on, forces released, 12892 of 16486 core flops and 23 of 23 SRAMs start unknown
    POWER 193507 ns: dense strip: all 1463 record words match
    POWER 678257 ns: fill page: all 7446 record words match
    POWER 684304 ns: spill page: all 2 record words match
    POWER 696928 ns: 3104 samples with the clamps set, 2956 with VDD_CLS off, 0 core clock edges while off
    POWER PASS: two power cycles, 19, 1463, 7446 and 2 record words match, 89213 clk cycles

Release 1.3 builds both levels anew, so no spare flop has its reset
connected: ``FULL`` and its clear registers are ordinary flops of the RTL
now. The core has 16,486 flops against release 1.2's 15,588, and 12,892 of
them start unknown at each power-up (12,083 before). The dense strip takes
21,595 clk cycles from its first beat to its last record word.

The run took about ten minutes against release 1.2's 127 minutes. The cause
of the difference was not looked into, and the run's memory was not measured.

Beside the top's sign-off run ``signoff-t7``, ``make reset-x
power-cycle-broken reset-x-broken`` then ran on the same netlists and gave::

    RESET PASS: axil_rst_n alone, rst_n alone and both together, 2004 clk cycles
    POWER FAIL: first OFF, 2530 errors, at 5054 ns
    power cycle failed on the bypassed clamp of m_axis_tvalid, as it must
    RESET FAIL: axil_rst_n alone from x, 5 errors, at 359 ns
    reset from x failed on the cut reset of s_axil_rvalid, as it must
