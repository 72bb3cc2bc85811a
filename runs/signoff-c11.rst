signoff-c11 and signoff-t9: whole sign-off of the layout with the park ring
============================================================================

``signoff-c11`` is ``make record-cls_core`` (``signoff run signoff/cls_core.toml
-j 8 --record``) on the build of the layout of commit ``abad282``, started on
2026-12-26 at 06:41 UTC at that commit, in ``build/signoff/cls_core``.
``signoff-t9`` is ``make record-jbig2_cls`` on the same build, started at
09:13 UTC at commit ``f80c530`` once the core's run had ended, in
``build/signoff/jbig2_cls``. The commits between them change run records and
the integration notes, not the layout, RTL, constraints, testbench or cases.
Both runs wrote their figures to ``runs/signoff.csv`` (commit ``41e3e00``).
Neither was made with ``--release``, so the record was written and not
compared.

A first whole run of the core on the layout of ``bacc520`` was stopped after
its parasitics check failed: sign-off's extraction found no resistance between
a spare tie cell's pin and the rest of its net, though the routed wires reach
every pin. The metal-only ECO of ``abad282`` routes that net again, and
``signoff run --only parasitics,slack,electrical,routing,frozen`` then passed
every item before this run started. An earlier whole run on the first layout
of the park ring (``1df1869``) was stopped early, because that placement broke
the utilization bound (``runs/route-7.rst``).

Beside the core's run, and not beside its DRC deck, ran the gate-level
simulations of ``runs/gate-level-6.rst``, the own checks, their broken
variants and a CI run on a fresh clone. Both ended in ``SIGNOFF PASS``::

    SIGNOFF PASS cls_core: 29 passed; not applicable: rebuilt, levels, goals, faults, record
    SIGNOFF PASS jbig2_cls: 31 passed; not applicable: rebuilt, faults, record

The core's run took about 8,800 s and ended with its DRC deck (8,775 s); the
top's took about 1,900 s and ended with its mutation check (1,823 s).

Figures
-------

================================ ======================== ======================== ================
Figure                           ``signoff-c11`` (core)   ``signoff-t9`` (top)     Limit
================================ ======================== ======================== ================
setup slack, worst mode          +0.026 ns (func, slow)   +0.218 ns                0 or more
hold slack, worst mode           +0.139 ns (shift, fast)  +0.080 ns                0 or more
power on the workload            131.2 mW                 132.0 mW                 176.0 mW (top)
static IR drop, worst rail       0.49%                    0.034%                   1.4%, 0.2%
DRC deck, LVS                    0 violations, clean      0 violations, clean      clean
line and branch coverage         99.5%, 96.9%             99.5%, 97.0%             90%
mutants, all and control         27 of 30, 18 of 20       29 of 30, 15 of 20       85%, 70%
cycles a component, workload     178                      178                      200 at most
largest of the runs (dense)      190                      190                      200 at most
synthesized cells                111,148                  1,088                    --
die area                         --                       6,626,816 um2            6,673,000 um2
================================ ======================== ======================== ================

The core's setup margin is thin: the flow read +0.02 ns on the same layout
(``runs/route-7.rst``). The bench runs took 87 s (core) in all, against the
40 s that sign-off advises for gate-level and mutant runs; ``rising8`` added
about 8 s to the rotation run. The smallest of the runs' figures is rows48's
173 cycles a component, and ``rising8`` gives 187.

Survivors of the mutation draws::

    cls_core:  13 (bank 8 read_last), 17 (lane_select best[9]), 22 (pruner stage_take without !done[build_sel]),
               101 (loader cur_* loaded for a generic region), 108 (lane 6 reset synchronizer)
    jbig2_cls: 13 (lane 4 reset synchronizer), 93 (target_has_slot reset), 94 (copy_data load),
               97 (init_count[5]), 99 (core clock enable in idle), 106 (join_load)

The core's survivors are those of ``signoff-c10`` but for 103, which this
draw caught. Survivors 13, 17 and 108 keep the reasons of ``runs/mutants-2.rst``
and ``runs/mutants-5.rst``; 22 and 101 are invisible at the ports by reading
the RTL, as ``runs/signoff-c10.rst`` gives: the loader offers a stage only
after the component before it has moved into a half, so the pruner never
finds a stage ready while the mask buffer it would build into is still full,
and a generic region never reads the box registers that 101 loads.

Sign-off's own notes name what its checks left out. The core's ``rtl``
check compared the netlist with the RTL with scan off, and 946 of its 56,285
compare points rest on 20,000 random cycles rather than a proof (the label
memory's enable and the labeler's ``open_count`` among them); the project's
``make equiv`` proves the synthesized and final netlists equal to the RTL
(``EQUIVALENT``, exit 0). The DRC deck and LVS take the kit's memories as
black boxes, and the DRC deck did not check density, which is left to the
chip.

What was not run
----------------

``make signoff`` from a fresh clone, which runs both levels at the release bars
against this record, was not run.
