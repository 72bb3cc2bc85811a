mutants-5: better tests for release 1.3's surviving mutants
===========================================================

Faults of sign-off's mutation draws survived the twelve testbench runs in
``signoff-c9`` (core) and ``signoff-t6`` and ``signoff-t7`` (top, numbered
as in ``signoff-t7``), and the lanes' short comparison window of review row R32
survived as a hand mutant. Each new survivor was put by hand into a copy of
the RTL, in the one generate instance that the draw names, and run in
Verilator and in the simulator. Five are now caught: four by two new cases,
``merges`` and ``refinements``, which ``model/gen_cases.py`` writes, and one by
a rate check of the labeler in the limits run. Four cannot be seen at the ports
of ``jbig2_cls``.

The new pages were first written into the capacity, limits, rotation and
screen cases. Those cases are locked with the limits, and sign-off's lock check
failed on them (``fail files: 12 of 32 locked files are missing or changed``),
so the pages moved into cases of their own. Each new case starts from a core
reset, so the dictionary is empty and every label is free. The capacity run
plays ``merges`` after its own case, and the rotation run plays
``refinements`` after its own. The locked cases are written byte for byte as
before, and ``signoff lock`` passes.

=========== ============ ================================================================
Case        Run          Pages
=========== ============ ================================================================
merges      capacity     32 U shapes whose right strokes take labels 32 to 63 and merge
                         on the bottom line, the last U a line shorter; all 256 labels
                         taken and bars 253 and 254 joined on line 2
refinements rotation     a 32 x 32 block and its copy without 12 pixels of rows 30 and
                         31; squares of 6 to 22, a 4 x 30 bar as symbol 6 and its copy
                         without columns 27 and 28 of row 1
=========== ============ ================================================================

Caught
------

Top mutant 26 inverts bit 1 of a constant write address of the root table of
labels 48 to 63 (``gen_root[3]`` in ``rtl/labeler.v``), so an absorbed label
keeps naming itself. The U page closes its short U first, so the closing walk
passes every absorbed run. The draw does not say which of the 16 merge write
ports it faulted, and each, faulted in turn, fails the capacity run at the
first record of ``merges`` (port 1)::

   BENCH FAIL: record word 0: got tuser 2 tlast 0 0x003ff00202003207, expected tuser 2 tlast 0 0x0002c002540023a6

Core mutant 96 rewrites every root of labels 112 to 127 (``gen_root[7]``) on
each merge. The second page of ``merges`` joins bars 253 and 254 while every
label is in use, so the faulted group holds live labels. The walk then closes
the merged component in place of bar 112::

   BENCH FAIL: record word 193: got tuser 3 tlast 1 0x004c0047f00003f4, expected tuser 3 tlast 1 0x001c0043800001c0

In review row R32, ``compare_open`` without ``read_delay[2]`` (``rtl/lane.v``)
loses word 15 of each lane's last candidate. In ``refinements`` the copy of the
32 x 32 block has the block as its only candidate, and the model makes it a
refinement with ``X`` 64 and a Hamming distance of 12. With the fault it
became an instance with ``X`` 0::

   BENCH FAIL: record word 17: got tuser 0 tlast 1 0x00000007fe001032, expected tuser 1 tlast 0 0x00040007fe001032

Core mutant 31 drops ``triple[0] & triple[1]`` from the carry of leaf 9 of lane
6's upper-row count, so a mismatch pair in columns 27 and 28 of an odd row
counts 0 instead of 2. The copy of the bar in ``refinements`` is an instance of
symbol 6, in bank 6, with ``X`` 4. With the fault it reads 2::

   BENCH FAIL: record word 136: got tuser 0 tlast 1 0x00002030fa01a08c, expected tuser 0 tlast 1 0x00004030fa01a08c

Core mutant 92 holds the second test of ``next_hit`` (``rtl/labeler.v``) true,
so ``early_load`` and ``early_same`` never fire and each run goes through
``S_JOIN``. The records stay the same, but the labeler slows. The limits run
now ends with two comb pages of 4 beats and 16 lines, with 16 and 8 one-pixel
teeth a beat under a full first line, driven by the testbench itself. It times
each page from its first beat to its last beat taken and allows at most 1.5
cycles for each extra tooth. The RTL takes 600 cycles for the 480 extra teeth,
and the faulted copy 928::

   BENCH FAIL: comb: 480 more teeth took 928 more cycles, over 1.5 a tooth (time 209158000, clk cycle 26774)

