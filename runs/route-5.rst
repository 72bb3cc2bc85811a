route-5: the repaired core through placement, clock tree and routing
=====================================================================

The repairs of release 1.3 (flag clears, test mode, the decision-loop check
and the dense-text labeler, commits ``9e0d93e`` and ``0417ca1``) change the
core's netlist, so both levels were laid out again. Figures are the flow's
timing of the final layout at the slow corner (setup) and the fast corner
(hold), from ``build/cls_core/reports/final_*.rpt``, unless a row names
another stage. The experiments ran in copies of the repository with the
build's earlier stages copied in.

============================================ ========== ========== ============ ========================
Run                                          Setup (ns) TNS (ns)   Hold (ns)    Result
============================================ ========== ========== ============ ========================
``be958ce`` netlist, as route-4              +0.18      0.00       +0.12        the flow of route-4 on
                                                                                this machine
``9e0d93e`` netlist, same flow               -0.30      -4.15      +0.13        label table enable
                                                                                0.43 ns after its clock;
                                                                                one feature memory data
                                                                                pin at 0.70 ns slew
256x64 memories keep their leaves            -0.13      -0.16      +0.13        kept (``e4d95e8``)
ECO stage, setup repair to 0.08 ns on it     -0.13      -0.24      -0.01        not kept
``0417ca1`` netlist, density 0.80            --         --         --           routing stage stopped:
                                                                                1,542 edges over
                                                                                capacity (limit 1,500)
the same, limit 2,000                        --         --         --           30 shorts, extraction
                                                                                refused
density 0.76                                 -0.34      -16.73     +0.13        195 endpoints under 0;
                                                                                one slot memory's clock
                                                                                at 1.07 ns slew
ECO stage, setup repair to 0.05 ns on it     -0.33      --         +0.1 or more not kept (202 under 0)
three extracted repairs at 0.3 ns margin     -0.35      -19.56     +0.13        not kept
slew bound 0.75 ns in every repair           --         --         --           routing stage stopped:
                                                                                1,776 edges over
                                                                                capacity
leaves delayed towards the mean after the    --         --         --           no leaf lay 0.1 ns
tree                                                                            before the mean on the
                                                                                tree's estimate
inputs from top flops at 30%, slot clock     --         --         --           routing stage stopped:
guard, density 0.76                                                             2,135 edges over
                                                                                capacity
the same at 0.72 and 0.74                    --         --         --           1,665 and 1,655 edges
the same at 0.70                             +0.13      0.00       +0.05        kept (this commit)
============================================ ========== ========== ============ ========================

Label table clock
-----------------

The first netlist's worst path ran from the labeler's gated
``previous_read_pointer`` (clock at 3.62 ns) through the join logic to the
label table's enable, whose clock came at 3.19 ns, because the tree stage
moved every SRAM's clock pin above its leaf buffer. That advance serves the
512x64 and 512x32 memories, whose clock-to-output at the slow corner is 6.4
to 6.6 ns, but the 256x64 memories take 5.2 to 5.3 ns and have 2 ns to spare
on their read side. Leaving the 256x64 memories on their leaves took the
worst setup from -0.30 to -0.13 ns and removed the slew fault.

Density
-------

The dense-text labeler adds about 4,500 cells in the west, among the
front-end memories. At a placement density of 0.80 the routing stage's global
route left 1,542 gcell edges over capacity, most of them between x = 0 and
900 um and y = 300 and 900 um, around the labeler. Allowing 2,000 let the
detailed router leave 30 shorts. At 0.76 the stage left 1,204 edges and
detailed routing cleared them in 622 s.

Slot memory clock and the remaining paths
-----------------------------------------

At 0.76, 195 endpoints missed setup. 67 of them were data and address pins
of the west slot memory: its advanced clock pin hung on a branch that spans
about 120 by 250 um with six leaf buffers, reached 1.07 ns of slew once
routed, and put 1.14 ns of setup time on the data pins. The tree stage now
checks every advanced clock pin on the placement estimate and gives one whose
slew exceeds 0.3 ns a buffer of its own (``memory_clock_slew``); that pin
read 0.43 ns there, the others 0.06 to 0.24 ns.

The next paths were the configuration inputs into the extractor: a
``cfg_width`` bit reached ``frame_event`` 0.35 ns late, and a ``cfg_height``
bit ``page_state`` 0.25 ns late. The core's SDC gave every input from a
top-level flop 40% of the period outside. On the routed top these inputs
reach the core's pins 1.4 to 2.0 ns after the mean clock arrival, so their
share is now 30% (2.34 ns), ``raster_stop`` keeping its 20%. The top's timing
views and flat timing hold the two levels to it.

Neither a longer repair on extracted wires nor the ECO stage's setup repair
helped: both moved the worst path by less than 0.05 ns and the ECO broke
hold. A tighter slew bound for all repairs added enough buffers to overflow
the routing stage, and the leaf balance found nothing to do on the tree's
estimate, because the spread arises in routing.

Kept layout
-----------

The new synthesis for the changed SDC placed at 0.76 left 2,135 edges over
capacity in the routing stage, now around the feature memories, and 0.72 and
0.74 left about 1,660. At 0.70 the routing stage's global route left 993
edges, detailed routing cleared them in 83 s, and the two repairs on
extracted wires took setup from -0.71 to +0.10 ns before the last route.
The final layout has 151,065 cells without fill at 86% utilization, +0.13 ns
of setup at the slow corner and +0.05 ns of hold at the fast corner, the hold
on configuration and stream inputs whose minimum delay is 0, and no slew,
load, router or antenna fault. No SRAM clock pin needed a buffer of its own
in this placement.
