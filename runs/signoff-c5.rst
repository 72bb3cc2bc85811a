signoff-c5: release run of cls_core
===================================

Release 1.1's release run: one ``make signoff`` from a fresh clone of commit
``1328512`` (release 1.1's layout and record; the commits after ``0e2bd18``
change documents only) into an empty build folder, on a new machine, with the
clone placed beside the project's locked files so that the lock group could
compare them. The make built both levels from the RTL (about 10 minutes), then
ran ``signoff run signoff/cls_core.toml -j 8 --release`` beside the gate-level
simulations (``runs/release-1.1.rst``). The run took 56 minutes, the kit's
DRC deck with its extra tables among them, and ended in ``SIGNOFF PASS`` with
30 checks: lock, the release bars, frozen and the record, whose 15 figures lay
within 2% of ``runs/signoff.csv``. Every figure equals ``signoff-c3``'s and
``signoff-c4``'s, which were run on the working build of the same commit.

Verdicts as printed, in the order they ended (notes left out)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 39 s
    PASS  bench        15 of 15 items passed, 135 s
    PASS  placement    3 of 3 items passed, 151 s
    PASS  structure    7 of 7 items passed, 344 s
    PASS  grid         7 of 7 items passed, 396 s
    PASS  antenna      1 of 1 items passed, 397 s
    PASS  crossings    2 of 2 items passed, 613 s
    PASS  macros       15 of 15 items passed, 665 s
    PASS  equiv        6 of 6 items passed, 739 s
    PASS  parasitics   3 of 3 items passed, 804 s
    PASS  electrical   19 of 19 items passed, 805 s
    PASS  corners      12 of 12 items passed, 820 s
    PASS  slack        42 of 42 items passed, 823 s
    PASS  coverage     3 of 3 items passed, 846 s
    PASS  exceptions   3 of 3 items passed, 1134 s
    PASS  constrained  19 of 19 items passed, 1171 s
    PASS  clocks       10 of 10 items passed, 1171 s
    PASS  sdc          20 of 20 items passed, 1173 s
    PASS  frozen       5 of 5 items passed, 1563 s
    PASS  gatesim      24 of 24 items passed, 2238 s
    PASS  power        3 of 3 items passed, 2839 s
    PASS  routing      6 of 6 items passed, 2978 s
    PASS  rtl          7 of 7 items passed, 3026 s
    PASS  drc          3 of 3 items passed, 3088 s
    PASS  ir           2 of 2 items passed, 3138 s
    PASS  mutants      2 of 2 items passed, 3245 s
    PASS  lvs          12 of 12 items passed, 3342 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cls_core: 30 passed; not applicable: rebuilt, levels, goals, faults

================================================ ==================================
Figure (``build/signoff/cls_core/report.json``)   Value
================================================ ==================================
setup slack, func, slow / typ / fast              +0.125 / +1.251 / +1.552 ns
                                                  (recovery +0.105 ns at slow)
hold slack, func, slow / typ / fast               +0.357 / +0.210 / +0.125 ns
setup and hold slack, shift, slow / fast          +10.38 ns / +0.125 ns
clock latency, slow                               2.16 ns
power, workload run                               195.6 mW (macros 75.3, clock 30.9)
static IR drop, VDD_CLS / VSS                     0.50% / 0.66% (limit 1.4%)
placed cells, cell area                           130,009, 2,030,559 um2
synthesized cells, registers                      105,843, 15,586
line and branch coverage                          98.8%, 98.4%
mutants caught, all / control                     27 of 30, 18 of 20
frozen against ``6_route.def``                    ports, logic, pins, pin order and
                                                  outline kept; 404 cells added, 25
                                                  resized, 8 moved, 1,035 nets
                                                  rerouted
record                                            15 figures within 2% of the record
DRC markers, LVS                                  0 (590 rules), clean
================================================ ==================================

Worst paths
-----------

Setup, func, slow corner (+0.125 ns): ``u_labeler.run_right[0]`` to
``u_labeler.state[3]``, the labeler's next-state logic. Recovery at the slow
corner is closer (+0.105 ns): ``rst_n`` through its buffer tree to
``u_lanes.gen_lane[6].u_reset.stage1``. Hold, func and shift, fast corner
(+0.125 ns): ``u_lanes.gen_channel[0].near_word[10]`` to ``A_DIN[10]`` of
bank 0's SRAM, after the ECO's delay cells; the SRAMs' 0.40 ns of input hold
binds it.

What to change next: the setup aim of +0.15 ns needs a restructured
next-state path in the labeler and, for the lanes' row broadcast, which the
flow reads as its worst setup group, a buffer tree of its own before routing
or a second broadcast register per lane row (``runs/eco-1.rst``). A hold
margin of 0.15 ns in the ECO's repair would widen the SRAM input hold.

Not run or not judged: density, since the layout has no metal fill; the SRAMs
are black boxes in LVS; IR drop is with ideal supplies at the taps.
