gate-mutants-1: one-line mutants of release 1.3's clock gates
==============================================================

Release 1.3 gates the core's register groups through ``clock_gate`` instances,
written as 40 gate statements in ``rtl/`` (some inside generate loops, 180
gates in all). An enable held at 1 must change the power alone, and an enable
held at 0 must break the function. Each statement therefore got two mutants,
each a copy of its RTL file with exactly one line changed: the statement's
``.enable(...)`` replaced by ``1'b1`` (open) or by ``1'b0`` (closed). A
statement inside a generate loop changes every gate of its loop at once. The
top's power gate (``u_clock_gate`` in ``rtl/jbig2_cls.v``) is not part of this
check, because ``make sim-clock-broken`` covers it.

The 80 mutants were run in the simulator on the twelve testbench runs with
``make gate-mutants SIM_DIR=/var/cache/jbig2_cls/sim_mutants``, four mutants at
a time with one thread each, on 2026-12-24. The RTL was that of commit
``3e309ed``, which was unchanged at the head (``0aa1f8f``) when the run started.
Commit ``3c7e1a0`` later took the gate of the labeler's free-slot set
(``u_gate_slot_free``) out, because sign-off's testbench in Verilator took its
edge after the loader's release register had changed. Its two rows below are
from this run and no longer stand for a gate of the design. An open mutant ran all twelve runs. A closed mutant ran them in the order of
``make sim`` and stopped at the first run that failed. The whole run took 32
minutes.

Results
-------

================ ============ =====================
Kind             Caught       Survived
================ ============ =====================
open             0            40 (all, as required)
closed           38           2
================ ============ =====================

No open mutant failed a run, so holding any gate open changed nothing that the
testbench sees. The closed mutants are listed with the first run that failed and
the testbench's failure.

========================= ============================ ================= ====================================
File                      Gate statement               Closed, caught by Failure
========================= ============================ ================= ====================================
``rtl/decision.v``        ``u_gate_round``             workload          unknown record word while valid
``rtl/decision.v``        ``u_gate_feature_entry``     workload          record word 51 differs
``rtl/labeler.v``         ``u_gate_previous``          workload          raster stalled after 234 beats
``rtl/labeler.v``         ``u_gate_slot_free``         workload          record word 0 differs
``rtl/labeler.v``         ``u_gate_slot_open``         saturation        raster stalled after 1291 beats
``rtl/labeler.v``         ``u_gate_slot_clearing``     workload          raster stalled after 1455 beats
``rtl/labeler.v``         ``u_gate_used``              workload          records stalled at word 0 of 12837
``rtl/labeler.v``         ``u_gate_continued``         workload          record word 0 differs
``rtl/labeler.v``         ``u_gate_absorbed_now``      survived          --
``rtl/labeler.v``         ``u_gate_absorbed_previous`` survived          --
``rtl/labeler.v``         ``u_gate_copy_data``         workload          unknown record word while valid
``rtl/labeler.v``         ``u_gate_close_header``      workload          raster stalled after 424 beats
``rtl/labeler.v``         ``u_gate_root``              workload          raster stalled after 234 beats
``rtl/labeler_extract.v`` ``u_gate_scan``              workload          raster stalled after 2048 beats
``rtl/labeler_fifo.v``    ``u_gate_entry``             workload          raster stalled after 2048 beats
``rtl/lane.v``            ``u_gate_candidate``         workload          record word 51 differs
``rtl/lane.v``            ``u_gate_compare``           workload          unknown record word while valid
``rtl/lane_array.v``      ``u_gate_near_word``         workload          unknown record word while valid
``rtl/lane_array.v``      ``u_gate_far_word``          workload          unknown record word while valid
``rtl/lane_array.v``      ``u_gate_tree``              workload          unknown record word while valid
``rtl/lane_array.v``      ``u_gate_result``            workload          unknown record word while valid
``rtl/loader.v``          ``u_gate_stage_header``      workload          unknown record word while valid
``rtl/loader.v``          ``u_gate_previous``          workload          unknown record word while valid
``rtl/loader.v``          ``u_gate_first_low``         limits            unknown record word while valid
``rtl/loader.v``          ``u_gate_buffer``            workload          unknown record word while valid
``rtl/loader.v``          ``u_gate_bc_word``           workload          unknown record word while valid
``rtl/loader.v``          ``u_gate_rec_word``          workload          unknown record word while valid
``rtl/loader.v``          ``u_gate_count_word``        workload          raster stalled after 424 beats
``rtl/loader.v``          ``u_gate_sum``               workload          unknown record word while valid
``rtl/loader.v``          ``u_gate_totals``            workload          unknown record word while valid
``rtl/loader.v``          ``u_gate_divider``           workload          raster stalled after 457 beats
``rtl/loader.v``          ``u_gate_stage_feature``     workload          unknown record word while valid
``rtl/loader.v``          ``u_gate_half_store``        workload          unknown record word while valid
``rtl/packer.v``          ``u_gate_entry``             workload          unknown record word while valid
``rtl/pruner.v``          ``u_gate_valid``             workload          record word 51 differs
``rtl/pruner.v``          ``u_gate_settings``          workload          raster stalled after 457 beats
``rtl/pruner.v``          ``u_gate_write_entry``       workload          record word 51 differs
``rtl/pruner.v``          ``u_gate_mask0``             workload          raster stalled after 424 beats
``rtl/pruner.v``          ``u_gate_mask1``             workload          raster stalled after 457 beats
``rtl/sram_sp.v``         ``u_gate_read_data``         workload          raster stalled after 234 beats
========================= ============================ ================= ====================================

