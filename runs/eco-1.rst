eco-1: spare cells, the ECO stage and release 1.1's margins
===========================================================

This record follows the base layers of release 1.1 from release 1.0's layout
to the change lists of ``layout/cls_core/eco.changes`` and
``layout/jbig2_cls/eco.changes``. Slack figures named "sign-off" come from
``signoff run ... --only slack,clocks,electrical,frozen`` on each layout;
figures named "flow" come from the ECO stage's own report
(``build/LEVEL/reports/eco.rpt``), timed on the router's extraction with the
slow corner's capacitance scaled by 1.12 and the fast one's by 0.88. The whole
sign-off runs of the final layout are ``signoff-c3`` and ``signoff-t3``.

Spare cells
-----------

Commit ``81f8b43`` places the spares (``doc/spec.rst``, Spare cells): 112 kits
and 1,884 cells (26,185 um2) in ``cls_core``, 4 kits and 44 cells (483 um2) in
``jbig2_cls``. Global routing of the placed core then left 276 tracks over
capacity (release 1.0: 430), and the routing stage's global route 278 (release
1.0: 474); detailed routing cleared both to no violation. The core's target
density of 0.90 therefore still serves with the spares in. Both figures are of
the layout that also has the corrected extraction below; the overflow was not
measured with either change alone at the routing stage (392 tracks at
placement with the spares alone).

The flow's extraction
---------------------

On the first layout with spares, sign-off read the worst setup path (a run
SRAM's read register ``u_labeler.gen_runs[1].u_sram.read_data[26]`` to
``u_labeler.previous_root[1][7]``) at +0.060 ns, while the flow read +0.18 ns
on the same database. The net from the register's output had 1,780 ohm in
sign-off's extraction and 621 ohm in the flow's, at the same capacitance: the
platform's wire settings give each via cut 2 ohm where the kit's technology LEF
states 20 (Via1 to Via4; TopVia1 0.4 against 4, TopVia2 0.22 against 2.2). With
the LEF's values the flow read the same path at +0.036 ns and the hold path
into ``u_labeler.gen_runs[0]``'s SRAM at +0.056 ns (sign-off +0.054 ns).
Commit ``b7b5957`` puts the LEF's cut resistances back in the flow, and the
repair on extracted wires in the routing stage then works on the delays that
sign-off sees.

Worst paths found again, and the changes
----------------------------------------

Sign-off on the routed layout with an empty change list (the base layers of
release 1.1):

============================= ===================== ===========================================================
Check                         Slack                 Path
============================= ===================== ===========================================================
``cls_core`` setup, func,     +0.121 ns             ``u_labeler.run_right[0]`` to ``u_labeler.state[3]``
slow
``cls_core`` hold, func and   +0.065 ns             ``u_labeler.copy_data[12]`` to ``u_labeler.gen_slot[1]``'s
shift, fast                                         SRAM, ``A_BM[12]``
``cls_core`` removal, fast    +0.193 ns             ``rst_n`` to ``u_reset_regs.stage2``
``jbig2_cls`` removal,        +0.070 ns             ``axil_rst_n`` through the test bypass ``_453_`` to
shift, fast                                         ``u_axil.s_axil_rdata[30]``
``jbig2_cls`` hold, fast      +0.120 ns             ``rst_n`` to ``u_reset_sync.stage1``
============================= ===================== ===========================================================

1. Hold into the slot SRAM. The SRAM's clock pin is reached at 0.938 ns and
   the launching register's at 0.914 ns, so the clock is not the cause: the
   SRAM asks 0.395 ns of hold on ``A_BM`` and ``A_DIN`` at the fast corner, and
   the word from ``copy_data`` arrives 0.455 ns after its clock. A clock buffer
   of the SRAM's own would make the SRAM later and the hold worse. The change
   is delay cells in front of the inputs: ``repair hold 0.12`` put 402 delay
   cells and 22 sizes on the slot, run and bank SRAMs' data and mask inputs and
   the other endpoints under 0.12 ns. One of them drove a bank SRAM's
   ``A_DIN[20]`` across a row at a slew of 0.98 ns, which sign-off's slew
   limit refused, so the stage now repairs slew and load after every change
   list (2 buffers, 3 sizes here).
