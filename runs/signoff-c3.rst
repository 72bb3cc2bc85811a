signoff-c3: whole sign-off of cls_core on release 1.1's layout
==============================================================

``signoff run signoff/cls_core.toml -j 12``, in the working build at commit
``5c982c0`` (the ECO stage with release 1.1's change list). ``runs/signoff.csv``
held the core's figures that the recording run of the same layout had just
written (``--record --only bench,size,placement,routing,power,slack,
constrained,exceptions``), which commit ``0e2bd18`` then committed. A build of the
same commit from a fresh clone gave the same final DEF, netlist, LEF and
Liberty files byte for byte (only the GDS headers' dates differ). The run took
105 minutes, 104 of them in the kit's DRC deck with its extra tables, and
ended in ``SIGNOFF PASS`` with 30 checks, frozen and record among them. It
was not run with ``--release``; ``signoff-c4`` is the same run with it.

Verdicts as printed, in the order they ended (notes left out)::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  bench        15 of 15 items passed, 57 s
    PASS  placement    3 of 3 items passed, 58 s
    PASS  structure    7 of 7 items passed, 103 s
    PASS  antenna      1 of 1 items passed, 158 s
    PASS  grid         7 of 7 items passed, 164 s
    PASS  parasitics   3 of 3 items passed, 363 s
    PASS  electrical   19 of 19 items passed, 365 s
    PASS  corners      12 of 12 items passed, 379 s
    PASS  slack        42 of 42 items passed, 379 s
    PASS  macros       15 of 15 items passed, 402 s
    PASS  crossings    2 of 2 items passed, 424 s
    PASS  equiv        6 of 6 items passed, 477 s
    PASS  exceptions   3 of 3 items passed, 618 s
    PASS  clocks       10 of 10 items passed, 619 s
    PASS  constrained  19 of 19 items passed, 620 s
    PASS  sdc          20 of 20 items passed, 626 s
    PASS  coverage     3 of 3 items passed, 652 s
    PASS  frozen       5 of 5 items passed, 1037 s
    PASS  gatesim      24 of 24 items passed, 1177 s
    PASS  mutants      2 of 2 items passed, 1523 s
    PASS  power        3 of 3 items passed, 1802 s
    PASS  ir           2 of 2 items passed, 2053 s
    PASS  routing      6 of 6 items passed, 2056 s
    PASS  rtl          7 of 7 items passed, 2240 s
    PASS  lvs          12 of 12 items passed, 2309 s
    PASS  drc          3 of 3 items passed, 6269 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cls_core: 30 passed; not applicable: rebuilt, levels, goals, faults

================================================ ==================================
Figure (``build/signoff/cls_core/report.json``)   Value
================================================ ==================================
setup slack, func, slow / typ / fast              +0.125 / +1.251 / +1.552 ns
                                                  (recovery +0.105 ns at slow)
hold slack, func, slow / typ / fast               +0.357 / +0.210 / +0.125 ns
setup and hold slack, shift, slow / fast          +10.38 ns / +0.125 ns
clock latency and skew, slow                      2.16 ns, 0.189 ns
power, workload run                               195.6 mW (macros 75.3, clock 30.9)
static IR drop, VDD_CLS / VSS                     0.50% / 0.66% (limit 1.4%)
placed cells, cell area, utilization              130,009, 2,030,559 um2, 81.9%
line and branch coverage                          98.8%, 98.4%
mutants caught, all / control                     27 of 30, 18 of 20
frozen against ``6_route.def``                    ports, logic, pins, pin order and
                                                  outline kept; 404 cells added, 25
                                                  resized, 8 moved, 1,035 nets
                                                  rerouted
record                                            15 figures within 2% of the record
DRC markers, LVS                                  0, clean
================================================ ==================================

Worst paths
-----------

Setup, func, slow corner (+0.125 ns): ``u_labeler.run_right[0]`` to
``u_labeler.state[3]``, the labeler's next-state logic. Recovery at the slow
corner is closer (+0.105 ns), from ``rst_n`` through its buffer tree to a
lane's reset synchronizer; both rest on the port budget of ``rst_n`` and the
tree. Next: a restructured next-state path of the labeler and, for the lanes'
row broadcast, which the flow reads as the worst setup group, a buffer tree of
its own before routing (``runs/eco-1.rst``).

Hold, func and shift, fast corner (+0.125 ns): ``u_lanes.gen_channel[0].
near_word[10]`` to ``A_DIN[10]`` of bank 0's SRAM, after the ECO's delay
cells. The SRAMs' 0.40 ns of hold on their inputs is what binds; the next step
would be a hold margin of 0.15 ns in the ECO's repair.

The spare cells took no entry: the equivalence and RTL checks let off the
cells that drive nothing, the tree and slew items count the 170 spare flops
among the 15,756 clock pins, and structure, crossings, LVS and DRC passed with
them in.

Not run or not judged: density, since the layout has no metal fill; the SRAMs
are black boxes in LVS; IR drop is with ideal supplies at the taps.
