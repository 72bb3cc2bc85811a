signoff-c10 and signoff-t8: whole sign-off of the layout with the loader's places
==================================================================================

``signoff-c10`` is ``make record-cls_core`` (``signoff run signoff/cls_core.toml
-j 8 --record``) on the build of the layout of commit ``4cd5709``, started on
2026-12-25 at 23:37 UTC at that commit, in ``build/signoff/cls_core``.
``signoff-t8`` is ``make record-jbig2_cls`` on the same build, started at
01:59 UTC at commit ``6b14b99`` once the core's run had ended, in
``build/signoff/jbig2_cls``. The
commits between them change documents, run records, the flat-timing script
and the pictures, not the layout, RTL, constraints, testbench or cases. Both
runs wrote their figures to ``runs/signoff.csv`` (commit ``6f92c5f``). Neither
was made with ``--release``, so the record was written and not compared.

Beside the core's run, and not beside its DRC deck, ran the gate-level
simulations of ``runs/gate-level-5.rst``, the own checks and a CI run on a
fresh clone. Both ended in ``SIGNOFF PASS``::

    SIGNOFF PASS cls_core: 29 passed; not applicable: rebuilt, levels, goals, faults, record
    SIGNOFF PASS jbig2_cls: 31 passed; not applicable: rebuilt, faults, record

The core's run took about 8,400 s and ended with its DRC deck (8,368 s); the
top's took about 1,900 s and ended with its mutation check (1,715 s).

Figures
-------

================================ ======================== ======================== ================
Figure                           ``signoff-c10`` (core)   ``signoff-t8`` (top)     Limit
================================ ======================== ======================== ================
setup slack, worst mode          +0.019 ns (func, slow)   +0.226 ns                0 or more
hold slack, worst mode           +0.135 ns (func, fast)   +0.113 ns                0 or more
power on the workload            129.9 mW                 130.7 mW                 176.0 mW (top)
static IR drop, worst rail       0.49%                    0.033%                   1.4%, 0.2%
DRC deck, LVS                    0 violations, clean      0 violations, clean      clean
line and branch coverage         99.2%, 96.6%             99.3%, 96.7%             90%
mutants, all and control         27 of 30, 17 of 20       29 of 30, 15 of 20       85%, 70%
cycles a component, workload     180                      180                      200 at most
largest of the runs (dense)      190                      190                      200 at most
synthesized cells                110,945                  1,088                    --
die area                         --                       6,626,816 um2            6,673,000 um2
================================ ======================== ======================== ================

The core's setup margin is thin: the flow read +0.009 ns on the same layout
(``runs/route-6.rst``). The bench runs took 79 s (core) and 68 s (top) in all,
against the 40 s that sign-off advises for gate-level and mutant runs. The
smallest of the runs' figures is rows48's 174 cycles a component.

Survivors of the mutation draws::

    cls_core:  13 (bank 8 read_last), 17 (lane_select best[9]), 22 (pruner stage_take without !done[build_sel]),
               101 (loader cur_* loaded for a generic region), 103 (pruner feature_pending never set),
               108 (lane 6 reset synchronizer)
    jbig2_cls: 13 (lane 4 reset synchronizer), 93 (target_has_slot reset), 94 (copy_data load),
               97 (init_count[5]), 99 (core clock enable in idle), 106 (join_load)

Survivors 13, 17, 108 and the top's 13, 93, 94, 97, 99 and 106 are those of
earlier draws, with the reasons of ``runs/mutants-2.rst`` and
``runs/mutants-5.rst``. Of the new ones, 22 and 101 are invisible at the ports
by reading the RTL: the loader offers a stage only after the component before
it has moved into a half, so the pruner never finds a stage ready while the
mask buffer it would build into is still full, and a generic region never
reads the box registers that 101 loads. 103 was not: the same change made by
hand in the RTL (``feature_pending <= 1'b0`` at ``rtl/pruner.v`` line 116)
fails the simulator's workload run at record word 51, so sign-off's mutant of
the synthesized logic must differ from it; that was not traced, and no test
was added for it.

What was not run
----------------

``make signoff`` from a fresh clone, which runs both levels at the release bars
against this record, was not run.
