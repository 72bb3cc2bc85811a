throughput-3: pages of glyphs whose strokes rise from a bar
===========================================================

The cases of throughput-2 hang every stroke from a stem or from a bar that
crosses it, so each glyph is one component in progress at every line. Many
CJK glyphs have upper strokes that rise from a bar and join the rest only on
the bar's line. Commit ``5290265`` adds the case ``rising8``
(``model/gen_cases.py``, ``rising_rows``): a warm-up of pages of one row at
``HEIGHT`` 34 and ``THRESHOLD`` 0 until 512 new symbols are written, from a
pool of 900 such glyphs, then one page of eight rows of 55 to 57 of them at
the reset thresholds, ``HEIGHT`` 256, with the generic regions that the rows
send. The rotation run plays it after ``rows48`` and fails above 200 cycles a
component. Figures are the simulator's, with a bench outside the repository
that plays the same builder at seeds 1 to 16 and prints the cycle of each
record's first word.

Cause
-----

A row of 54 or more such glyphs holds all 64 slots with open components at
its widest lines (the model counts 73 to 83 components in progress on these
pages, and each row sends 0 to 16 glyphs as generic regions). The labeler
then waits until the row before has left every slot, and the lanes keep only
what the loader has parked and the two halves. With 14 places of 16 bitmap
words that was about 16 components, about 2,900 cycles, against the 3,000 to
3,500 cycles that the next row needs from its widest line to its first round.
At ``01c5685`` the gap between two records at a change of row was 59 to 2,631
cycles, 1,021 on average, against about 155 within a row, and ``rising8``
took 77,402 cycles for 378 components (204.8).

Fix
---

Commit ``340a960`` turns the places into a ring over words 128 to 255 of the
feature SRAMs (``doc/spec.rst``, Loader and broadcast buffer). A parked
component takes one word for its header and feature entry and one word for
each four rows of its height, so a glyph of 13 to 21 lines takes 5 to 7 words
and the ring holds 18 to 25 of them. Only the pairs of bitmap words that hold
rows of the box are written and read, and the pairs below are written into the
half as zeros, so a park costs the pruner 17 feature SRAM cycles for a glyph of
17 lines instead of 26.

.. list-table::
   :header-rows: 1

   * - Step
     - rising8
     - seeds 1 to 16
     - dense
     - rows56
     - rows48
     - page8
     - workload
   * - ``01c5685``
     - 204.8
     - 190.6 to 204.8
     - 190
     - 184
     - 174
     - 183
     - 180
   * - ring of 126 words, zeros written into the half in every word (first try)
     - --
     - 173 to 190 (draft builder)
     - 190
     - 184
     - 173
     - 183
     - 178
   * - park also while the labeler waits for a slot or queue room
     - --
     - no gain (draft builder, four seeds)
     - --
     - --
     - --
     - --
     - --
   * - ring of 128 words, zero pairs through the read pipeline (``340a960``)
     - 186.7
     - 173.1 to 189.8
     - 190
     - 184
     - 173
     - 183
     - 178
   * - lanes alone (model)
     - 171.9
     - --
     - 186.8
     - 180.6
     - 170.2
     - 180.3
     - --

The first try cleared the pairs below the box in every word of the half in the
cycle of the last pair, which gave each of the 2,048 buffer flops a clear
term and grew the synthesized area by 12,000 um2; sending the zero pairs
through the read pipeline costs a 128-bit AND instead. A ring of 128 words
wraps without a compare. Parking also while the labeler waits for a slot or
for queue room, beside the rule that parks only once the next mask has waited
16 cycles, gave 187, 175, 187 and 184 on seeds 7, 9, 13 and 16 against 186,
175, 188 and 184 with the first try, so the rule stays as it was. These two
rows ran on a draft of the builder whose warm-up ran at the reset thresholds. Synthesis gives 111,171 cells,
16,635 registers and 4,831,334 um2, against 110,968, 16,615 and 4,828,089 um2
at ``01c5685``.

After the fix the gap between two records at a change of row is 1 to 806
cycles, 193 on average, against 153 on average and 444 at most within a row.
7 of the 112 changes of row still take longer than any gap within a row, by up
to 362 cycles; they were not traced. What is left above the lanes' figure on
``rising8`` is about 15 cycles a component: 126 of its 378 components have a
busiest bank of 8 or fewer and their pruning outlasts their rounds, and its 43
new symbols stall the lanes for 17 cycles each. The model's cycle table with a
floor of 145 cycles a component and the new symbols' writes gives 185.3.

A reading of the change against the plan, with probes bound into the loader
in the simulator outside the repository (every ring read hits a word written
since power-up and returns what was written, the pointers stay consistent, no
unknown value leaves the table), found no fault in the RTL. It ran the
rotation, capacity, bypass and resets runs and a case of its own with bars of
29 to 32 lines, dashes of 1 to 4 lines and parked generic regions, and saw the
probe fail on a loader whose bitmap writes stop one pair short. It could not
settle a ``rst_n`` during a park with records compared afterwards (the resets
run parks nothing) or the gate-level netlist's view of the header size while
the queue is empty.
