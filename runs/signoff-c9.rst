signoff-c9 and signoff-t7: whole sign-off of release 1.3's layout
=================================================================

``signoff-c9`` is ``make record-cls_core`` (``signoff run signoff/cls_core.toml
-j 8 --record``) on the working build of the layout of commit ``1d62451``,
started on 2026-12-25 at 15:58 UTC at commit ``8ad8fc0``, in
``build/signoff/cls_core``. It ran alone. ``signoff-t7`` is ``make
record-jbig2_cls`` on the same build, started at 18:36 UTC at commit
``08fadb1``, in ``build/signoff/jbig2_cls``, once the core's run had ended.
Between the two commits the hand-off step changed and the testbench gained the
comb check of the limits run (``runs/mutants-5.rst``); the layout, RTL,
constraints and cases did not change. Both runs wrote their figures to
``runs/signoff.csv`` (commit ``f4cd604``). Neither was made with
``--release``, so the record was written and not compared.

Both ended in ``SIGNOFF PASS``::

    SIGNOFF PASS cls_core: 29 passed; not applicable: rebuilt, levels, goals, faults, record
    SIGNOFF PASS jbig2_cls: 31 passed; not applicable: rebuilt, faults, record

The core's run took 8,851 s and ended with its DRC deck, 2,368 s after the
mutation check had ended (6,483 s). The top's run took 1,884 s and ended with
its mutation check.

Figures
-------

================================ ======================= ======================= ================
Figure                           ``signoff-c9`` (core)   ``signoff-t7`` (top)    Limit
================================ ======================= ======================= ================
setup slack, worst mode          +0.140 ns (func, slow)  +0.682 ns               0 or more
hold slack, worst mode           +0.124 ns (shift, fast) +0.066 ns               0 or more
power on the workload            131.1 mW                132.0 mW                176.0 mW (top)
static IR drop, worst rail       0.49% (VSS)             0.029% (VSS)            1.4%, 0.2%
DRC deck, LVS                    0 of 862 rules, clean   0 of 862 rules, clean   clean
line and branch coverage         99.0%, 96.2%            99.1%, 96.3%            90%
mutants, all and control         26 of 30, 16 of 20      28 of 30, 15 of 20      85%, 70%
cycles a component, workload     178                     178                     200 at most
largest of the runs (dense)      --                      194                     200 at most
die area                         --                      6,626,816 um2           6,673,000 um2
================================ ======================= ======================= ================

The worst core setup path is an SRAM read of bank 6 into its read register
(``u_lanes.gen_bank[6].u_sram.gen_512x64.u_macro/A_DOUT[0]``), as in the flow.
The core's bench runs took 74 s in all, the top's 58 s, against the 40 s that
sign-off advises for gate-level and mutant runs.

Survivors of the mutation draws::

    cls_core: 4 (pruner stage_take), 13 (bank 8 read_last), 17 (lane_select best[9]), 31 (lane 6 popcount carry),
              92 (labeler next_hit), 96 (root compare of group 7), 105 (lane 6 reset sync), 110 (counter_clear_seen reset)
    jbig2_cls: 13 (lane 4 reset sync), 26 (root table write address), 93 (target_has_slot reset), 94 (copy_data load),
              98 (init_count[5]), 100 (core clock enable in idle), 107 (join_load)

``runs/mutants-5.rst`` gives the new checks and reasons for the new ones.

What was not run
----------------

The mutation checks were not run again with the checks of
``runs/mutants-5.rst``. ``make signoff`` from a fresh clone, which runs both
levels at the release bars against this record, was not run.
