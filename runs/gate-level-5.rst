gate-level-5: power cycle and resets of the layout with the loader's places
===========================================================================

``make reset-x reset-x-broken power-cycle power-cycle-broken`` simulated the
final netlists of the layout of commit ``4cd5709`` (``build/cls_core/final.v``
and ``build/jbig2_cls/final.v``) in four states with the kit's cell and SRAM
models and no timing, on 2026-12-25 and 26 from 23:53 to 00:12 UTC, beside the
core's whole sign-off run ``signoff-c10`` and a CI run on a fresh clone. Every
run gave the result it must::

    RESET PASS: axil_rst_n alone, rst_n alone and both together, 2004 clk cycles
    reset from x failed on the cut reset of s_axil_rvalid, as it must
    POWER 5285 ns: VDD_CLS on, forces released, 12967 of 16615 core flops and 23 of 23 SRAMs start unknown
    POWER PASS: two power cycles, 19, 1463, 7446 and 2 record words match, 89215 clk cycles
    gate-level power_cycle_tb: 1021 s, simulator exit 0
    power cycle failed on the bypassed clamp of m_axis_tvalid, as it must

The core has 16,615 flops against 16,486 before the places, and 12,967 of them
start unknown at each power-up (12,892 before). The dense strip of the power
cycle takes 21,596 clk cycles from its first beat to its last record word
against 21,595. Whether it parks components on the netlists was not traced;
the simulator runs of the RTL show the dense cases parking. The power cycle
took 17 minutes against about ten in ``gate-level-4``, with the machine shared;
its memory was not measured.
