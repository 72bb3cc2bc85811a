Integration notes
=================

The classifier is delivered as one hard block, ``jbig2_cls``, which contains the
hardened partition ``cls_core`` as instance ``u_core``. You place it between the
binarizer to the north and the text-region coder to the south, with its long
axis east to west. This page lists what the chip must provide around it.

Views
-----

``make handoff`` builds both levels and collects their views in
``build/handoff/``. ``make handoff-check`` then checks that they agree: the
LEF pins, the top netlist's ports and every Liberty view's pins are the same
set with the same directions, the GDS top cell has the LEF's size and
supply pins, every SDC names only ports and instances of the netlist, and the
release file names the design, release, commit and register map ID.

======================================= ============== ===============================================
File                                    Corner, mode   Contents
======================================= ============== ===============================================
``jbig2_cls.gds``                       all            layout of the block with ``cls_core`` merged in
``jbig2_cls.lef``                       all            abstract, 4,816 x 1,376 um, 254 signal pins,
                                                       supply pins ``VDD``, ``VDD_CLS`` and ``VSS``
``jbig2_cls_{slow,typ,fast}.lib``       one each       timing views of the whole block
``jbig2_cls.v``, ``cls_core.v``         all            final netlists of the top and the core
``cls_core.lef``                        all            abstract of the core, to time the top netlist
``cls_core_{slow,typ,fast}.lib``        one each       timing views of the core, to time the top netlist
``jbig2_cls_{slow,typ,fast}.spef``,     one each       parasitics of each level, with the corner's
``cls_core_{slow,typ,fast}.spef``                      capacitance scale (1.12, 1.0, 0.88) in ``*C_UNIT``
``jbig2_cls_<mode>_<corner>.sdc``       one each       stand-alone constraints of each mode (``func``,
                                                       ``standby``, ``shift``) at each corner
``jbig2_cls.upf``                       all            power intent of both domains
``jbig2_cls.release``                   all            release, commit, changed files and register map ID
======================================= ============== ===============================================

Each timing view was written in a session with only its own corner loaded and
from the SDC without driving cells on the inputs, so that no driver is counted
twice. You can also time the block flat from the two netlists and parasitics
files, reading the core's with ``-path u_core``. ``make flat-timing`` does so in
every mode at the slow and fast corners.

The SDC files are written from the final database by the timing tool, one for
each mode and corner, and hold only numbers and object names of the netlist.
Each port delay counts from the clock arrival at one register of the block
(``-reference_pin``), the register nearest the mean arrival of its clock at
that corner, so the budgets follow the clock tree at every corner. That
register may differ between corners, as it does in the flow's and sign-off's
timing, which load one corner at a time; the files of one mode differ in
nothing else, which ``make handoff`` checks. Time each corner with its own
file. Note that timers read a reference pin differently: the layout tool takes
the early arrival there for an output delay and OpenSTA the late one, which
gives up to 0.27 ns more setup slack at an output in OpenSTA. ``make handoff-timing`` times the hand-off
folder alone in every mode at the slow and fast corners and holds its worst
setup and hold slack to the flow's own final timing, within 1 ps.

The top's clock trees are balanced against the core: the tree stage reads the
mean clock latency of the core's registers that the core's slow view session
writes to ``cls_core_slow.latency``, and delays the top's registers of both
clocks to that mean behind the core's clock pin.

Supplies
--------

``VDD_CLS`` supplies every cell of ``cls_core`` and is switched by a load
switch on the board. ``VDD`` supplies the always-on column: the register
interface, the power sequencer, the isolation clamps, the core clock gate and
the reset synchronizers. ``VSS`` is shared and joined in metal between the two
levels.

The block raises ``pwr_req`` when it wants ``VDD_CLS`` and lowers it when the
supply may go off. The chip answers on ``pwr_ack``: high once ``VDD_CLS`` is
stable, low once it is off. The block never assumes a supply state that
``pwr_ack`` has not confirmed. Keep ``VDD_CLS`` on while ``test_mode`` is high.

Supply pins are 10 x 10 um TopMetal1 squares: six ``VDD_CLS`` and six ``VSS``
taps along the long axis on the centre line, and four ``VDD`` taps in the
always-on column. Drop TopMetal2 straps onto them. TopMetal2 is free for the
chip over the whole block.

The table gives each tap's centre, from the lower left corner of the block,
and its current at 1.25 times the workload's power (``make current-density``
on the currents of release 1.1's whole sign-off runs ``signoff-c3`` and
``signoff-t3``). The ``VSS`` figures include the
0.77 mA of the always-on column on every tap, which is pessimistic. The kit
states DC current-density limits at 105 C only (SG13G2 Process Specification,
section 2.15). Against those, the busiest tap uses 25% of its limit and the
busiest grid segment 63% (Metal5 of the core). No check at 125 C was made.