2. Row broadcast. In the flow's timing the broadcast to the lanes is still
   the worst setup group (+0.078 ns, ``u_lanes.gen_channel[1].far_word[47]``
   to lane 12). Repair had built each broadcast net as a chain of small cells
   (``buf_1`` and ``inv_1`` driving 60 to 130 fF at slews up to 0.85 ns).
   Sizing the four weakest cells of the worst path took it to +0.101 ns but
   loaded the branches that share the tree and took lane 3 to +0.03 ns, and
   setup repair with sizes, buffers, pin swaps, copied gates and moved cells
   found no move that gained. The change list therefore makes no setup change
   and says why. The base flow would need a buffer tree of its own for the
   broadcast nets before routing, or the RTL a second register per lane row.
3. Reset bypass in shift. In test mode the multiplexer ``_453_`` passes
   ``axil_rst_n`` from its port buffer to the register block's reset pins. A
   ``sg13g2_dlygate4sd3_1`` on that input of the multiplexer alone
   (``buffer axil_rst_bypass``) leaves the functional path through the
   synchronizer as it was.

Results
-------

=========================================== ============== ============== ==============
Figure (sign-off)                           release 1.0    1.1, no ECO    1.1, ECO
=========================================== ============== ============== ==============
``cls_core`` setup, func, slow              +0.066 ns      +0.121 ns      +0.125 ns
``cls_core`` recovery, func, slow           +0.136 ns      n/r            +0.105 ns
``cls_core`` hold, func and shift, fast     +0.068 ns      +0.065 ns      +0.125 ns
``cls_core`` removal, func and shift, fast  n/r            +0.193 ns      +0.192 ns
``jbig2_cls`` hold, every mode, fast        n/r            +0.120 ns      +0.120 ns
``jbig2_cls`` removal, shift, fast          +0.060 ns      +0.070 ns      +0.369 ns
``jbig2_cls`` removal, func, fast           n/r            +0.240 ns      +0.310 ns
=========================================== ============== ============== ==============

"n/r" is a figure that the run printed for another path and this record did
not keep.

=========================================== ============== ==============
Endpoints within 0.1 ns of zero (flow)      before ECO     after ECO
=========================================== ============== ==============
``cls_core`` setup, func, slow              15             13
``cls_core`` hold, func, fast               3              0
``jbig2_cls`` setup and hold, func          0              0
=========================================== ============== ==============

The flow's hold slack lies within 2 ps of sign-off's; its setup slack lies
about 0.04 ns under sign-off's on the lane paths, so the setup counts are
pessimistic.

Against the release's aims: hold and removal of +0.10 ns or more at the fast
corner are met at both levels in every mode. ``cls_core`` setup of +0.15 ns
at the slow corner in func is missed at +0.125 ns, bound by the labeler's
state logic (``u_labeler.run_right[0]`` to ``u_labeler.state[3]``) at sign-off
and by the row broadcast in the flow; it would take the broadcast tree above
and a restructured next-state path of the labeler, both changes of the base
flow or the RTL, not of an ECO. No constraint, uncertainty, derate or port
budget was changed.

Frozen check and the ECO stage
------------------------------

The change lists make timing changes only, so both levels' ``[frozen]``
checks keep ports, logic, pins, pin order and outline against
``build/LEVEL/6_route.def``, and all five items passed on both final layouts
(the stage added 404 cells in the core and 1 in the top). With an empty change list
the core's final DEF and netlist from the ECO stage equalled, byte for byte,
those finished straight from ``6_route`` (final DEF sha256
``14c97007...41564fe``, on the first layout with spares). ``make
frozen-broken`` runs the top's stage on a copy with
``tests/eco/logic_change.changes``, a metal-only change through a spare NOR;
the check failed as it must::

    FAIL  frozen       4 of 5 items passed, 4 s
    logic: 1 changes: u_axil.s_axil_rdata[2] (its logic differs from spare_regs_0_nor2_1_0.Y on)
