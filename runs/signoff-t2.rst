signoff-t2: whole sign-off of jbig2_cls at the release commit
==============================================================

The top was judged in the same release run as ``signoff-c2`` (commit
``628e590``, fresh clone, empty build folder), reading the core's views and
that run's report. The run took 16 minutes and ended in ``SIGNOFF PASS``,
with both goals met. The layout and every figure equal those of ``signoff-t1``.

Verdicts as printed (notes left out)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 0 s
    PASS  structure    7 of 7 items passed, 1 s
    PASS  placement    3 of 3 items passed, 6 s
    PASS  antenna      1 of 1 items passed, 72 s
    PASS  crossings    4 of 4 items passed, 76 s
    PASS  grid         9 of 9 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 79 s
    PASS  parasitics   3 of 3 items passed, 84 s
    PASS  corners      15 of 15 items passed, 85 s
    PASS  slack        72 of 72 items passed, 85 s
    PASS  electrical   28 of 28 items passed, 85 s
    PASS  clocks       24 of 24 items passed, 91 s
    PASS  constrained  26 of 26 items passed, 91 s
    PASS  exceptions   3 of 3 items passed, 117 s
    PASS  rtl          6 of 6 items passed, 142 s
    PASS  sdc          30 of 30 items passed, 164 s
    PASS  design       14 of 14 items passed, 169 s
    PASS  macros       7 of 7 items passed, 174 s
    PASS  routing      6 of 6 items passed, 182 s
    PASS  bench        16 of 16 items passed, 357 s
    PASS  power        4 of 4 items passed, 688 s
    PASS  lvs          10 of 10 items passed, 704 s
    PASS  coverage     3 of 3 items passed, 714 s
    PASS  ir           3 of 3 items passed, 718 s
    PASS  gatesim      24 of 24 items passed, 723 s
    PASS  drc          3 of 3 items passed, 736 s
    PASS  mutants      2 of 2 items passed, 957 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS jbig2_cls: 30 passed; not applicable: frozen, rebuilt, faults, record

================================================= ==================================
Figure (``build/signoff/jbig2_cls/report.json``)   Value
================================================= ==================================
setup slack, func, slow                            +0.846 ns
hold slack, func, fast; removal, shift, fast       +0.126 ns; +0.060 ns
clock latency at the top's registers, slow         clk 2.68 ns, axil_clk 2.66 ns
clock skew, port skew, clock slew at typical       0.032 ns, 0.020 ns, 55 ps
power, workload run                                195.2 mW (194.4 of it in the core)
static IR drop, VDD / VDD_CLS / VSS                0.027% / 0.002% / 0.028% (limit 0.2%)
die area                                           6,626,816 um2 (goal at most 6,673,000)
cycles per component, dense strip                  192 (goal at most 200)
logic cells of both levels, synthesized            100,522 (99,500 + 1,022)
line and branch coverage                           98.9%, 98.4%
mutants caught, all / control                      29 of 30, 17 of 20
DRC markers, LVS                                   0, clean (core as a black box)
================================================= ==================================

The cell figure is sign-off's count of synthesized cells over both levels
without buffers and tie cells. The top is timed with the core's Liberty views,
so its slack leaves out paths inside the core, which ``signoff-c2`` and flat
timing cover.

Worst paths
-----------

Setup, func, slow corner (+0.846 ns): from the port ``s_axis_tvalid`` to the
core's pin ``u_core/s_axis_tvalid``. The port has 3.1 ns outside the block,
then passes the raster gate and the input clamp, and the core's view asks for
its own internal setup at the pin. It is bound by the budget split at the
boundary, not by the top's logic. The next change would be to place the gate
and clamp cells of the raster inputs against the north pins, or to give the
core's raster inputs a register at its edge.

Hold (removal), shift, fast corner (+0.060 ns): from the port ``axil_rst_n``
to the reset pin of ``u_axil.cfg_width[2]``. In test mode the reset bypass takes
the port straight to the flops. The port's minimum input delay is 0 from the
clock's arrival at the block's registers, so the few cells from the port to the
reset pin only just exceed the flop's removal time. The next change
would be a delay cell on the bypass path of each reset, which costs nothing in
functional mode, where the synchronizer drives the flops.

Not run or not judged: density (no metal fill). The core is a black box in DRC
and LVS and passed in ``signoff-c2``.
