gate-level-2: power cycle and resets of release 1.1's final netlists from X
===========================================================================

The final netlists of commit ``5c982c0`` (release 1.1's layout, with the
spare cells and the ECO's delay cells) were simulated in four states with the
kit's cell and SRAM models and no timing, in the working build: ``make
power-cycle`` before commit ``5c982c0`` changed the benches' lists (the
netlists did not change), ``make reset-x``, ``make reset-x-broken`` and ``make
power-cycle-broken`` after it. The benches are those of release 1.0
(``runs/gate-level-1.rst``).

Power cycle: passed in 1,392 s and about 17 GB::

    POWER 5285 ns: VDD_CLS on, forces released, 12083 of 15756 core flops and 23 of 23 SRAMs start unknown
    POWER 211842 ns: dense strip: all 1463 record words match
    POWER 213584 ns: 3104 samples with the clamps set, 2956 with VDD_CLS off, 0 core clock edges while off
    POWER PASS: two power cycles, 19 and 1463 record words match, 27341 clk cycles

The broken copy with the clamp of ``m_axis_tvalid`` bypassed failed in the
first OFF period, as it must (``POWER FAIL: first OFF, 2530 errors, at 5054
ns``).

Resets from X: the first run failed at its start check, because 170 core flops
and 2 top flops were known at 2 ns::

    RESET 2 ns: start: 15586 of 15756 core flops, 146 of 148 top flops unknown, 0 of 23 SRAMs hold a known bit
    RESET FAIL: the simulation did not start from x, 0 errors, at 2 ns

They are the spare flops, whose reset pin a tie-low cell holds asserted, so
they hold 0 from time 0 and keep no state. The bench's list of flops that
must start unknown was at fault: commit ``5c982c0`` makes
``scripts/gls_netlist.py`` leave out every flop whose reset is tied asserted
(170 core and 2 top flops). The run then passed::

    RESET 2 ns: start: 15586 of 15586 core flops, 146 of 146 top flops unknown, 0 of 23 SRAMs hold a known bit
    RESET PASS: axil_rst_n alone, rst_n alone and both together, 1968 clk cycles

and the broken copy with the reset of ``u_axil.s_axil_rvalid`` cut failed, as
it must (``RESET FAIL: axil_rst_n alone from x, 5 errors, at 219 ns``).
