Releases
========

Each release is named by its commit; a tag may point at it as well, but
nothing rests on one. A release's figures come from one ``make signoff`` of
its commit from a fresh clone into an empty build folder (its release run).
The clone must stand where sign-off finds the project's locked files: a clone
elsewhere has its lock group reported as not applicable, which a release run
may not leave. Release 1.1's release run was made from commit ``1328512``,
whose build inputs equal those of ``0e2bd18``. Release 1.2's release run was
made from ``192c393`` and compared with release 1.1's record; release 1.2's
own figures were recorded afterwards from the same build, in a commit of their
own.

======= =========== ========== ================================================== ==============================
Release Commit      Date       What changed                                       Runs behind its figures
======= =========== ========== ================================================== ==============================
1.0     ``628e590`` 2026-12-23 first sign-off of both levels at the requirements' ``signoff-c2``,
                               targets; README written at ``ab5465b``             ``signoff-t2``,
                                                                                  ``gate-level-1``
1.1     ``0e2bd18`` 2026-12-23 spare cells in both levels, an ECO stage after     ``release-1.1`` (release run
                               routing with sign-off's frozen check, the kit's    of ``1328512``: ``signoff-c5``,
                               via resistance in the flow's extraction, hold and  ``signoff-t4``); ``eco-1``;
                               removal margins by ECO, sign-off compared with the ``signoff-c3``, ``-c4``, ``-t3``
                               record; no RTL change. Later commits change        and ``gate-level-2`` on the
                               documents and the tools' notes only                working build
1.2     ``192c393`` 2026-12-24 metal revision 1 of release 1.1: ``ID``            ``release-1.2`` (fourth release
                               0x4A420101, ``IRQ_STATUS.ERROR`` with ``SPILL``,   run, of ``192c393``:
                               ``FLAGS.FULL``, by metal-only change lists on      ``signoff-c6``, ``signoff-t5``,
                               release 1.1's base layers (layout of               ``gate-level-3``); ``eco-2``
                               ``aedebb0``); core sign-off alone in ``make
                               signoff``
======= =========== ========== ================================================== ==============================

Release 1.0
-----------

Release 1.0 is commit ``628e590``. Its release run synthesized and laid out
both levels, gave ``SIGNOFF PASS`` on ``cls_core`` (run ``signoff-c2``, 28
checks, the kit's DRC deck with its extra tables) and on ``jbig2_cls`` (run
``signoff-t2``, 30 checks, both goals met), and passed every own script and
every broken-input variant. Its sign-off runs wrote ``runs/signoff.csv`` with
``--record`` instead of comparing with it, and ``signoff run --release`` was
not run. The figures, as the README gave them at ``ab5465b``:

================================================ ================= ============================ ==========================
Target                                           Limit             Result                       Run
================================================ ================= ============================ ==========================
mean cycles per component, dense strip           200 at most       192                          ``signoff-t2`` (goal)
comparisons per cycle while rounds run,          1                 1.00                         release run, ``make sim``
saturation case (every lane busy)
comparisons per cycle while rounds run,          1                 0.67, see below              release run, ``make sim``
dense workload
comparisons per cycle with decisions and         none set          0.97 saturation, 0.53        ``signoff-t2``
new-symbol stalls (sustained)                                      workload
decision loop, last row read to record           12 cycles         met, assertion holds         every bench run
testbench runs, Verilator and the simulator      12 pass           12 pass in each              ``signoff-t2``, release run
line and branch coverage                         90%               98.9%, 98.4%                 ``signoff-t2``
mutants caught, ``cls_core`` draw                26 of 30,         27 of 30, 18 of 20           ``signoff-c2``
                                                 14 of 20 control
mutants caught, ``jbig2_cls`` draw               26 of 30,         29 of 30, 17 of 20           ``signoff-t2``
                                                 14 of 20 control
``cls_core`` cells (synthesized)                 98,000 estimate,  105,843                      ``signoff-c2``
                                                 285,000 at most
``jbig2_cls`` cells (synthesized)                6,000 planned     1,084                        ``signoff-t2``
die area of ``jbig2_cls``                        6,673,000 um2     6,626,816 um2                ``signoff-t2`` (goal)
                                                 at most           (4,816 x 1,376 um)
``cls_core`` setup, slow corner                  0 or more         +0.066 ns                    ``signoff-c2``
``cls_core`` hold, fast corner                   0 or more         +0.068 ns                    ``signoff-c2``
``jbig2_cls`` setup, slow corner                 0 or more         +0.846 ns                    ``signoff-t2``
``jbig2_cls`` hold and removal, fast corner      0 or more         +0.060 ns (shift)            ``signoff-t2``
flat timing, 3 modes x 2 corners                 0 or more         +0.07 ns setup, +0.06 ns     release run,
                                                                   hold                         ``make flat-timing``
power on the workload (estimate)                 none set          195.2 mW                     ``signoff-t2``
static IR drop, ``cls_core``, worst rail         1.4%              0.66% (VSS)                  ``signoff-c2``
static IR drop, ``jbig2_cls``, worst rail        0.2%              0.03% (VSS)                  ``signoff-t2``
static IR drop of both levels at 1.25 times      2% per rail       VDD_CLS 0.62%, VSS 0.87%,    ``signoff-c2`` and
the workload's power                                               VDD 0.03%                    ``signoff-t2``, see below
DRC deck of the kit, both levels                 clean             clean                        ``signoff-c2``, ``-t2``
LVS, both levels                                 clean             clean                        ``signoff-c2``, ``-t2``
whole sign-off run, both levels                  SIGNOFF PASS      SIGNOFF PASS                 ``signoff-c2``, ``-t2``
clamp on every ``cls_core`` port                 every port        262 of 262 port bits         release run
final netlists proved equal to the RTL           both levels       both levels                  release run
scan shift through all 17 chains                 pass              pass, three seeds            release run
four-state power cycle of the final netlists     pass              pass, 1,463 record words     ``gate-level-1``
                                                                   match after OFF at X
no control output unknown after each reset       pass              pass                         ``gate-level-1``
from X, final netlists
supply current density at 1.25 times the         kit's limit at    not claimed: the kit states  release run,
workload's power                                 125 C             105 C only; 0.62 of it there ``make current-density``
hand-off SDC timed from the hand-off folder      flow's slack      equal in 12 of 12            release run
hand-off views agree (LEF, netlist, Liberty,     agree             agree                        release run
GDS)
================================================ ================= ============================ ==========================

The lane array compares one candidate a cycle while every lane holds one: in
the saturation case every bank has a candidate in every round, and the rate in
rounds is 1.00. On the dense workload each lane compares only candidates of
its own bank, as the specified one-bank-per-lane organisation requires, and a
component's rounds follow its busiest bank. That bank holds 9.62 candidates on
average against a mean of 6.42, so 33% of lane-rounds are empty and the rate
in rounds is 0.67 (20,029 comparisons in 30,016 round cycles). The workload
still takes 192 of its 200 cycles per component. The round figures come from a
probe of the lane array that only the simulator loads (``tb/round_probe.sv``),
because sign-off's bench may not read inside the design.

The IR row of both levels adds each rail's worst drop at the core
(``signoff-c2``: VDD_CLS 0.496%, VSS 0.664%) and at the top (``signoff-t2``:
VDD_CLS 0.002%, VSS 0.028%, VDD 0.027%) and scales the sum by 1.25, since a
static drop grows with the current. Adding the two worst points is
pessimistic, because they lie in different places.

The figures at the slow and fast corners and the IR drop rest on the kit's SRAM
views and the flow's nominal RC rules, which sign-off scales by 1.12 and 0.88,
so they are estimates. ``.ci/run`` passed on a fresh clone of ``628e590`` with
an empty HOME in 19 minutes.

Release 1.0 carried no spare cells and had no ECO stage: its last timing fixes
were made inside the clock-tree and routing stages' repair.

Release 1.1
-----------

Release 1.1 is commit ``0e2bd18``. Its release run, one ``make signoff`` from
a fresh clone of ``1328512`` (``runs/release-1.1.rst``), gave ``SIGNOFF PASS``
with ``--release`` and the record compared on ``cls_core`` (run
``signoff-c5``, 30 checks) and ``jbig2_cls`` (run ``signoff-t4``, 32 checks),
passed the gate-level simulations and every own check, and saw every broken
variant fail. The figures, as the README gave them at ``4c2b64e``:

============================================ ====================== ============================== ==========================
Target                                       Limit                  Result                         Run
============================================ ====================== ============================== ==========================
mean cycles per component, dense strip       200 at most            192                            ``signoff-t4`` (goal)
comparisons per cycle in rounds, saturation  1                      1.00                           ``make sim``
comparisons per cycle in rounds, workload    1                      0.67 (one bank per lane;       ``make sim``
                                                                    ``doc/releases.rst``)
comparisons per cycle, sustained             none set               0.97 saturation, 0.53 workload ``signoff-t4``
decision loop, last row read to record       12 cycles              met, assertion holds           every bench run
line and branch coverage                     90%                    98.9%, 98.4%                   ``signoff-t4``
mutants caught, ``cls_core`` draw            26 of 30, 14 of 20     27 of 30, 18 of 20             ``signoff-c5``
                                             control
mutants caught, ``jbig2_cls`` draw           26 of 30, 14 of 20     29 of 30, 17 of 20             ``signoff-t4``
                                             control
``cls_core`` cells (synthesized)             98,000 estimate,       105,843                        ``signoff-c5``
                                             285,000 at most
``jbig2_cls`` cells (synthesized)            6,000 planned          1,084                          ``signoff-t4``
spare cells, ``cls_core``                    1 to 2% of cell area   1,884 cells, 26,185 um2, 1.4%  placement, ``spares.rpt``
                                             (this release)
spare cells, ``jbig2_cls``                   1 to 2% of cell area   44 cells, 483 um2, 1.9% of the placement, ``spares.rpt``
                                             (this release)         final cells
die area of ``jbig2_cls``                    6,673,000 um2 at most  6,626,816 um2 (4,816 x 1,376   ``signoff-t4`` (goal)
                                                                    um)
``cls_core`` setup, slow corner              0 or more              +0.125 ns (recovery +0.105 ns) ``signoff-c5``
``cls_core`` hold and removal, fast corner   0 or more              +0.125 ns                      ``signoff-c5``
``jbig2_cls`` setup, slow corner             0 or more              +0.734 ns                      ``signoff-t4``
``jbig2_cls`` hold and removal, fast corner  0 or more              +0.120 ns                      ``signoff-t4``
flat timing, 3 modes x 2 corners             0 or more              +0.12 ns setup, +0.12 ns hold  ``make flat-timing``
final layout against the routed one          ports, logic, pins,    kept at both levels            ``signoff-c5``, ``-t4``
                                             outline kept
power on the workload (estimate)             none set               196.3 mW                       ``signoff-t4``
static IR drop, ``cls_core``, worst rail     1.4%                   0.66% (VSS)                    ``signoff-c5``
static IR drop, ``jbig2_cls``, worst rail    0.2%                   0.024% (VDD)                   ``signoff-t4``
IR drop of both levels, 1.25 x workload      2% per rail            VDD_CLS 0.62%, VSS 0.85%, VDD  ``signoff-c5`` and ``-t4``
                                                                    0.03%
DRC deck of the kit, both levels             clean                  clean                          ``signoff-c5``, ``-t4``
LVS, both levels                             clean                  clean                          ``signoff-c5``, ``-t4``
whole sign-off run, ``cls_core``             SIGNOFF PASS           SIGNOFF PASS with              ``signoff-c5``
                                             release bars           ``--release``, record
                                                                    compared
whole sign-off run, ``jbig2_cls``            SIGNOFF PASS, release  SIGNOFF PASS with              ``signoff-t4``
                                             bars                   ``--release``, record compared
clamp on every ``cls_core`` port             every port             262 of 262 port bits           ``make check-clamps``
final netlists proved equal to the RTL       both levels            both levels                    ``make equiv``
scan shift through all 17 chains             pass                   pass, three seeds              ``make scan-shift``
four-state power cycle, final netlists       pass                   pass, 1,463 record words match ``make power-cycle``
no control output unknown after resets       pass                   pass                           ``make reset-x``
supply current density, 1.25 x workload      kit's limit at 125 C   not claimed: the kit states    ``make current-density``
                                                                    105 C only; 0.63 of it there
hand-off SDC timed from the hand-off folder  flow's slack           equal in 12 of 12              ``make handoff-timing``
hand-off views agree                         agree                  agree                          ``make handoff-check``
============================================ ====================== ============================== ==========================

Release 1.1's own aims for margin, which are not the specification's, against
sign-off's figures:

==================================================== ========== ==================== ================
Aim                                                  Aim        Result               Run
==================================================== ========== ==================== ================
``cls_core`` setup, func, slow corner                +0.15 ns   +0.125 ns: missed    ``signoff-c5``
``cls_core`` hold and removal, fast, func and shift  +0.10 ns   +0.125 ns: met       ``signoff-c5``
``jbig2_cls`` hold and removal, fast, every mode     +0.10 ns   +0.120 ns: met       ``signoff-t4``
==================================================== ========== ==================== ================

The setup aim is missed. At sign-off the worst path is the labeler's
next-state logic (``u_labeler.run_right[0]`` to ``u_labeler.state[3]``), and
in the flow's timing the row broadcast to the lanes, which repair built as
chains of small cells; sizing the broadcast's weakest cells by ECO helped one
path and hurt its neighbours. Reaching +0.15 ns would take a buffer tree of
its own for the broadcast in the base flow, or a second broadcast register
per lane row in the RTL. Endpoints within 0.1 ns of zero in the flow's timing
of the core went from 15 to 13 for setup and from 3 to 0 for hold
(``runs/eco-1.rst``).

The IR row of both levels adds each rail's worst drop at the core and at the
top and scales the sum by 1.25, since a static drop grows with the current;
adding the two worst points is pessimistic, because they lie in different
places. The figures at the slow and fast corners and the IR drop rest on the
kit's SRAM views and the flow's RC rules, which sign-off scales by 1.12 and
0.88, so they are estimates. ``.ci/run`` passed on a fresh clone of
``9b0fbde`` with an empty HOME in 23 minutes (exit 0).

Release 1.2
-----------

Release 1.2 is commit ``192c393``, a metal revision of release 1.1 whose
layout is that of ``aedebb0``. Its release run, one ``make signoff`` from a
fresh clone of ``192c393`` (``runs/release-1.2.rst``, fourth run), gave
``SIGNOFF PASS`` with ``--release`` and the record compared on ``cls_core``
(run ``signoff-c6``, 30 checks) and ``jbig2_cls`` (run ``signoff-t5``, 32
checks), passed the gate-level simulations (``runs/gate-level-3.rst``) and
every own check, and saw every broken variant fail. The README gives its
figures beside release 1.1's. The record that the release run compared with
was release 1.1's, so every recorded figure of release 1.2 lies within 2% of
release 1.1's; the closest is the top's wire length, 1.9% longer for the 41
rerouted nets.

Release 1.2's own aims, which are not the specification's, are release 1.1's:
the ``cls_core`` setup aim of +0.15 ns stays missed at +0.125 ns, since a metal
revision cannot reach it, and hold and removal keep +0.125 ns at the core and
+0.120 ns at the top, above the +0.10 ns aim.

