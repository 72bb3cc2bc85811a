signoff-t5: release run of jbig2_cls, release 1.2
=================================================

Release 1.2's release run (``runs/release-1.2.rst``, fourth run), after
``signoff-c6`` in the same ``make signoff`` from a fresh clone of commit
``192c393`` into an empty build folder, so that the top read that run's core
views and report: ``signoff run signoff/jbig2_cls.toml -j 8 --release``,
beside the gate-level power cycle. The run took 38 minutes and ended in
``SIGNOFF PASS`` with 32 checks: lock, the release bars, both goals, levels,
frozen against release 1.1's final layout, and the record, whose 15 figures
lay within 2% of ``runs/signoff.csv`` as it stood at ``192c393`` (release
1.1's record).

Verdicts as printed, in the order they ended (notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 1 s
    PASS  structure    7 of 7 items passed, 3 s
    PASS  placement    3 of 3 items passed, 17 s
    PASS  antenna      1 of 1 items passed, 17 s
    PASS  grid         9 of 9 items passed, 151 s
    PASS  crossings    4 of 4 items passed, 176 s
    PASS  parasitics   3 of 3 items passed, 176 s
    PASS  corners      15 of 15 items passed, 180 s
    PASS  electrical   28 of 28 items passed, 180 s
    PASS  slack        72 of 72 items passed, 181 s
    PASS  equiv        6 of 6 items passed, 184 s
    PASS  clocks       24 of 24 items passed, 186 s
    PASS  exceptions   3 of 3 items passed, 187 s
    PASS  constrained  26 of 26 items passed, 189 s
    PASS  frozen       5 of 5 items passed, 200 s
    PASS  sdc          30 of 30 items passed, 356 s
    PASS  macros       7 of 7 items passed, 358 s
    PASS  design       14 of 14 items passed, 361 s
    PASS  routing      6 of 6 items passed, 380 s
    PASS  rtl          6 of 6 items passed, 425 s
    PASS  power        4 of 4 items passed, 809 s
    PASS  bench        16 of 16 items passed, 1566 s
    PASS  coverage     3 of 3 items passed, 1621 s
    PASS  ir           3 of 3 items passed, 1628 s
    PASS  lvs          10 of 10 items passed, 1646 s
    PASS  gatesim      24 of 24 items passed, 1648 s
    PASS  drc          3 of 3 items passed, 1732 s
    PASS  mutants      2 of 2 items passed, 2283 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS jbig2_cls: 32 passed; not applicable: rebuilt, faults

================================================ ==================================
Figure (``build/signoff/jbig2_cls/report.json``)  Value
================================================ ==================================
setup slack, slow (worst over the three modes)    +0.724 ns, ``u_sequencer.iso_enable``
                                                  to ``s_axis_tready``
hold slack, fast (every mode)                     +0.120 ns, ``rst_n`` to
                                                  ``u_reset_sync.stage1``
removal slack, fast, func and standby / shift     +0.313 / +0.371 ns
power, workload run                               196.3 mW, the core's 195.6 mW included
static IR drop, VDD / VDD_CLS / VSS               0.024% / 0.002% / 0.023% (limit 0.2%)
line and branch coverage                          99.1%, 98.7%
mutants caught, all / control                     29 of 30, 17 of 20
goals                                             192 cycles (at most 200), die
                                                  6,626,816 um2 (at most 6,673,000)
cells of both levels (``levels``)                 100,826
synthesized cells, placed cells                   1,090, 1,938
frozen against release 1.1's final layout         ports, base layers, pins, pin order
(``build/base/jbig2_cls/final.def``)              and outline kept; 0 cells added,
                                                  removed, resized or moved; 41 nets
                                                  rerouted
record                                            15 figures within 2% of release
                                                  1.1's record
DRC markers, LVS                                  0 (862 rules), clean
================================================ ==================================

Against release 1.1's ``signoff-t4``: hold is equal (+0.120 ns); setup fell
by 0.010 ns to +0.724 ns; the wire length rose by 1.9% (96,432 um against
94,654), the revision's 41 rerouted nets; synthesized cells rose by 6 and
timed endpoints by 10, for the new logic of the always-on registers. The
wire length lies closest to the record's bound (1,778 um of 1,893).

Worst paths
-----------

Setup (+0.724 ns, func, slow): ``u_sequencer.iso_enable`` through the raster
gate to the output ``s_axis_tready``, under the 3.1 ns port budget of the
stream, as in release 1.1, 0.010 ns below that release's figure. The cause of
the difference on this path was not traced.

Hold (+0.120 ns, every mode, fast): ``rst_n`` into the first stage of its
synchronizer, as in release 1.1. The revision's new endpoint, the data pin of
the ``FULL`` clear register fed by ``s_axil_wdata[5]``, holds by about 0.20 ns
after the two delaying spares (``runs/eco-2.rst``).

Not run or not judged: density, since the layout has no metal fill; the SRAMs
are black boxes in LVS; IR drop is with ideal supplies at the taps.
