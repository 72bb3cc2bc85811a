eco-2: metal revision 1 on release 1.1's layout
===============================================

This record follows release 1.2's functional change from its change plan to
the revised layouts of both levels. The base is release 1.1's layout, rebuilt
from the RTL at ``REVISION`` 0; the revision stage applies
``layout/cls_core/eco-2.changes`` and ``layout/jbig2_cls/eco-2.changes`` to
copies of the base's final databases. Figures named "flow" come from the
revision stage's report (``build/LEVEL/reports/7_final.rpt``), timed on the
router's extraction; "sign-off" figures come from ``signoff run --only ...``
on the revised core (``build/signoff/pre-core``), made before the ports were
buffered (below).

The base
--------

Synthesis of the current RTL at ``REVISION`` 0 wrote both levels' netlists
equal byte for byte to those of release 1.1's release run (built from
``1328512``, whose build inputs equal ``0e2bd18``'s). The layout of the base
with this commit's scripts gave ``6_route.def``, ``final.def`` and
``final.v`` of both levels and the core's LEF and three Liberty views equal
byte for byte to release 1.1's. The two final GDS files differ only in their
time stamps: ``make gds-compare`` of the base against release 1.1's GDS found
every layer equal, as it did for release 1.1 against itself.

The change
----------

The change plan was read against the specification, the RTL and the released
netlists before the lists were written (design review rows R22 and R23). Its
two faults were mended in the lists: the new core flops reset from
``net22197``, which has room under the fanout limit, and a five-cell delay of
spares stands in front of the clear-edge flop for hold at the core's port.

============ ======================================================== ===========================
Level        Spares used (group and kit)                              Function
============ ======================================================== ===========================
cls_core     ``spare_labeler_6``: inverter, NOR2, buffer x8           rise of ``DICTIONARY.full``
                                                                      beside its flop, driven to
                                                                      the register slice
cls_core     ``spare_regs_0``: 2 flops, NAND2, AOI21, inverter,       ``FULL``, its clear-edge
             MUX2, buffer                                             flop, the ``reg_rdata[5]``
                                                                      multiplexer, select buffer
cls_core     ``spare_regs_1``: buffer, XOR, MUX2, AOI21, OAI21        buffer and hold delay of the
                                                                      clear request
jbig2_cls    ``spare_regs_0``: flop, NAND2, 2 NOR2, inverter, MUX2    clear register, ``ID`` bit 0,
                                                                      ``FLAGS`` bit 5 read
jbig2_cls    ``spare_sequencer_0``: 2 NOR2, inverter, MUX2, buffer,   ``ERROR`` with ``SPILL``,
             XOR                                                      clear request's data and
                                                                      its hold delay
jbig2_cls    ``spare_clamps_1``: inverter, 2 NOR2                     clamps of the two reused
                                                                      core inputs
============ ======================================================== ===========================

That is 15 spares in the core, all on VDD_CLS, and 15 at the top, all on VDD
in the always-on column (``make check-spares``). Labeler kit 6 stands 47 um
from ``u_decision.dictionary_full``, where both decision kits stand 330 um and
more away, so it makes the rise. ``make check-clamps`` passes 262 of 262 port
bits on the synthesized and on the final top netlist, the reused inputs
through the clamp kit's NOR2 cells.

The revision stage of the core rerouted 30 nets and that of the top 38, with
no cell added, removed, resized or moved, no routing and no antenna violation.
The router also moved the wires of a few neighbouring nets: the final DEF of
the core differs from the base's in 36 nets, among them the clock net
``clknet_leaf_768_clk`` on Metal2 and Metal3, and that of the top in 41. The
names are listed at the end of this record.

Masks
-----

``make gds-compare`` compared each level's final GDS with the base's, layer by
layer over the whole hierarchy:

========== =============================================================== ===============
Level      Changed mask layers                                             Base layers
========== =============================================================== ===============
cls_core   Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4           all equal
jbig2_cls  Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4           all equal
========== =============================================================== ===============

The top's GDS holds the core's, so its comparison covers both levels at once.
Metal1 is equal in area although the router split some of its shapes, and
TopMetal1, TopVia1 and TopMetal2 are untouched. The core needs its Metal4 and
Metal5 for the long nets: the clear request runs 700 um from the west edge,
and the rise of ``DICTIONARY.full`` 1 mm across the core. Lines from the report
of the core (``build/gds_compare/cls_core.rpt``)::

    Metal2.drawing          10/0 metal      9318604      9318681      124.540          644         0  differs
    Metal5.drawing          67/0 metal       110837       110921      563.660          117         0  differs
    TopMetal1.drawing      126/0 metal         9542         9542        0.000            0         0  equal
    Changed mask layers: Metal2.drawing 10/0, Via1.drawing 19/0, Via2.drawing 29/0, Metal3.drawing 30/0, ...
    Result: PASS, every base layer is equal (36 layers compared)

The first revision of the core routed the long clear-request net from the west edge on TopMetal1. Lowering the
router's top layer to Metal5 then made the detailed router route again all 644
nets with a TopMetal1 wire (DRT-9675), so the stage instead takes TopMetal1's
global-routing capacity away, which keeps the new guides below it and leaves
the other nets alone. The same done to Metal4 and Metal5 did not keep the
detailed router off them and cost 8 ps of setup, so it was not kept.
``make gds-compare-broken`` moves one cell of the base core by a site and sees
the comparison fail on Activ, GatPoly, Cont and pSD.

Timing
------

======================================== ============ ============ ============================
Figure, flow                             Before       After        Note
======================================== ============ ============ ============================
``cls_core`` setup, slow, worst          +0.078 ns    +0.078 ns    13 endpoints under 0.1 ns
``cls_core`` hold, fast, worst           over 0.1 ns  over 0.1 ns  none under 0.1 ns
``jbig2_cls`` setup and hold             over 0.1 ns  over 0.1 ns  none under 0.1 ns
======================================== ============ ============ ============================

