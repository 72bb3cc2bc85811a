Integration notes
=================

The classifier is delivered as one hard block, ``jbig2_cls``, which contains the
hardened partition ``cls_core`` as instance ``u_core``. You place it between the
binarizer to the north and the text-region coder to the south, with its long
axis east to west. This page lists what the chip must provide around it.

Views
-----

``make handoff`` builds both levels and collects their views in
``build/handoff/``:

================================== =======================================================
File                               Contents
================================== =======================================================
``final.gds``                      layout of ``jbig2_cls`` with ``cls_core`` merged in
``final.v``, ``final.spef``        netlist and parasitics of the top
``cls_core.{gds,v,spef}``          layout, netlist and parasitics of the hardened core
``jbig2_cls.lef``                  abstract of the whole block
``jbig2_cls_{slow,typ,fast}.lib``  timing views of the whole block, one corner each
``cls_core.lef``                   abstract of the core
``cls_core_{slow,typ,fast}.lib``   timing views of the core, one corner each
``jbig2_cls*.sdc``                 constraints of the top for each mode
``jbig2_cls.upf``                  power intent of both domains
================================== =======================================================

Each timing view was written in a session with only its own corner loaded and
from the SDC without driving cells on the inputs, so that no driver is counted
twice. You can also time the block flat from the two netlists and parasitics
files, reading the core's with ``-path u_core``; ``make flat-timing`` does so in
every mode at the slow and fast corners.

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

Supply pins are small TopMetal1 shapes: six ``VDD_CLS`` and six ``VSS`` taps
along the long axis near the centre line, and four ``VDD`` taps in the
always-on column. Drop TopMetal2 straps onto them. TopMetal2 is free for the
chip over the whole block.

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
