signoff-c1: whole sign-off of cls_core
======================================

The routed core of ``route-3`` (rebuilt byte for byte by the stages of commit
``0ab5243``, unchanged since) was judged by a whole ``signoff run
signoff/cls_core.toml -j 8 --record`` from commit ``3ab9dda``. The run took
77 minutes, 60 of them in the extra DRC tables, and ended in ``SIGNOFF PASS``.
Its figures are in ``runs/signoff.csv``.

Verdicts as printed (notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 20 s
    PASS  structure    7 of 7 items passed, 123 s
    PASS  antenna      1 of 1 items passed, 126 s
    PASS  placement    3 of 3 items passed, 136 s
    PASS  bench        15 of 15 items passed, 142 s
    PASS  grid         7 of 7 items passed, 187 s
    PASS  crossings    2 of 2 items passed, 250 s
    PASS  equiv        6 of 6 items passed, 293 s
    PASS  macros       15 of 15 items passed, 314 s
    PASS  parasitics   3 of 3 items passed, 319 s
    PASS  electrical   19 of 19 items passed, 320 s
    PASS  corners      12 of 12 items passed, 322 s
    PASS  slack        42 of 42 items passed, 324 s
    PASS  exceptions   3 of 3 items passed, 538 s
    PASS  constrained  19 of 19 items passed, 539 s
    PASS  clocks       10 of 10 items passed, 539 s
    PASS  sdc          20 of 20 items passed, 540 s
    PASS  coverage     3 of 3 items passed, 628 s
    PASS  gatesim      24 of 24 items passed, 948 s
    PASS  power        3 of 3 items passed, 1051 s
    PASS  ir           2 of 2 items passed, 1203 s
    PASS  lvs          12 of 12 items passed, 1393 s
    PASS  rtl          7 of 7 items passed, 1464 s
    PASS  routing      6 of 6 items passed, 1514 s
    PASS  mutants      2 of 2 items passed, 1854 s
    PASS  drc          3 of 3 items passed, 4632 s
    SIGNOFF PASS cls_core: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

================================================ ==================================
Figure (``build/signoff/cls_core/report.json``)   Value
================================================ ==================================
setup slack, func, slow / typ / fast              +0.066 / +1.205 / +1.527 ns
hold slack, func, slow / typ / fast               +0.349 / +0.194 / +0.068 ns
setup and hold slack, shift, slow / fast          +10.30 ns / +0.068 ns
clock latency and skew, slow                      2.36 ns, 0.276 ns
port skew, clock slew at typical                  0.126 ns, 61 ps
power, workload run                               194.4 mW (macros 75.3, clock 30.9,
                                                  leakage 0.03)
static IR drop, worst rail                        0.66% (7.97 mV)
placed cells, cell area, utilization              127,636, 2,000,033 um2, 81.4%
wire length, vias                                 7,493,948 um, 986,672
line and branch coverage                          98.8%, 98.4%
mutants caught, all / control                     86.7%, 70.0%
DRC markers (front, back, wells, extra 0 to 5)    0
================================================ ==================================

The DRC notes say that density was not checked: the layout has no metal fill,
which is left to the chip. The kit's SRAMs are black boxes in LVS. Static IR
drop is with ideal supplies at the six TopMetal1 taps of each rail.