Each faulted copy passes its run without the new case or check, in the
simulator, and fails with it in the simulator and in Verilator.

Cannot be seen
--------------

Top mutant 94 holds the load condition of ``copy_data`` at 1. The register's
clock gate has the same enable, ``state == S_OR_CAPTURE``, so with ``scan_en``
low no other edge reaches it, and in scan shift the scan path replaces the
data. This is the masked stuck-at-1 fault that the specification names under
Scan.

Top mutant 107 drops ``!head_is_target`` from ``join_load``. The state machine
tests ``join_same`` first, so the fault only adds a label table read in
``S_JOIN``. Every use of the label read data comes two cycles after its own
read, so the extra read is overwritten before any use. A probe of the labeler,
bound in a scratch copy, counted 1,051 such reads in the workload run and 3,059
in the saturation run, and found none of the 75,187 uses without its own read.

Core mutant 13 holds ``read_last`` of bank 8's wrapper at 1, so the read data
register loads in every cycle. The macro's output changes only on a read, and
the register already loads it in the cycle after each read, so every extra load
takes the value that the register holds. A probe found no cycle in which any of
the 23 wrappers' read data differed from its macro with the gate closed
(162,065 closed cycles of bank 8 in the saturation run).

Core mutant 17 inverts bit 0 of the Hamming distance on every lane result.
``X`` equals the Hamming distance plus twice the number of adjacent mismatch
pairs, so two candidates with the same ``X`` have Hamming distances of the
same parity, and inverting bit 0 keeps their order. The records carry ``X`` and
the symbol number, which the fault does not touch. A probe saw no result out of
40,112 whose ``X`` and Hamming distance differed in parity.

Copies with any of these four faults passed all twelve runs. The other
survivors (core 4, 105 and 110; top 13, 93, 98 and 100) are release 1.1's, with
the reasons of ``runs/mutants-2.rst`` and ``runs/mutants-3.rst``.

Sign-off's draws with the new checks
------------------------------------

The bench, coverage and mutation checks of each level ran again on commit
``4f0a0c3`` (``signoff run signoff/LEVEL.toml --only
lock,design,bench,coverage,mutants -j 4``, each with its own ``--out``,
``build/signoff/LEVEL.mutants5``), side by side on 2026-12-25 from 19:19 UTC.
Both passed every check they ran:

======================== ====================== ======================
Draw                     ``signoff-c9/t7``      ``mutants-5``
======================== ====================== ======================
``cls_core``, all        26 of 30               27 of 30
``cls_core``, control    16 of 20               18 of 20
``jbig2_cls``, all       28 of 30               29 of 30
``jbig2_cls``, control   15 of 20               15 of 20
======================== ====================== ======================

Coverage stayed at 99.0% of lines and 96.3% of branches in the core, and
99.1% and 96.4% at the top. The survivors are those named above as invisible
or as release 1.1's: core 4, 13, 17, 105 and 110; top 13, 93, 94, 97 (98 in
``signoff-t7``), 99 (100) and 107. The bench runs took 70 s (core) and 77 s
(top) in all.

Run times
---------

Wall clock of one run at a time, before and after, in seconds:

============ ============ ============ ===============================
Run          Simulator    Verilator    clk cycles
============ ============ ============ ===============================
capacity     2.5 to 3.7   2.3 to 3.0   41,944 before, 61,222 after
rotation     0.7 to 1.0   0.5 to 0.5   8,038 before, 10,960 after
limits       0.9 to 1.0   1.6 to 1.2   23,094 before, 25,298 after
============ ============ ============ ===============================

The other runs are unchanged, and all twelve pass in Verilator and in the
simulator (``make sim``) with the figures as before (178 and 194 cycles a
component, 97 comparisons a cycle in 100).

What is left
------------

- The U page relies on labels being handed out lowest first, which the
  specification does not state.
- The refinements case covers the 32-row, single-candidate form of R32. No case
  has a 31-row component, or such a best candidate among several rounds.
- The labeler's run cost table gives one cycle for a run that joins the
  component of the run before, but the RTL takes 1.25 cycles a tooth on the
  combs, measured at the raster port. The cause was not looked into. The bound
  of 1.5 sits between the RTL and the fault.
- The leaf check covers one lane and one leaf; the other carry terms are
  covered as far as the other cases reach them.
- Mutants 94 and 107 of the top and 13 and 17 of the core still count as
  survivors in sign-off's draws, as do the older survivors.
- The faulted copies are not kept as inputs that must fail, as
  ``make sim-clock-broken`` keeps the clock probe's.
