gate-level-1: power cycle and resets of the final netlists from X
=================================================================

The release run (``make signoff`` from a fresh clone of commit ``628e590``)
simulated the final netlists of both levels in four states with the kit's cell
and SRAM models and no timing (``make power-cycle``, ``make reset-x`` and their
broken variants, ``tools/gls.mk``). Both passed, and both failed on their
broken netlists as they must.

Power cycle
-----------

The bench releases both resets after their minimum lengths, powers up through
``CONTROL.POWER`` and the handshake, runs a four-line page of three dots,
powers down, stays OFF, powers up again and sends the 64-line dense strip
(``tests/cases/strip``, the workload's first page from an empty dictionary).
While VDD_CLS is off, every one of the 128,900 nets driven by a cell or SRAM
of ``u_core`` is forced to X, and every core flop and SRAM is set to X, so the
core restarts from X when the forces are released. The raster inputs,
``m_axis_tready`` and the register interface keep toggling while it is off::

    POWER 5285 ns: VDD_CLS on, forces released, 12083 of 15586 core flops and 23 of 23 SRAMs start unknown
    POWER 211842 ns: dense strip: all 1463 record words match
    POWER 213584 ns: 3104 samples with the clamps set, 2956 with VDD_CLS off, 0 core clock edges while off
    POWER PASS: two power cycles, 19 and 1463 record words match, 27341 clk cycles

No output port of ``jbig2_cls`` was X or Z while the clamps were set, no flop of
the top took an X in the whole run, every core input was low while VDD_CLS was
off, and the core clock did not move while off. The 3,503 core flops that start
known after power-up are those that the core reset clears. The simulation took
848 s and about 17 GB.

The broken copy replaces the clamp gate of ``m_axis_tvalid``
(``u_clamp_record_out``) by a buffer. It fails in the first OFF period::

    POWER ERROR 115 ns: output m_axis_tvalid is x while the clamps are set
    POWER FAIL: first OFF, 2530 errors, at 5054 ns

Resets from X
-------------

Both netlists start with every flop and SRAM at X. The bench applies
``axil_rst_n`` alone, ``rst_n`` alone and both together, each for exactly its
minimum length (4 cycles of its clock), sets the flops of the level being reset
to X again before each later reset, and checks every control output (the
stream valids and readies, ``irq``, ``pwr_req`` and the AXI4-Lite response
valids) from the end of each reset::

    RESET 156 ns: axil_rst_n alone from x: first access to ID completed
    RESET 5468 ns: rst_n alone: first accesses to ID and FLAGS completed
    RESET 10187 ns: both resets: first access to ID completed
    RESET 15374 ns: 3884 samples of the control outputs after the resets
    RESET PASS: axil_rst_n alone, rst_n alone and both together, 1968 clk cycles

The broken copy ties the reset of ``u_axil.s_axil_rvalid`` high::

    RESET ERROR 80 ns: control output s_axil_rvalid is x after axil_rst_n alone from x
    RESET FAIL: axil_rst_n alone from x, 5 errors, at 219 ns

Not checked
-----------

- A reset shorter than its minimum was tried by hand at 2 and 3 cycles and
  passed. Only a one-cycle reset fails, so the bench shows that the minimum
  is enough, not that it is needed.
- Only the output-port check was seen to fail on a broken netlist. The checks
  that every core input is low and that the core clock stands still while off
  have no broken variant here (the core clock has one in ``make
  sim-clock-broken`` on the RTL).
- The short strip before the first power-down is a page of the bench's own,
  not cut from the workload.
- ``test_mode`` stays 0, and the checks sample a quarter period after each
  edge, so glitches shorter than that are not seen.
- The power-cycle simulation takes about 15 minutes, so it runs in
  ``make signoff`` and not in CI.