At the top, the first revision left the new clear register's data pin at
+0.10 ns of hold at the fast corner (``s_axil_wdata[5]`` through its input
buffers and the spare multiplexer), the top's worst endpoint, against +0.12 ns
in release 1.1; a spare buffer and an XOR of the sequencer kit in front of it
took it to +0.20 ns (commit ``62509ac``), and the top's worst hold is again
``u_reset_sync.stage1`` at +0.12 ns. Sign-off's slack and routing on that
layout in the working build (``signoff run ... --only routing,placement,slack``)
read setup +0.724 ns (release 1.1: +0.734), hold +0.120 ns (+0.120) and 96,432
um of wire (94,654).

On the revised core at the fast corner the new endpoints hold by +0.19 ns
(``FULL``), +0.29 ns (its clear-edge flop) and +0.19 ns (``reg_rdata[5]``),
and at the slow corner meet setup by +1.75, +2.77 and +1.23 ns. The dictionary
flop whose next state the rise reads keeps +2.46 ns of setup.

Sign-off on the first revised core
----------------------------------

``signoff run signoff/cls_core.toml`` with every group but the bench's
passed equiv (6 of 6), rtl (7 of 7), frozen (5 of 5: 0 cells added, removed,
resized or moved, 35 nets rerouted), slack (42 of 42), clocks, constrained,
sdc, exceptions, crossings, routing, antenna, grid, macros, parasitics, power,
IR and LVS (12 of 12), and failed two:

- structure: the allowance for the unread inputs ``cfg_threshold[14]`` and
  ``[15]`` matched no finding, since the core now reads them. It was removed.
- electrical, port_buffers: both inputs met logic with no buffer between. The
  change list now takes each through a spare buffer first (commit
  ``57dd843``), and the revised core times as before in the flow.

The whole sign-off of the final layouts is in the release run.

Names
-----

Spares used in ``cls_core``: ``spare_labeler_6_buf_8_0``,
``spare_labeler_6_inv_2_0``, ``spare_labeler_6_nor2_1_0``,
``spare_regs_0_a21oi_1_0``, ``spare_regs_0_buf_2_0``,
``spare_regs_0_dfrbp_1_0`` (``FULL``), ``spare_regs_0_dfrbp_1_1`` (its
clear-edge flop), ``spare_regs_0_inv_2_0``, ``spare_regs_0_mux2_1_0``,
``spare_regs_0_nand2_1_0``, ``spare_regs_1_a21oi_1_0``,
``spare_regs_1_buf_2_0``, ``spare_regs_1_mux2_1_0``,
``spare_regs_1_o21ai_1_0``, ``spare_regs_1_xor2_1_0``.

Spares used in ``jbig2_cls``: ``spare_clamps_1_inv_2_0``,
``spare_clamps_1_nor2_1_0``, ``spare_clamps_1_nor2_1_1``,
``spare_regs_0_dfrbp_1_0`` (the clear register), ``spare_regs_0_inv_2_0``,
``spare_regs_0_mux2_1_0``, ``spare_regs_0_nand2_1_0``,
``spare_regs_0_nor2_1_0``, ``spare_regs_0_nor2_1_1``,
``spare_sequencer_0_buf_2_0``, ``spare_sequencer_0_inv_2_0``,
``spare_sequencer_0_mux2_1_0``, ``spare_sequencer_0_nor2_1_0``,
``spare_sequencer_0_nor2_1_1``, ``spare_sequencer_0_xor2_1_0``.

Nets whose wiring differs from the base in ``cls_core`` (36): ``_1333_``,
``cfg_threshold[14]``, ``cfg_threshold[15]``, ``clknet_leaf_768_clk``,
``eco_clear_delay_1`` to ``_4``, ``eco_clear_n``, ``eco_clear_request``,
``eco_clear_seen_n``, ``eco_full``, ``eco_full_hold_n``, ``eco_full_next``,
``eco_full_next_n``, ``eco_full_rise``, ``eco_full_rise_local``,
``eco_full_select``, ``eco_rdata5_next``, ``net10228``, ``net22197``,
``net9657``, the tie nets ``spare_labeler_6_lo_0`` to ``_2``,
``spare_regs_0_lo_0`` to ``_3``, ``spare_regs_1_lo_1`` and ``_2``,
``u_decision._0451_``, ``u_pruner.write_entry[4]``, ``u_regs._0250_``,
``u_regs._0346_`` and ``u_regs._0372_``.

Nets whose wiring differs from the base in ``jbig2_cls`` (41): ``_048_``,
``_088_``, ``_391_``, ``_394_``, ``eco_core_full_clear``,
``eco_core_full_select``, ``eco_error``, ``eco_error_n``,
``eco_flags_select_n``, ``eco_flags_wait``, ``eco_flags_wait_n``,
``eco_flags_write``, ``eco_full_clear_n``, ``eco_full_clear_next``,
``eco_rdata5_next``, ``eco_read_bit0``, ``eco_read_bit0_n``,
``eco_wdata5_delay_1``, ``eco_wdata5_delay_2``, ``net184``, ``net25``,
``net30``, ``net316``, ``net33``, ``net445``, ``net446``, ``net58``, the tie
nets ``spare_clamps_1_lo_0`` and ``_1``, ``spare_regs_0_lo_0`` to ``_2``,
``spare_sequencer_0_lo_0`` and ``_1``, ``u_axil._0019_``, ``u_axil._0058_``,
``u_axil._0073_``, ``u_axil._0111_``, ``u_axil._0135_``, ``u_axil._0490_``
and ``u_axil.read_wait``.
