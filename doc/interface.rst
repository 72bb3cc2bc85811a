Interface
=========

This page gives what is seen at the ports and registers of ``jbig2_cls``. The
function behind them is in ``doc/spec.rst``.

Ports
-----

================================ ===== ========== ======================================================
Port                             Dir   Clock      Description
================================ ===== ========== ======================================================
``clk``                          in               core clock, 128 MHz
``axil_clk``                     in               register clock, 64 MHz, ``clk`` divided by two
``rst_n``                        in    ``clk``    core reset, active low
``axil_rst_n``                   in    axil_clk   register and sequencer reset, active low
``s_axis_tdata[31:0]``           in    ``clk``    32 pixels, pixel 0 in bit 0, 1 for black
``s_axis_tvalid``                in    ``clk``    beat valid
``s_axis_tready``                out   ``clk``    beat accepted
``s_axis_tlast``                 in    ``clk``    last beat of a line
``s_axis_tuser``                 in    ``clk``    first beat of a page
``m_axis_tdata[63:0]``           out   ``clk``    record word
``m_axis_tvalid``                out   ``clk``    word valid
``m_axis_tready``                in    ``clk``    word accepted
``m_axis_tlast``                 out   ``clk``    last word of a record
``m_axis_tuser[1:0]``            out   ``clk``    record kind: 0 instance, 1 refinement, 2 new symbol,
                                                  3 generic region
``s_axil_awaddr[11:0]``          in    axil_clk   write address
``s_axil_awvalid``, ``awready``  in,   axil_clk   write address handshake
                                 out
``s_axil_wdata[31:0]``           in    axil_clk   write data
``s_axil_wstrb[3:0]``            in    axil_clk   byte enables
``s_axil_wvalid``, ``wready``    in,   axil_clk   write data handshake
                                 out
``s_axil_bresp[1:0]``            out   axil_clk   always OKAY (0)
``s_axil_bvalid``, ``bready``    out,  axil_clk   write response handshake
                                 in
``s_axil_araddr[11:0]``          in    axil_clk   read address
``s_axil_arvalid``, ``arready``  in,   axil_clk   read address handshake
                                 out
``s_axil_rdata[31:0]``           out   axil_clk   read data
``s_axil_rresp[1:0]``            out   axil_clk   always OKAY (0)
``s_axil_rvalid``, ``rready``    out,  axil_clk   read data handshake
                                 in
``pwr_req``                      out   axil_clk   VDD_CLS wanted on
``pwr_ack``                      in    axil_clk   VDD_CLS stable on, or off, as requested
``irq``                          out   axil_clk   level interrupt
``scan_en``                      in               scan shift enable
``test_mode``                    in               test mode, see the specification
``scan_in[16:0]``                in               chains 0 to 15 in the core, 16 always-on
``scan_out[16:0]``               out              chain outputs
================================ ===== ========== ======================================================

Every stream port follows AXI4-Stream: a transfer takes place at a rising edge of
``clk`` where valid and ready are both high, and a valid word is held unchanged
until it is taken. While ``cls_core`` is in reset or off, ``s_axis_tready`` and
``m_axis_tvalid`` are low, and after every core reset ``s_axis_tready`` stays
low until initialisation is done (``STATUS`` bit 4). The clamps also hold ``m_axis_tdata``, ``tlast`` and
``tuser`` at 0 while the core is off.

Registers
---------

The AXI4-Lite slave has a 12-bit byte address and 32-bit registers at
word-aligned addresses. It serves one write and one read at a time. A write
needs its address and data together, and both are accepted in the same cycle,
at most one write every three ``axil_clk`` cycles.
Every response is OKAY. An address that names no register reads as 0 and
ignores writes. Writes honour ``wstrb`` byte by byte.

====== ==================== ====== =========== ===================================================
Offset Name                 Access Reset       Fields
====== ==================== ====== =========== ===================================================
0x000  ``ID``               RO     0x4A420101  block identifier and register map revision;
                                               7:0 counts revisions of the register map
0x004  ``CONFIG``           RO     NUM_LANES   7:0 lanes
0x008  ``CONTROL``          RW     0           0 ``POWER``: 1 wants VDD_CLS on; 1 ``CLEAR``:
                                               writing 1 clears the counters, reads 0
0x00C  ``STATUS``           RO     0           1:0 power state (0 OFF, 1 powering up, 2 ON,
                                               3 powering down); 2 core idle: no page open,
                                               no component in progress, queued or being
                                               classified, and no record word waiting; 3 page
                                               open; 4 initialisation done
0x010  ``WIDTH``            RW     32          7:0 beats per line, 1 to 128
0x014  ``HEIGHT``           RW     64          12:0 lines per page, 1 to 8,191 (0 acts as 1)
0x018  ``TOLERANCE``        RW     see fields  9:0 ``TOL_COUNT`` (64); 15:10 ``TOL_CENTROID``
                                               (8); 20:16 ``TOL_SIZE`` (2)
