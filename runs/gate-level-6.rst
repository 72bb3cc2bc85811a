gate-level-6: power cycle and resets of the layout with the park ring
=====================================================================

``make gate-level`` (``reset-x``, ``reset-x-broken``, ``power-cycle`` and
``power-cycle-broken``) simulated the final netlists of the layout of commit
``abad282`` (``build/cls_core/final.v`` and ``build/jbig2_cls/final.v``) in
four states with the kit's cell and SRAM models and no timing, on 2026-12-26
from 06:52 to 07:17 UTC, beside the core's whole sign-off run ``signoff-c11``
and a CI run on a fresh clone. Every run gave the result it must::

    RESET PASS: axil_rst_n alone, rst_n alone and both together, 2004 clk cycles
    reset from x failed on the cut reset of s_axil_rvalid, as it must
    POWER 5285 ns: VDD_CLS on, forces released, 12967 of 16635 core flops and 23 of 23 SRAMs start unknown
    POWER PASS: two power cycles, 19, 1463, 7446 and 2 record words match, 89215 clk cycles
    gate-level power_cycle_tb: 1132 s, simulator exit 0
    power cycle failed on the bypassed clamp of m_axis_tvalid, as it must

The core has 16,635 flops against 16,615 with the places, and the same 12,967
start unknown at each power-up. The dense strip of the power cycle takes
21,596 clk cycles from its first beat to its last record word, as with the
places. The reset run starts the core's flops unknown and found no control
output unknown after the resets; whether the queue's head, and with it the
loader's ring size of an empty queue (``doc/design_review.rst``, R51), was
unknown during it was not traced, and no run resets the core with ``rst_n``
while the ring holds components. The power cycle took 19 minutes with the
machine shared; its memory was not measured.
