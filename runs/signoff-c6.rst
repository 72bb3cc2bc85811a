signoff-c6: release run of cls_core, release 1.2
================================================

Release 1.2's release run (``runs/release-1.2.rst``, fourth run): one ``make
signoff`` from a fresh clone of commit ``192c393`` into an empty build folder
on a new machine, with the clone placed beside the project's locked files so
that the lock group could compare them. The make synthesized both levels at
the current revision and at revision 0, built release 1.1's layouts as the
base into ``build/base``, applied the metal change lists of release 1.2 in the
revision stage, and wrote the final files and each corner's views (about 12
minutes). It then ran ``signoff run signoff/cls_core.toml -j 8 --release``
alone. The run took 64 minutes, the kit's DRC deck with its extra tables among
them, and ended in ``SIGNOFF PASS`` with 30 checks: lock, the release bars,
frozen against release 1.1's final layout, and the record, whose 15 figures lay
within 2% of ``runs/signoff.csv`` as it stood at ``192c393`` (release 1.1's
record).

Verdicts as printed, in the order they ended (notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  placement    3 of 3 items passed, 246 s
    PASS  antenna      1 of 1 items passed, 251 s
    PASS  bench        15 of 15 items passed, 268 s
    PASS  structure    6 of 6 items passed, 309 s
    PASS  grid         7 of 7 items passed, 356 s
    PASS  crossings    2 of 2 items passed, 426 s
    PASS  parasitics   3 of 3 items passed, 648 s
    PASS  electrical   19 of 19 items passed, 651 s
    PASS  slack        42 of 42 items passed, 668 s
    PASS  corners      12 of 12 items passed, 694 s
    PASS  equiv        6 of 6 items passed, 824 s
    PASS  macros       15 of 15 items passed, 847 s
    PASS  coverage     3 of 3 items passed, 916 s
    PASS  exceptions   3 of 3 items passed, 1024 s
    PASS  constrained  19 of 19 items passed, 1027 s
    PASS  clocks       10 of 10 items passed, 1028 s
    PASS  sdc          20 of 20 items passed, 1057 s
    PASS  frozen       5 of 5 items passed, 1327 s
    PASS  gatesim      24 of 24 items passed, 2293 s
    PASS  routing      6 of 6 items passed, 2910 s
    PASS  power        3 of 3 items passed, 3169 s
    PASS  ir           2 of 2 items passed, 3615 s
    PASS  rtl          7 of 7 items passed, 3616 s
    PASS  lvs          12 of 12 items passed, 3636 s
    PASS  mutants      2 of 2 items passed, 3818 s
    PASS  drc          3 of 3 items passed, 3846 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS cls_core: 30 passed; not applicable: rebuilt, levels, goals, faults

The lock group has two items where release 1.1's had three, because the
testbench left the lock for this revision.

================================================ ==================================
Figure (``build/signoff/cls_core/report.json``)   Value
================================================ ==================================
setup slack, func, slow / typ / fast              +0.125 / +1.251 / +1.552 ns
                                                  (recovery +0.105 ns at slow)
hold slack, func, slow / typ / fast               +0.357 / +0.210 / +0.125 ns
removal slack, func and shift, fast               +0.192 ns
setup and hold slack, shift, slow / fast          +10.38 ns / +0.125 ns
clock latency, slow                               2.16 ns
power, workload run                               195.6 mW (macros 75.3, clock 30.9)
static IR drop, VDD_CLS / VSS                     0.50% / 0.66% (limit 1.4%)
placed cells, cell area                           130,009, 2,030,559 um2
synthesized cells, registers                      106,239, 15,588
line and branch coverage                          98.9%, 98.9%
mutants caught, all / control                     27 of 30, 18 of 20
equivalence with the netlist of the changed RTL   15,588 of 15,588 registers, 110 of
                                                  110 outputs, 6,270 of 6,270 macro
                                                  inputs
frozen against release 1.1's final layout         ports, base layers, pins, pin order
(``build/base/cls_core/final.def``)               and outline kept; 0 cells added,
                                                  removed, resized or moved; 36 nets
                                                  rerouted
record                                            15 figures within 2% of release
                                                  1.1's record
DRC markers, LVS                                  0 (590 rules), clean
================================================ ==================================

Against release 1.1's ``signoff-c5``: setup, hold, recovery and removal are
equal to the picosecond (+0.125, +0.125, +0.105 ns); synthesized cells rose
by 396 (the netlist of the changed RTL, which sign-off's size check reads;
the placed cells are release 1.1's), timed endpoints by 8, and the wire length
by 0.05%. The branch coverage rose from 98.4% to 98.9% with the new tests.

Worst paths
-----------

As in release 1.1. Setup, func, slow corner (+0.125 ns):
``u_labeler.run_right[0]`` to ``u_labeler.state[3]``, the labeler's
next-state logic. Recovery at the slow corner (+0.105 ns): ``rst_n`` through
its buffer tree to ``u_lanes.gen_lane[6].u_reset.stage1``. Hold, func and
shift, fast corner (+0.125 ns): ``u_lanes.gen_channel[0].near_word[10]`` to
``A_DIN[10]`` of bank 0's SRAM. The revision's new endpoints are not among
the worst: the flow's timing of the revised core gives them +0.19 ns of hold
or more (``runs/eco-2.rst``).

Not run or not judged: density, since the layout has no metal fill; the SRAMs
are black boxes in LVS; IR drop is with ideal supplies at the taps. The rtl
check proved 14,689 of 15,588 registers' next states against the RTL and left
900 compare points to 64 random runs of 20,000 cycles, which found no
difference.