=========== ================ ============
Supply      Centre x, y (um) Current (mA)
=========== ================ ============
``VDD_CLS`` 465.28, 688      34.0
``VDD_CLS`` 1,265.28, 688    28.5
``VDD_CLS`` 2,065.28, 688    37.6
``VDD_CLS`` 2,865.28, 688    35.6
``VDD_CLS`` 3,665.28, 688    35.3
``VDD_CLS`` 4,365.28, 688    32.8
``VSS``     515.28, 688      37.4
``VSS``     1,315.28, 688    32.0
``VSS``     2,015.28, 688    35.7
``VSS``     2,815.28, 688    34.7
``VSS``     3,615.28, 688    35.5
``VSS``     4,415.28, 688    33.1
``VDD``     35.28, 172       0.02
``VDD``     35.28, 516       0.12
``VDD``     35.28, 860       0.49
``VDD``     35.28, 1,204     0.14
=========== ================ ============

Power-up and power-down
~~~~~~~~~~~~~~~~~~~~~~~

The SoC drives a power cycle through the registers and the handshake:

#. Release ``rst_n`` and ``axil_rst_n`` after their minimum lengths, with both
   clocks running. ``STATUS`` reads OFF (0) and ``pwr_req`` is low.
#. Write 1 to ``CONTROL.POWER``. The block raises ``pwr_req``.
#. Switch ``VDD_CLS`` on and raise ``pwr_ack`` once it is stable. The block
   starts the core clock, clears the clamps, releases the core reset and waits
   for the core to clear its SRAMs. ``STATUS`` then reads ON (2), and
   ``IRQ_STATUS.POWER`` is set.
#. Write ``WIDTH``, ``HEIGHT``, ``TOLERANCE`` and ``THRESHOLD`` as needed and
   send the raster.
#. Write 0 to ``CONTROL.POWER``. The block finishes the current page, closes
   the raster input, waits until every record has left, sets the clamps, stops
   the core clock, asserts the core reset and lowers ``pwr_req``.
#. Switch ``VDD_CLS`` off and lower ``pwr_ack`` once it is off. ``STATUS`` then
   reads OFF and ``IRQ_STATUS.POWER`` is set.

Keep ``pwr_ack`` high until ``pwr_req`` falls and low until it rises again.
The register interface, the raster and record ports and the interrupt stay
usable throughout. While the core is off, its registers read as 0 and ignore
writes, the raster input takes no beat and no record is offered.

Power intent
~~~~~~~~~~~~

``jbig2_cls.upf`` gives the two domains, their supplies, the supply states,
the power-state table and the isolation strategy that describes the clamps
already in the netlist. ``make upf-readback`` reads it into the layout tool on
the final top netlist, writes it back and compares the two, command by
command: all 20 intent commands are kept (``upf_version`` is read and not
written back). The isolation signal is named by its RTL path
(``u_sequencer/iso_enable``). In the flat netlist that signal is the output of
the flop ``u_sequencer.iso_enable$_DFFE_PP1P_``, so a tool that applies the
UPF to the netlist needs that name mapped. No tool on this machine simulated
or checked the power states.

Metal fill
~~~~~~~~~~

The GDS carries no fill on any layer, so the chip must fill the block to the
kit's density rules (SG13G2 Layout Rules, sections 5.6 Activ fill, 5.9
GatPoly fill, 5.16 to 5.18 Metal1 to Metal5 and their fill, 5.22 TopMetal1 and
5.25 TopMetal2). The block draws no fill-exclusion shapes and needs none. The
kit's filler fills only free space at its spacing from drawn shapes, so the
SRAMs, whose Metal1 to Metal4 are dense, need no keep-out of their own. Leave
TopMetal2 free where your straps land on the sixteen supply taps. The kit's
filler and density check were not run on the block.

Clocks and resets
-----------------

``axil_clk`` must be ``clk`` divided by two, with its rising edges on every
second rising edge of ``clk``. The block times the two as one synchronous
system, so you must balance the two clock pins against each other to within the
skew that the block's timing views assume, and you must not add a synchronizer
between them. Both clocks must run while either reset is asserted.

``rst_n`` must be held low for at least 4 ``clk`` cycles and ``axil_rst_n`` for at
least 4 ``axil_clk`` cycles. Either can be asserted alone at any time. Both are
sampled by two flops at the block's clocks, so their timing is that of ordinary
inputs.

