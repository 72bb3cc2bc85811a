signoff-c7: first whole sign-off of the gated core
==================================================

This run is ``make record-cls_core`` (``signoff run signoff/cls_core.toml -j 8
--record``) on the working build of commit ``34fe9e4``, started on 2026-12-25 at
01:13 UTC: the first whole sign-off of release 1.3's core, with 179 clock
gates, laid out anew with release 1.2's frame (``runs/route-4.rst``). Its
results are in ``build/signoff/cls_core``.

Results
-------

Every group that had ended when this record was written passed but one:

========================================== ============================================
Group                                      Result
========================================== ============================================
lock, design, size, structure              pass
bench (twelve runs), coverage              pass (15 of 15, 3 of 3)
equiv, rtl                                 pass (6 of 6, 7 of 7)
crossings, placement, grid, antenna        pass
parasitics, corners, slack                 pass (42 of 42)
clocks, sdc, constrained, exceptions       pass (10, 20, 19 and 3 items)
macros, frozen                             pass (frozen 4 of 4 against release 1.2)
lvs, routing                               pass
electrical                                 fail, 17 of 19
========================================== ============================================

The electrical check failed on one pin at the fast corner, in both modes::

    fail slew/func/fast_1p32V_m40C: 1 pins over; worst
      u_pruner.gen_feature[0].u_sram.gen_256x64.u_macro/A_DIN[25] 0.3859 ns (at most 0.38)

One ``buf_16`` drove bit 25 of both feature memories' data. The flow's own
reports read the slow corner's slew alone and did not show it. The ECO stage
now drives that pin through a buffer of its own
(``layout/cls_core/eco.changes``, commit ``e6e4046``: 3 cells added, 12 nets
rerouted). Sign-off's electrical and slack checks on the changed core
(``signoff run ... --only electrical,slack``, run ``eco_check``) then passed
19 of 19 and 42 of 42:

================================= ============= ============= ================
Figure                            signoff-c7    eco_check     release bar
================================= ============= ============= ================
setup, slow corner                pass          +0.166 ns     +0.125 ns
hold, fast corner                 pass          +0.122 ns     +0.125 ns
slew at the feature memory's pin  0.386 ns      under 0.38 ns 0.38 ns
================================= ============= ============= ================

The hold slack of +0.122 ns lies 3 ps under the release's bar of +0.125 ns.

The ``rtl`` check notes that 945 of its 53,411 compare points rest on 20,000
random cycles rather than a proof, among them the label memory's ``A_MEN``
and the labeler's ``open_count``.

The groups gatesim (24 of 24, the bench on the synthesized and final
netlists), power (3 of 3) and ir (2 of 2) passed after the table above. The
power on the workload, summed by class from ``power/instances.tsv``:

=============== ============== ==============
Class           signoff-c7     signoff-c6
                (mW)           (release 1.2)
=============== ============== ==============
clock           16.65          30.91
sequential      20.86          82.61
combinational   6.71           6.79
macro           75.29          75.29
total           119.50         195.58
=============== ============== ==============

The saving, 76.1 mW or 39%, comes from the flops' clock pins and the clock
tree, against the plan's prediction of about 82 mW. The macros are unchanged, since no
SRAM access was removed.

Not covered here: the groups mutants and drc and the run's record had not
ended when this record was written, so no DRC or mutant figure is given, the
breakdown by unit and the gates' open shares from the run's activity were not
made, and ``runs/signoff.csv`` still holds release 1.2's figures.
