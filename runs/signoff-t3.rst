signoff-t3: whole sign-off of jbig2_cls at the release bars
===========================================================

``signoff run signoff/jbig2_cls.toml -j 8 --release``, in the working build
at commit ``0e2bd18`` (release 1.1's layout and its committed record), after
``signoff-c3`` had passed, so that the top read the core's views and that
run's report. The run took 18 minutes and ended in ``SIGNOFF PASS`` with 32
checks: the release bars, both goals, frozen, and the record, whose 15
figures all lay within 2% of ``runs/signoff.csv``.

Verdicts as printed (notes left out)::

    PASS  size         2 of 2 items passed, 0 s
    PASS  lock         3 of 3 items passed, 1 s
    PASS  structure    7 of 7 items passed, 5 s
    PASS  placement    3 of 3 items passed, 30 s
    PASS  antenna      1 of 1 items passed, 86 s
    PASS  equiv        6 of 6 items passed, 86 s
    PASS  crossings    4 of 4 items passed, 86 s
    PASS  grid         9 of 9 items passed, 86 s
    PASS  frozen       5 of 5 items passed, 87 s
    PASS  parasitics   3 of 3 items passed, 88 s
    PASS  slack        72 of 72 items passed, 90 s
    PASS  corners      15 of 15 items passed, 90 s
    PASS  electrical   28 of 28 items passed, 90 s
    PASS  constrained  26 of 26 items passed, 95 s
    PASS  clocks       24 of 24 items passed, 95 s
    PASS  exceptions   3 of 3 items passed, 95 s
    PASS  sdc          30 of 30 items passed, 168 s
    PASS  rtl          6 of 6 items passed, 169 s
    PASS  design       14 of 14 items passed, 174 s
    PASS  routing      6 of 6 items passed, 186 s
    PASS  coverage     3 of 3 items passed, 214 s
    PASS  macros       7 of 7 items passed, 372 s
    PASS  bench        16 of 16 items passed, 708 s
    PASS  gatesim      24 of 24 items passed, 726 s
    PASS  power        4 of 4 items passed, 728 s
    PASS  lvs          10 of 10 items passed, 744 s
    PASS  ir           3 of 3 items passed, 751 s
    PASS  drc          3 of 3 items passed, 785 s
    PASS  mutants      2 of 2 items passed, 1085 s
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
removal in shift, fast                            +0.369 ns, ``axil_rst_n`` through
                                                  the test bypass and its new delay cell
power, workload run                               196.3 mW, the core's 195.6 mW included
static IR drop, VDD / VDD_CLS / VSS               0.024% / 0.002% / 0.023% (limit 0.2%)
line and branch coverage                          98.9%, 98.4%
mutants caught, all / control                     29 of 30, 17 of 20
goals                                             192 cycles (at most 200), die
                                                  6,626,816 um2 (at most 6,673,000)
cells of both levels (``levels``)                 100,522
frozen against ``6_route.def``                    ports, logic, pins, pin order and
                                                  outline kept
DRC markers, LVS                                  0, clean
================================================ ==================================

Worst paths
-----------

Setup (+0.734 ns, func, slow): ``u_sequencer.iso_enable`` through the
raster gate to the output ``s_axis_tready``, under the 3.1 ns port budget of
the stream. Next: nothing needed; the budget split at the boundary bounds
it.

Hold (+0.120 ns, every mode, fast): ``rst_n`` into the first stage of its
synchronizer, an input port with a zero minimum input delay. Removal in
shift, release 1.0's worst (+0.060 ns), is now +0.369 ns with the ECO's delay
cell on the bypass input of ``_453_``. Next: a delay cell at the ``rst_n``
synchronizer's input would add hold margin there, at no cost to setup.

Not run or not judged: density, since the layout has no metal fill; the SRAMs
are black boxes in LVS; IR drop is with ideal supplies at the taps.