The timing views carry the block's own clock insertion, so you balance the
``clk`` and ``axil_clk`` pins with the latencies below and add no ideal
latency of your own. The core's registers lie at about the same mean latency as
the top's, because the top's trees are delayed to the core's mean behind its
clock pin. The table gives release 1.3's figures, from flat timing of the
final layouts of commit ``abad282`` with the flow's extracted wires of each
corner (``make flat-timing``, ``build/flat/func.CORNER.rpt``). The typical
corner is not timed flat. The core's own views give 3.49 ns (slow), 2.25 ns
(typical) and 1.55 ns (fast) from its ``clk`` pin
(``cls_core_CORNER.latency``).

=============================================== ============ ============
Mean clock latency from the pin to registers    slow         fast
=============================================== ============ ============
``clk``, the top's two reset flops              3.97 ns      1.68 ns
``axil_clk``, the top's 147 registers           4.08 ns      1.73 ns
``clk``, the core's 16,828 registers            3.80 ns      1.80 ns
=============================================== ============ ============

Ports
-----

Raster pins lie on the north edge and record pins on the south edge, both over
the west third. AXI4-Lite, the power handshake, the interrupt, clocks, resets and
scan pins lie on the west edge. Stream ports have 3.1 ns of the 7.8125 ns period
outside the block and AXI4-Lite ports 8.6 ns of the 15.625 ns period, counted
from the mean clock arrival at the block's registers.

Test
----

Seventeen scan chains use muxed flip-flops: chains 0 to 15 in ``cls_core`` and
chain 16 in the always-on column on ``axil_clk``. Shift runs at 25 MHz with
``scan_en`` and ``test_mode`` high. In test mode the clamps are open, ``pwr_req``
is high and both resets act straight from their ports.

Change ``test_mode`` only while ``rst_n`` and ``axil_rst_n`` are both low, and
hold both low for at least 4 cycles of their clocks before and after the
change. The reset bypasses are plain multiplexers and can glitch otherwise.
In test mode the core's reset is the ``rst_n`` port alone, so keep ``rst_n``
low until ``VDD_CLS`` is on and ``pwr_ack`` is high. The raised ``pwr_req``
asks for the supply if it was off. ``axil_rst_n`` lowers ``pwr_req`` while it is
held with ``test_mode`` still 0, as it does outside test mode, so keep
``VDD_CLS`` on across that short request for power-off when you enter test
mode from ON.

Test mode does not open the raster input. After ``axil_rst_n`` the input stays
closed until the sequencer reaches ON, as in normal operation. In scan capture
the gate is an ordinary flop of chain 16, so a pattern reaches the core's
raster inputs by loading it with 1.

Engineering changes
-------------------

Each level has an ECO stage after routing (``layout/LEVEL/eco.tcl``, ``make
eco-LEVEL``, database ``6_eco``) that applies the change list
``layout/LEVEL/eco.changes`` to the routed database ``6_route`` and hands the
result to the finishing stage, which fills the rows and writes the final DEF,
netlist and GDS. ``layout/eco_stage.tcl`` describes the commands. Release 1.1
made its hold and removal fixes there.

A functional change after tape-out goes through the spare cells (Specification,
Spare cells) and touches metal and vias alone. Release 1.2 was such a change on
release 1.1's layout. Release 1.3 builds both levels anew, so the next metal
revision starts from release 1.3's final databases. The revision stage
(``layout/LEVEL/revision.tcl``) opens a copy of a final database, fill
included, and applies a metal-only change list. To write such a list:

1. Change the RTL behind a new value of ``REVISION`` and synthesize it again.
   ``build/LEVEL/synth.v`` is then the new netlist, which sign-off's equivalence
   check compares with the final one.
2. Find the spares near the change by name and kind, for example
   ``spare_labeler_*_nand2_1_*`` in ``build/LEVEL/final.def``; each group's kits
   are listed in ``build/LEVEL/reports/spares.rpt`` with their clock net. Prefer
   spares whose tie and neighbours are close to the nets to change, and a kit
   of another group where it stands nearer.
3. Write the change list with ``metal_only`` first. Give an ``expect`` line for
   every instance that the list names (its cell) and every existing net (its
   driver, and its loads where the count matters), then ``net`` for each new net
   and ``connect INSTANCE/PIN NET`` for each pin to move. The stage checks every
   expectation before it changes anything and stops on the first that fails, so
   a list cannot land on another object after a rebuild that numbered the cells
   differently. A spare flop is already on its domain's clock tree; connect its
   ``RESET_B`` to a reset net of the logic it joins, with room under the fanout
   limit of 8.
