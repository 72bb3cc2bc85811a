throughput-2: dense rows and pages against 200 cycles a component
==================================================================

The dense-page workload of the specification is text in rows of up to about
56 glyphs of 13 to 21 lines on a 1,024-pixel line, 20 to 30 runs a glyph, two
rows in 64 lines, about 100 candidates a component, and the limit of 200
cycles a component holds for each strip and page of it. The testbench's dense
case caps its rows at 52 glyphs. Commit ``27949cf`` adds three cases made by
the same generator (``model/gen_cases.py``, ``glyph_rows``), each played in
one of the twelve runs and failing its run above 200:

========== ===================================================== =============
Case       Raster                                                Run
========== ===================================================== =============
``rows56`` two rows of 55 glyphs, 3 to 5 white columns apart     ``capacity``
``rows48`` two rows of 48 glyphs, 6 to 8 white columns apart     ``rotation``
``page8``  eight rows of 54 to 58 glyphs as ``rows56``,          ``bypass``
           ``HEIGHT`` 256, bottoms on lines 25 + 32k
========== ===================================================== =============

Figures are the simulator's (``make sim``) unless a row says otherwise.

Cause
-----

At each change of row the 64 slots held the closed components of the row
before until the loader moved each one into a broadcast half, beside the open
components of the next row (up to about 56 at its widest line). The next row
could therefore pass its widest line only when the lanes had about 11
components left (8 in slots, the loader's stage and the two halves), about
2,000 cycles of work, and then needed about 2,600 cycles for its last dense
lines, the closing walk, the loader's pass and the first pruning. The lanes
waited the difference and more at every change: 743 cycles on the dense
strip, 1,248 on ``rows56`` and about 1,280 at each of the page's seven
changes, so ``page8`` took 88,828 cycles for 443 components (200.5) at
``a2386e1`` and failed the bypass run.

Fix
---

Commit ``767e5ef`` lets the loader park closed components in 14 places in the
feature SRAMs' spare words 128 to 253 (``doc/spec.rst``, Loader and broadcast
buffer). A parked component is read from its slot once, written into its place
as bitmap, header and feature entry, and its slot is cleared and freed at
once. At the next row's widest line the lanes then still have up to 24
components, about 4,500 cycles. Parking takes 26 cycles of the feature SRAMs
from the pruner, which cost the pruner-bound workload strip 6 cycles a
component when every component was parked, so the loader parks only while the
next mask has waited 16 cycles for the lanes, and otherwise holds a component
in its slot as before.

================================ ======= ======== ======== ======= ========
Step                             dense   rows56   rows48   page8   workload
================================ ======= ======== ======== ======= ========
``a2386e1``                      194     192      177      201     178
every component parked           190     --       --       --      184
park while the mask waits 16     190     184      173      183     179
one-word writes, no header copy  190     184      174      183     180
(``767e5ef``)
lanes alone (model)              186.8   180.6    170.2    180.3   --
================================ ======= ======== ======== ======= ========

The last step writes each bitmap word into one feature SRAM instead of two
words a cycle and leaves the header at the queue's head, which removed 128
flops, so that the core's placed utilization is 71.8% of the free area
against the 72.0% that ``check-floorplan`` allows (72.3% before it).
Synthesis gives 110,968 cells and 16,615 registers, area 4,828,089 um2, against
110,078, 16,486 and 4,815,456 um2 at ``a2386e1``. Sign-off's bench in Verilator
(``signoff run signoff/cls_core.toml --only bench``, own out folder) passed 15
of 15 items with ``bench_max_component_cycles`` 190.

What is left above the lanes' figure is 280 to 330 cycles over a strip and
about 190 at each change of row on the page. It was not traced further.
