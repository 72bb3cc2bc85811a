mutants-2: better tests for the surviving faults
================================================

The whole sign-off runs ``signoff-c1`` and ``signoff-t1`` passed their mutation
checks, but 14 faults of the two draws survived the bench. The screen case of
the saturation run was extended at commit ``66c44c3``, and the mutation check
of each level was run again alone (``signoff run ... --only mutants -j 4``,
each with its own ``--out``) on the RTL of the freeze.

======================== =================== ===================
Draw                     ``signoff-c1/t1``   ``mutants-2``
======================== =================== ===================
``cls_core``, all        26 of 30            27 of 30
``cls_core``, control    14 of 20            18 of 20
``jbig2_cls``, all       29 of 30            29 of 30
``jbig2_cls``, control   17 of 20            17 of 20
======================== =================== ===================

Caught by the new pages (draw of ``cls_core``), each seen failing on the
mutated netlist and passing on the RTL::

    2    pruner.v:297  '!sel3' inverted, in the logic of u_pruner.mask0
         record word 4771: got tuser 2 ... expected tuser 0 tlast 1 0x000007d92401d0c9
    99   pruner.v:298  mask0 write condition inverted
         record word 4761: got tuser 2 ... expected tuser 0 ... 0x000003212401d010
    104  pruner.v:297  '!sel3' stuck at 0
         record word 244: got tuser 0 tlast 1 ... expected tuser 2 ... 0x000260712401d192
    108  loader.v:431  add_valid stuck at 0, in the logic of u_loader.column_total
         record word 278: got tuser 0 tlast 1 ... expected tuser 2 ... 0x0000b080520201b7
    101  labeler_lowest.v:40  valid[66] stuck at 0, in the free-label search
         record word 452: got tuser 0 tlast 1 0x0000400080000030, expected ... 0x0000000000002026

The faults that still survive could not be made visible at the ports, for these
reasons:

- ``cls_core`` 14, bit 0 of the Hamming distance inverted after the channel
  merge: weighted XOR and Hamming distance always have the same parity, so at
  equal XOR the order never changes, and the field is used nowhere else.
- ``cls_core`` 19, the pruner ignoring ``done[build_sel]``: the loader offers the
  next component only after the previous one has taken its broadcast half, by
  which time the waiting mask has been taken. A probe in a copy of the RTL saw
  the guard act in none of the 12 runs.
- ``cls_core`` 23, one labeler comparison raised by 16: the labeler then spends
  one more cycle in its join state and makes the same decision. It costs
  throughput only, which no per-run figure bounds.
- ``cls_core`` 102 and ``jbig2_cls`` 13, one lane leaving reset a cycle early or
  never: every reset flop of a lane is loaded at each component's start or its
  first round before it is read.
- ``cls_core`` 110, ``counter_clear_seen`` never reset: it is reloaded every
  cycle, and on the first edge after reset every counter is already zero.
- ``jbig2_cls`` 94, ``target_has_slot`` never reset: every path that sets
  ``target_valid`` also writes it, and it is read only with a target loaded.
- ``jbig2_cls`` 98, ``init_count`` bit 5 inverted: the counter still writes all
  512 slot words in 512 cycles, in another order.
- ``jbig2_cls`` 99, the core clock left running after power-down: the core is
  held in reset with its inputs clamped, so it costs power only.

The whole sign-off runs were not repeated with the new pages. The bench with
its coverage, and the top's mutation check, pass with them in ``make ci``; the
core's mutation check with them is the run above.
