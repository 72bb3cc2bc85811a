route-6: both levels laid out again with the loader's places
=============================================================

Commit ``767e5ef`` changes the loader and the pruner (``runs/throughput-2.rst``),
so both levels were synthesized and laid out again with the flow of route-5
(``make final-cls_core abstract-cls_core timing-cls_core`` and the same for
``jbig2_cls``). Figures are the flow's timing of the final layout at the slow
corner (setup) and the fast corner (hold), from
``build/LEVEL/reports/final_*.rpt``, unless a row names another source.

=========================================== ========== ========= ========== =====================================
Step                                        Setup (ns) TNS (ns)  Hold (ns)  Result
=========================================== ========== ========= ========== =====================================
first netlist, every component parked,      -0.25      -21.18    +0.07      placed utilization not checked; the
two words a write                                                           labeler's paths and ``rst_n``
                                                                            recovery short
netlist with one-word writes and the        --         --        --         check-floorplan: 72.1% of the free
header left in the queue                                                    area against 72.0%; placement
                                                                            stopped once on the reset
                                                                            synchronizer stitch (below)
feature entry read from the divider         -0.07      -0.32     +0.14      71.8%; 17 endpoints under 0 after
(``767e5ef``)                                                               routing (``rst_n`` recovery, result
                                                                            tree, broadcast rows)
ECO: repair setup 0.03, hold 0.1            -0.07      -0.23     +0.15      7 under 0; the result tree's merge
                                                                            gates drive 500 um of wire
ECO: merge gates buffered beside their      -0.06      -0.06     +0.14      1 under 0, ``res_last``
drivers, two inverters enlarged, a delay
cell replaced
ECO: the ``res_last`` buffer enlarged       +0.01      0.00      +0.14      kept; sign-off's electrical check
(``b8a17f6``)                                                               then read 0.51 ns of slew at a
                                                                            feature memory data pin
ECO: a buffer beside that pin               +0.01      0.00      +0.14      kept (``4cd5709``); sign-off slack
                                                                            +0.019 ns setup, +0.135 ns hold,
                                                                            electrical 19 of 19
``jbig2_cls`` on the final core's views     +0.21      0.00      +0.15      kept; check-floorplan 17 of 17
=========================================== ========== ========= ========== =====================================

Utilization
-----------

The first netlist grew the core's synthesized area by 25,000 um2, and placed
at 72.3% of the free area, over the 72.0% that ``check-floorplan`` allows. The
loader's two-word bitmap writes needed a 64-bit register for the odd word, the
header was copied into a register of its own as the component left the queue,
and the feature entry into another. Writing one word at a time from the
register that already holds the even word, leaving the header at the queue's
head until the component is parked or in a half, and reading the feature entry
from the divider, which holds it once its last quotient bit is kept, removed
154 of the loader's flops. The core then placed at 71.8%, with 4,828,089 um2 synthesized
against 4,815,456 um2 before the change.

Reset synchronizer stitch
-------------------------

On the second netlist, timing-driven global placement buffered the net from the
labeler's reset synchronizer's first stage to its second, and the chain
stitching, which pairs each first stage with the flop that takes its output,
found no flop behind it and stopped the stage. The first-stage nets are now
held ``dont_touch`` during global placement and released before the chains are
stitched (``layout/common.tcl``), so that later repairs may still add hold
buffers there.

ECO
---

The routing stage's repairs left 17 endpoints under 0. The ECO stage's setup
repair fixed the recovery of the reset synchronizers behind ``rst_n``'s buffer
chain, but not the result tree: the library has no a22oi larger than x1, and the
three gates that merge the two lane channels into ``res_x[11]``, ``res_id[8]``
and ``res_h[2]`` each drive about 500 um of wire (0.13 to 0.15 pF, 1.7 to 1.9 ns
of slew). The existing ``buffer`` change places its buffer at the loads, which
leaves the gate with the whole wire, so the ECO stage has a new change, ``drive
NAME CELL NET``, which inserts the buffer after the net's driver. It was seen
to stop the stage on a list that names the net without an ``expect NET driver``
line. The final change list (``layout/cls_core/eco.changes``) adds 83 cells,
resizes 44 and moves 5, and reroutes their nets with 0 routing and antenna
violations.

Not done
--------

Sign-off's slack check reads the core 0.009 to 0.01 ns better than the flow
(+0.019 against +0.009 ns); that margin is thin, and a later netlist will need
the same ECO work again, because the change list names this layout's objects.
