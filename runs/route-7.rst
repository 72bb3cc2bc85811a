route-7: both levels laid out again with the park ring
======================================================

Commit ``340a960`` changes the loader (``runs/throughput-3.rst``), so both
levels were synthesized and laid out again with the flow of route-6 (``make
final-cls_core abstract-cls_core timing-cls_core`` and the same for
``jbig2_cls``). Figures are the flow's timing of the final layout at the slow
corner (setup) and the fast corner (hold), from
``build/LEVEL/reports/final_*.rpt``, unless a row names another source. The
experiments on the ECO list ran in a copy of the layout scripts with the
routed core copied in.

=========================================== ========== ========= ========== =====================================
Step                                        Setup (ns) TNS (ns)  Hold (ns)  Result
=========================================== ========== ========= ========== =====================================
netlist of ``340a960``, flow of route-6     --         --        --         routing stage stopped: 1,786 gcell
                                                                            edges over capacity, limit 1,500
the same, limit 2,000 (``1df1869``)         -0.05      -0.06     +0.14      detailed routing cleared the
                                                                            overflow in 189 s; 3 endpoints
                                                                            under 0 with an empty ECO list
ECO: buffers after five weak drivers,       -0.51      -0.95     +0.14      not kept: the stage's slew repair
repair setup 0.03 and hold 0.1 (copy)                                       strung buffer_16 chains onto two
                                                                            data pins of the second feature
                                                                            memory
ECO: the five buffers alone (copy)          -0.50      -0.92     +0.14      not kept: the same chains
ECO: and a buffer beside four pins of the   -0.03      -0.03     +0.14      3 under 0
second feature memory (copy)
ECO: four more buffers and two resizes      +0.02      0.00      +0.14      sign-off's slack check +0.044 ns
(``1df1869``)                                                               setup, +0.135 ns hold, electrical
                                                                            19 of 19; check-floorplan 72.1%
                                                                            of the free area against 72.0%
memories' constant pins tied in groups of   --         --        --         check-floorplan 71.2%; routing
eight (copy)                                                                stage stopped at 2,015 edges
                                                                            over capacity, limit 2,000
the same, limit 2,500                       +0.02      0.00      +0.12      detailed routing cleared the
                                                                            overflow in 93 s, 0 violations;
                                                                            empty ECO list; kept
``jbig2_cls`` on the final core's views     +0.20      0.00      +0.16      kept; check-floorplan passes
=========================================== ========== ========= ========== =====================================

Routing overflow
----------------

The core placed at 71.8% of the free area on release 1.3's earlier layout and
its routing stage started at about 1,150 gcell edges over capacity, under the
stage's limit of 1,500, which stood for an overflow that detailed routing is
unlikely to clear. On the netlist of ``340a960`` the stage started at 1,786
edges, 1,227 of them on TopMetal1, where the global router counts half the
tracks, and 443 on Metal2, spread in vertical bands over the memory columns
rather than in one spot. With the limit raised in a copy of the build,
detailed routing cleared them in 189 s with no violation. On the final
placement the stage started at 2,015 edges, 1,408 of them on TopMetal1, and
detailed routing cleared them in 93 s. The lower layers held under 850 edges
both times, so the limit is now 2,500 (``layout/common.tcl``). The 30 shorts
that route-5 saw at 1,542 edges came from a placement at density 0.80, which
crowded Metal2 and Metal3 around the labeler; the core is placed at 0.70.

Utilization and the memories' tie cells
---------------------------------------

The first layout of ``340a960`` met timing after an ECO but placed at 72.1% of
the free area (2,082,265 um2), over the 72.0% that ``check-floorplan`` allows;
the synthesized core grew by 3,245 um2 and the placement's repairs by about
3,400 more. The placed netlist held 4,710 tie cells, and 4,319 of them drove
one pin each: the BIST and delay pins of the 23 memories, which synthesis ties
to one tie-low and one tie-high net. Timing-driven placement buffered those two
nets across the core in chains of over 30 buffers and inverters, and repair
then gave every memory pin a tie cell of its own, 31,360 um2 or 1.5% of the
core's cell area. The placement stage now ties each memory's constant pins in
groups of eight neighbours of one value, with one tie cell outside the pin
edge's keep-out, as the spares' ties do, and removes the buffers that then
drive nothing (``tie_memory_pins`` in ``layout/common.tcl``). The 4,319 pins
take 566 tie cells, and the core places at 71.2% (2,056,290 um2).

ECO
---

The first layout of ``340a960`` needed an ECO list of 14 cells and 4 resizes
to meet setup (``layout/cls_core/eco-ring-1df1869.changes``, which ran at
``1df1869``): its second feature memory's pin nets came over the memory with
0.39 to 0.50 ns of slew, and the ECO stage's slew repair strung buffer_16
chains onto two of them until a buffer stood beside each pin. The final
placement needs none: with the list empty the core meets setup by +0.02 ns
and hold by +0.12 ns in the flow, and no memory pin is above 0.33 ns of slew
at the routing stage.

========================================= ===========
Core, final                               Value
========================================= ===========
synthesized cells, registers              111,171, 16,635
synthesized area                          4,831,334 um2
placed utilization (check-floorplan)      71.2% of the free area
flow setup, slow corner                   +0.02 ns
flow hold, fast corner                    +0.12 ns
sign-off setup (``--only slack``)         +0.026 ns
sign-off hold (``--only slack``)          +0.139 ns
========================================= ===========

Not done
--------

The ECO stage runs no repair on this layout, so its margins are those of the
routing stage's repairs; the flow's setup margin is +0.02 ns.
