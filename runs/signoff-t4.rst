signoff-t4: release run of jbig2_cls
====================================

Release 1.1's release run, after ``signoff-c5`` in the same ``make signoff``
from a fresh clone of commit ``1328512`` into an empty build folder, so that
the top read that run's core views and report:
``signoff run signoff/jbig2_cls.toml -j 8 --release``. The run took 27
minutes and ended in ``SIGNOFF PASS`` with 32 checks: lock, the release bars,
both goals, levels, frozen and the record, whose 15 figures lay within 2% of
``runs/signoff.csv``. Every figure equals ``signoff-t3``'s.

Verdicts as printed, in the order they ended (notes left out)::

    PASS  size         2 of 2 items passed, 1 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  structure    7 of 7 items passed, 1 s
    PASS  crossings    4 of 4 items passed, 116 s
    PASS  antenna      1 of 1 items passed, 117 s
    PASS  placement    3 of 3 items passed, 118 s
    PASS  equiv        6 of 6 items passed, 119 s
    PASS  grid         9 of 9 items passed, 120 s
    PASS  parasitics   3 of 3 items passed, 122 s
    PASS  corners      15 of 15 items passed, 124 s
    PASS  frozen       5 of 5 items passed, 124 s
    PASS  slack        72 of 72 items passed, 125 s
    PASS  electrical   28 of 28 items passed, 126 s
    PASS  clocks       24 of 24 items passed, 127 s
    PASS  constrained  26 of 26 items passed, 127 s
    PASS  exceptions   3 of 3 items passed, 127 s
    PASS  sdc          30 of 30 items passed, 136 s
    PASS  rtl          6 of 6 items passed, 136 s
    PASS  macros       7 of 7 items passed, 247 s
    PASS  design       14 of 14 items passed, 256 s
    PASS  routing      6 of 6 items passed, 267 s
    PASS  power        4 of 4 items passed, 596 s
    PASS  bench        16 of 16 items passed, 1162 s
    PASS  ir           3 of 3 items passed, 1196 s
    PASS  lvs          10 of 10 items passed, 1218 s
    PASS  gatesim      24 of 24 items passed, 1237 s
    PASS  coverage     3 of 3 items passed, 1242 s
    PASS  drc          3 of 3 items passed, 1264 s
    PASS  mutants      2 of 2 items passed, 1630 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS jbig2_cls: 32 passed; not applicable: rebuilt, faults

================================================ ==================================
Figure (``build/signoff/jbig2_cls/report.json``)  Value
================================================ ==================================
setup slack, slow (worst over the three modes)    +0.734 ns, ``u_sequencer.iso_enable``
                                                  to ``s_axis_tready``
hold and removal slack, fast (every mode)         +0.120 ns, ``rst_n`` to
                                                  ``u_reset_sync.stage1``
power, workload run                               196.3 mW, the core's 195.6 mW included
static IR drop, VDD / VDD_CLS / VSS               0.024% / 0.002% / 0.023% (limit 0.2%)
line and branch coverage                          98.9%, 98.4%
mutants caught, all / control                     29 of 30, 17 of 20
goals                                             192 cycles (at most 200), die
                                                  6,626,816 um2 (at most 6,673,000)
cells of both levels (``levels``)                 100,522
frozen against ``6_route.def``                    ports, logic, pins, pin order and
                                                  outline kept; 1 cell added, 2 nets
                                                  rerouted
DRC markers, LVS                                  0 (862 rules), clean
================================================ ==================================

Worst paths
-----------

Setup (+0.734 ns, func, slow): ``u_sequencer.iso_enable`` through the raster
gate to the output ``s_axis_tready``, under the 3.1 ns port budget of the
stream; the budget split at the boundary bounds it, and nothing is needed.

Hold (+0.120 ns, every mode, fast): ``rst_n`` into the first stage of its
synchronizer, an input port with a zero minimum input delay. Removal in
shift is +0.369 ns with the ECO's delay cell on the bypass input of
``_453_``. What to change next: a delay cell at the ``rst_n`` synchronizer's
input would add hold margin there, at no cost to setup.

Not run or not judged: density, since the layout has no metal fill; the SRAMs
are black boxes in LVS; IR drop is with ideal supplies at the taps.
