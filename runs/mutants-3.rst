mutants-3: the core clock check and the test-mode rule
======================================================

The test_mode run was rewritten to follow and assert the test-mode rule, and
a probe that only the simulator loads now checks that the core clock stops
while the block is OFF (``tb/clock_probe.sv``). The mutation check of each
level was run again alone on the bench of commit ``c07d519``
(``signoff run ... --only mutants -j 4``, each with its own ``--out``).

======================== ============= =============
Draw                     ``mutants-2`` ``mutants-3``
======================== ============= =============
``cls_core``, all        27 of 30      27 of 30
``cls_core``, control    18 of 20      18 of 20
``jbig2_cls``, all       29 of 30      29 of 30
``jbig2_cls``, control   17 of 20      17 of 20
======================== ============= =============

The survivors are the nine of ``mutants-2``, with the reasons given there.
The top's draw moved by one mutant (the old control mutant 100, proved
equivalent, is gone and 101 to 111 moved down by one). Mutants 21 and 108 of
the top now count as caught by a hang rather than by a failed check.

Mutant 99 of the top's draw forces ``clock_enable`` of the sequencer to 1 in
every state that does not assign it, so the core clock runs from the first
step after reset, OFF included. The sign-off bench cannot see it, because no
port shows the core clock and that bench may not read inside the design
(sign-off refused a first version with ``fail bench/inside: ...
dut.u_core``). The clock probe catches it. Run in the simulator with the
probe, sign-off's own mutated netlist of mutant 99 fails all 12 runs at clk
cycle 22 with ``clock probe: core clock rose without pwr_req and pwr_ack``,
and the unmutated netlist passes all 12. ``make sim-clock-broken`` keeps three
RTL copies with core clock faults, each of which must fail. The mutant stays a
survivor in sign-off's count, which does not load the probe.

The power-cycle simulation of the final netlists checks the same property on
the gate level (``make power-cycle``).
