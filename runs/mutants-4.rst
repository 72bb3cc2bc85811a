mutants-4: mutants of release 1.2's new logic
=============================================

Sign-off's mutation draw of the top (``signoff run signoff/jbig2_cls.toml
--only mutants -j 8``, on the RTL of commit ``b37e8ae`` with the testbench of
``2f696e1``) caught 29 of 30 mutants and 17 of 20 in control logic, the same
as release 1.1, and its survivors are release 1.1's (``runs/mutants-2.rst``).
None of its mutants fell in the new logic, so each new line was mutated by hand
in a copy of the RTL and run in the simulator with the twelve testbench runs.

================================ ===========================================================
File                             Mutants, all caught
================================ ===========================================================
``rtl/core_regs.v``              clear-edge flop stuck at 0 and inverted; clear winning over
                                 set; select inverted; no reset of ``FULL``; bit 5 of the
                                 read data inverted
``rtl/axil_slave.v``             ``ID`` value; ``ERROR`` from bits 3:1 only and from
                                 ``SPILL`` only; clear request from any address and
                                 inverted; read select stuck at 0; bit-5 read condition
                                 inverted; bit 5 of the read data forced to 0
``rtl/decision.v``               each term of ``dictionary_fill`` dropped; 511 changed to 510
``rtl/jbig2_cls.v``              ``REVISION`` 0 at the top
================================ ===========================================================

Two mutants survived the first version of the new checks and got better tests:
``dictionary_fill`` without ``header_push``, which matters only while symbol
511 waits for output room (the bypass run now holds the output back at that
moment), and without ``record_kind == KIND_NEW``, which needs an instance
decided between symbols 510 and 511 (the fill case now has one).

Not run: sign-off's draw of the core on the new RTL, which the release run
makes.