0x01C  ``THRESHOLD``        RW     see fields  13:0 ``MATCH`` (40); 29:16 ``REFINE`` (120)
0x020  ``IRQ_ENABLE``       RW     0           one bit for each bit of ``IRQ_STATUS``
0x024  ``IRQ_STATUS``       see    0           0 ``POWER``: ON or OFF reached, write 1 to clear;
                            fields             1 ``PAGE``: ``FLAGS.PAGE``; 2 ``ERROR``: any of
                                               ``FLAGS`` 4:1; bits 2:1 are read-only
0x028  ``FLAGS``            W1C    0           0 ``PAGE``: a page closed; 1 ``DROP``; 2 ``FRAME``;
                                               3 ``OVERFLOW``; 4 ``SPILL``: a generic region with
                                               cause 1 was queued; 5 ``FULL``: the dictionary
                                               filled (``DICTIONARY.full`` became 1)
0x030  ``COMPONENTS``       RO     0           components taken by the loader
0x034  ``MATCHES``          RO     0           instance records
0x038  ``REFINEMENTS``      RO     0           refinement records
0x03C  ``NEW_SYMBOLS``      RO     0           new-symbol records
0x040  ``GENERIC_REGIONS``  RO     0           generic-region records
0x044  ``PERF_CYCLES``      RO     0           core cycles from the first round to the last
                                               decision, see the specification
0x048  ``DICTIONARY``       RO     0           8:0 next symbol number; 9 full (symbol 511 was written)
====== ==================== ====== =========== ===================================================

Bits outside the listed fields read as 0 and ignore writes. Address bits 1:0
are ignored.

``irq`` is high while any bit of ``IRQ_STATUS`` and of ``IRQ_ENABLE`` are both
high. ``axil_rst_n`` clears ``IRQ_STATUS``, and the sequencer reaching OFF after
that reset does not set ``IRQ_STATUS.POWER``. The sequencer resets into the
last power-down step, so ``STATUS`` reads power state 3 after ``axil_rst_n``
and moves to OFF (0) once ``pwr_ack`` is low. In test mode ``pwr_ack`` stays
high, and the sequencer moves to OFF in the cycle after the reset ends.

Registers from ``FLAGS`` onwards, and ``STATUS`` bits 4:2, live in ``cls_core``
on VDD_CLS. They read as 0 while the core is off or in reset, and ``rst_n`` or a
power cycle clears them. The counters are 32 bits and wrap.

A spill raises ``IRQ_STATUS.ERROR``, because a component that lost its slot is
coded as a generic region and the archive software must learn of it without
polling. ``FLAGS.FULL`` is set in the core cycle in which ``DICTIONARY.full``
becomes 1 and raises no interrupt. The release 1.2 revision changed metal and
vias alone and kept the core's ports, so no core output was free to carry it to
``IRQ_STATUS``. Poll ``FLAGS`` or ``DICTIONARY`` for it.

A read of ``FLAGS`` shows every flag that was set before the ``clk`` edge of its
address handshake. A write of 1 to a flag clears it only if it was set before
the edge of the write's address handshake, and an event at that edge or later
leaves a cleared flag set. An event of a flag that is already set merges with
the earlier one, which the read shows. A read and a write of 1 in the same
cycle therefore never lose an event: each one is either shown by the read or
still set afterwards.
Bit 5 is sampled one ``clk`` cycle after bits 4:0, so a read can also show a
``FULL`` that was set at its handshake edge, and that ``FULL`` stays set.

Release 1.2 changed three things against release 1.1. ``ID`` reads 0x4A420101
instead of 0x4A420100, ``IRQ_STATUS.ERROR`` also follows ``FLAGS.SPILL``, and
``FLAGS.FULL`` is new. Software that must serve both releases can tell them
apart by bits 7:0 of ``ID``.

``ID`` names the revision of the register map and of the function behind it,
not the layout. A revision of the layout that keeps the function, such as
release 1.3, which adds clock gates inside ``cls_core`` and builds both levels
anew, keeps ``ID`` at 0x4A420101, and software treats it as release 1.2.

Requests that meet
~~~~~~~~~~~~~~~~~~

=============================================== ===============================================
Case                                            Outcome
=============================================== ===============================================
read and write of one register in one cycle     the read returns the value before the write
counter event and ``CONTROL.CLEAR`` together    the counter is 0 afterwards, the event is lost
counter read and ``CONTROL.CLEAR`` together     the read returns the value before the clear
read of a core register and ``rst_n`` together  the value before the reset, or 0
flag event and a write of 1 to it together      the flag stays set
``IRQ_STATUS.POWER`` set and cleared together   the bit stays set
write to a core register while the core is off  ignored
``CONTROL.POWER`` changed during a transition   the transition completes, then the sequencer
                                                follows the new value
``TOLERANCE`` or ``THRESHOLD`` written while    the component in the pruner keeps the old
components are in flight                        value, later ones take the new one
``WIDTH`` or ``HEIGHT`` written inside a page   takes effect at the next page; a page takes
                                                ``WIDTH`` and ``HEIGHT`` as they stand when its
                                                first beat is taken, and a write whose
                                                handshake is in that cycle takes effect at the
                                                next page
=============================================== ===============================================
