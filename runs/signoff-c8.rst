signoff-c8 and signoff-t6: whole sign-off of the repaired levels
================================================================

``signoff-c8`` is ``make record-cls_core`` (``signoff run signoff/cls_core.toml
-j 8 --record``) on the working build of commit ``1d62451``, started on
2026-12-25 at 13:09 UTC, in ``build/signoff/cls_core``. ``signoff-t6`` is
``make record-jbig2_cls`` on the same build at commit ``1c15f22`` (documents
alone changed since), started at 14:52 UTC, in ``build/signoff/jbig2_cls``.
The layout is that of ``runs/route-5.rst`` with the ECO of
``layout/cls_core/eco.changes``.

Two earlier whole runs of the core on the layout before that ECO were stopped
once they had failed. The first failed ``parasitics`` (the spare tie net
``spare_loader_10_lo_1`` extracted as two islands at every corner) and
``electrical`` (``s_axis_tlast`` met logic with no port buffer)::

    FAIL  parasitics   0 of 3 items passed, 594 s
            fail slow_1p08V_125C: 1 of 150958 loaded nets have no or partial parasitics (unrouted or open?): spare_loader_10_lo_1
    FAIL  electrical   18 of 19 items passed, 595 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axis_tlast

The second, after the net was only routed anew, failed ``parasitics`` again.
The ECO of ``765d0ee`` buffers the port, and that of ``1d62451`` ties the two
spare inverters to another tie net; sign-off's parasitics check passed on the
changed layout before ``signoff-c8`` started.

``signoff-c8``
--------------

Every group that had ended when this record was written passed; the DRC deck
(extra tables) was still running::

    PASS  lock, design, size, structure, placement, bench (15 of 15), antenna,
          crossings, grid, parasitics, electrical (19 of 19), equiv, slack (42 of 42),
          corners, coverage, frozen (4 of 4), exceptions, constrained, clocks, sdc,
          rtl, macros, lvs (12 of 12), power, ir, routing, gatesim (24 of 24),
          mutants (2 of 2, 7066 s)

Worst slack in the run's timing reports: setup +0.140 ns (func, slow corner),
hold +0.133 ns (func, fast corner) and +0.124 ns (shift, fast corner). The
mutant draws lost 4 of 30 and 4 of 20 (control), the bars allowing 4 and 6.
The power on the workload, summed from ``power/instances.tsv``, is 131.1 mW
against 119.5 mW in ``signoff-c7``: the repaired core runs the workload at 178
cycles a component instead of 192, and its labeler has 808 more flops.

``signoff-t6``
--------------

Twenty-five groups passed, among them bench (16 of 16, 69 s of runs), coverage
(99.1% of lines, 96.3% of branches), gatesim (24 of 24), mutants (2 of 2),
slack (72 of 72: setup +0.682 ns, hold +0.066 ns), electrical, clocks, frozen
and equiv. The groups power, ir, drc, lvs and levels, and the goal
``power_mw``, read the core's ended run and stopped::

    ERROR power        0 of 1 items passed, 472 s
            error run: macro.report: there is no file build/signoff/cls_core/report.json

They must run again once ``signoff-c8`` has ended. The run wrote the top's
figures into ``runs/signoff.csv``; that change was not kept, because the core's
rows and the top's power were missing from it.