The per-mutant lines are in ``gate_mutants/summary.txt`` under the simulator
folder, and each run's log is beside its mutant's copy of the RTL.

Survivors
---------

Both survivors hold the labeler's freeing of labels absorbed by a merge. With
``absorbed_now`` or ``absorbed_previous`` never clocked, both stay at zero, so
``S_LINE_DONE`` never frees an absorbed label, and the label stays in use
until the page ends (``final_walk`` clears ``used``). A label's number reaches
no port, so the change shows only when a page needs a free label and finds
none: the new component is then dropped as white and ``OVERFLOW`` is set.

The testbench does not exercise that. The limits case does take all 256
labels on one line, but the labels that it frees again belong to components
that closed, which ``S_WALK`` frees with ``used[head_root]``. No case has a
page that runs out of labels and then needs one that a merge has freed. A case
that catches both mutants needs such a page: all 256 labels in use, a merge,
and then a new component, later than the end of the line after the merge, for
which the absorbed label is the only free one. The design and the testbench were left as they are,
and the two mutants stay listed misses.

Broken variant
--------------

``make gate-mutants-broken`` runs the closed mutant of ``u_gate_used`` in
``rtl/labeler.v`` through the same target, with the enable replaced by its own
expression in brackets, so that exactly one line differs and the function does
not change. It passed all twelve runs, and the target failed as it must:

.. code-block:: text

   gate mutant labeler.u_gate_used.closed: survived
   closed: 0 caught, 1 survived
   closed mutant survived: rtl/labeler.v u_gate_used
   gate-mutants reported the unchanged closed mutant as survived and failed, as it must

The same run shows that the unmutated design passes the twelve runs in this
set-up (one thread, the copied RTL and the swapped file list), so every catch
above comes from the mutation.

Notes
-----

A first run was stopped after 24 open mutants because the RTL was committed
anew while it ran (commit ``3e309ed`` took the ports out of the gate enables and
removed the statements ``u_gate_counters`` and ``u_gate_pending``). Its results
mixed two versions of the RTL and were dropped. The target now copies ``rtl/``
at its start and runs every mutant from that copy.

Sign-off's own drawn mutants of both levels are not part of this record and
are reported separately.