4. The stage refuses any line that changes a cell, repairs nothing and
   legalizes nothing, and stops if a cell was added, resized or moved or if an
   antenna would need a diode. It reroutes only the nets whose pins moved and
   holds the wires of every other net. Where a held wire leaves a reconnected
   pin no access, it frees the nets over that pin and names them in its report
   (``tools/README.rst``). Its new guides stay off TopMetal1.
5. Check hold at the block's ports: the port budgets hold inputs from the mean
   clock arrival, and a spare joined straight to a port has no delay cell in
   front of it. Spare buffers and gates in series give the delay.
6. Give sign-off's frozen check the released final DEF as its start, with ports,
   base layers, pins, pin order and outline kept. ``make gds-compare`` compares
   two final GDS files layer by layer and fails on any base layer, ``make
   check-spares`` checks the supply of every spare used, and ``make
   eco-metal-hold`` shows on the final top that a metal-only list moves no wire
   of a net that it does not name.
7. Run ``make signoff``, as for any release.

``make frozen-broken`` moves one pin of the top by a track in a copy of its
final DEF, and the frozen check must fail on the pins. ``make
eco-expect-broken`` runs the ECO stage with a wrong expectation, which must stop
it before any change.

Release 1.2 for the chip
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 replaces the metal and via masks of both levels and keeps every
other mask of release 1.1. The changed masks are listed in
``runs/eco-2.rst`` from a comparison of the two final GDS files. Pins, pin
order, outline, supply taps and the LEF abstract's pins are those of release
1.1. The top's Liberty views keep every arc of release 1.1, with delays
written again from the revised layout. The core's views gain setup and hold
arcs on ``cfg_threshold[14]`` and ``[15]``, which the core now reads; the top
drives both through clamps. No arc was removed.

========================== ======================================================
Register                   Change
========================== ======================================================
``ID``                     reads 0x4A420101
``IRQ_STATUS.ERROR``       also set by ``FLAGS.SPILL``
``FLAGS`` bit 5 ``FULL``   new, write 1 to clear, no interrupt
========================== ======================================================

Software tells the releases apart by bits 7:0 of ``ID``.

Release 1.3 for the chip
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds clock gates inside ``cls_core`` (Specification, Power and
clock gating), repairs four faults, and builds both levels anew from the
changed RTL. The ports, the register map and ``ID`` (0x4A420101) are those of
release 1.2. Three of the repairs change what software and the tester see. A
write of 1 to ``FLAGS`` clears only flags that were set before its handshake
edge, so an event at that edge is kept (``doc/interface.rst``). In test mode
the sequencer leaves its reset step and the last power-down step without
waiting for ``pwr_ack`` to fall. Dense text takes at most 200 cycles a
component on strips and pages of the dense-page workload (190 on the dense
case, 184 on rows of 55 glyphs, 183 on a page of eight such rows, and 187 on a
page of eight rows of glyphs whose strokes rise from a bar, 173 to 190 over
16 such pages), because the loader parks closed components in a ring in the
feature SRAMs' spare words, each in words for the rows of its height, and so
frees their slots for the next row (Specification, Loader and broadcast buffer
and Throughput). Rows of 54 to 59 glyphs whose strokes rise from a bar hold
more than the 64 slots at their widest lines and send 0 to 16 of their glyphs
as generic regions (Specification, Capacity). The fourth, the decision unit's assertion
under back-pressure, concerns simulation alone. At the slow corner the gated core's clock
latency is 3.80 ns to its registers against release 1.1's 2.13 ns, and the
top's trees follow it (Clocks, table above): budget the ``clk`` and
``axil_clk`` pins with the new figures.
The outline, pins, pin shapes, pin order, supply taps and the LEF abstract are
release 1.2's: the floorplans place every pin as release 1.2's final DEF has
it (``layout/LEVEL/release-1.2.def``, written from that DEF by
``scripts/frozen_start.py``), and sign-off's frozen check holds the new
layouts to it. The frame is committed rather than built, because building
release 1.2's layout again would need release 1.1's layout and the metal
revision on it, about a quarter of an hour and two flows that release 1.3 no
longer uses, only to read its die, rows, macros and pins. Run the generator
again on release 1.2's final DEF, built from commit ``192c393``, to check the
frame. Every mask changes.

For the chip, the Liberty views of the top change in their delays and power,
and the GDS, netlists and parasitics are new. Because the abstract is the same,
the hand-off set names its release in ``jbig2_cls.release`` (release, commit
and register map ``ID``), which tells release 1.3's views from release 1.2's.
Keep it with the views, and check it when a view is replaced. The stand-alone
constraints come in one file for each mode and corner
(``jbig2_cls_<mode>_<corner>.sdc``) in place of one for each mode, since the
register from which the port budgets count is the one nearest the mean clock
arrival at each corner (Views, above).

