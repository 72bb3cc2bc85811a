JBIG2 symbol classifier specification
=====================================

The classifier is the text-region symbol classifier of the document-archiving
scanner SoC. It takes a bitonal 300 dpi raster from the binarizer, cuts it into
8-connected components, and matches each component of up to 32 x 32 pixels
against a dictionary of 512 symbols. It sends instance records, refinement
records, new-symbol bitmaps and generic-region records to the text-region coder.

The block is built in IHP SG13G2 at 128 MHz. It has two levels:

============= =========== ================================================= ==============
Level         Instance    Contents                                          Logic supply
============= =========== ================================================= ==============
``jbig2_cls`` (top)       AXI4-Lite slave and registers, power sequencer,   VDD
                          isolation clamps, core clock gate, reset
                          synchronizers
``cls_core``  ``u_core``  labeler, loader, pruner, lanes, decision unit,    VDD_CLS
                          output packer, all 23 SRAMs
============= =========== ================================================= ==============

VDD_CLS is switched off by a board load switch between archive jobs. Every
top-level cell is always-on. Every output of ``cls_core`` reaches a port or an
always-on flop only through an AND clamp at the top, and every input of
``cls_core`` is ANDed at the top with the inverse of the clamp enable, so that
no always-on signal drives a high level into the switched domain while it is
off.

The ports and registers are specified in ``doc/interface.rst``. This document
gives the function, the pipeline of each unit and the rules that verification
needs. The reference model (``model/``) implements the function at record
level and is the judge of every record.

Sizing parameter
----------------

``NUM_LANES`` of ``cls_core`` is 16 (the plan) or 8. At 8, lane ``l`` serves
banks ``l`` and ``l + 8``. The records do not depend on ``NUM_LANES``. The
throughput target needs 16 lanes.

Raster input
------------

A beat of ``s_axis_`` carries 32 pixels of one line, pixel ``x = 32 b + i`` in
bit ``i`` of beat ``b`` of the line, with 1 for black. ``tlast`` marks the last
beat of a line and ``tuser`` the first beat of a page. The register ``WIDTH``
gives the beats of a line (1 to 128, up to 4,096 pixels) and ``HEIGHT`` the
lines of a page (1 to 8,191). Both are sampled when a page starts.

=========================================== ==================================================
Condition                                   Behaviour
=========================================== ==================================================
no page open, beat with ``tuser`` = 1       a page opens at line 0 and the beat is its first
no page open, beat with ``tuser`` = 0       the beat is dropped and flag ``DROP`` is set
page open, beat with ``tuser`` = 1          ``tuser`` is ignored and flag ``FRAME`` is set
beat index ``WIDTH`` or more in a line      the beat is dropped and flag ``FRAME`` is set
``tlast`` before beat ``WIDTH - 1``         the rest of the line is white and ``FRAME`` is set
line ``HEIGHT - 1`` ends                    the page closes: every open component closes
=========================================== ==================================================

A line ends only at ``tlast``. A line longer than ``WIDTH`` beats therefore
continues to drop beats until its ``tlast``, and a dropped beat with ``tlast``
still ends the line.

While the raster stop request from the sequencer is set and no page is open,
the labeler accepts no beat (``s_axis_tready`` low). A page that has started is
always finished first, so power-down waits for the end of the page.

Components
----------

A component is a maximal set of black pixels of one page that are connected
through their 8 neighbours. Its bounding box has left and right edges ``L`` and
``R`` and top and bottom lines ``T`` and ``B``, so its width is ``w = R - L + 1``
and its height ``h = B - T + 1``.

A component *closes* once the line after its bottom line has been processed, or
when the page closes. Components that close after the same line are queued in
increasing order of the leftmost pixel of their bottom line. Every record
follows this queue order.

A component is classified as a *symbol* when it fits 32 x 32 and held a slot
throughout. Otherwise it is sent as a *generic region*. Its cause is 0 when the
box is wider or taller than 32, and 1 otherwise (no slot was free when it
started, or it merged with such a component).

Runs and labels
~~~~~~~~~~~~~~~

The labeler works on runs, which are maximal horizontal sequences of black
pixels in one line. A line holds at most 512 runs. Runs beyond the 512th of a
line are dropped as white and flag ``OVERFLOW`` is set.

A run of line ``y`` joins a run ``[a, b]`` of line ``y - 1`` when the two
overlap or touch diagonally: run ``[c, d]`` joins ``[a, b]`` if
``a <= d + 1`` and ``b + 1 >= c``.

The runs of a line are processed in increasing order of their start. For each
run:

1. If it joins no run of the previous line, it starts a new component. The new
   component takes the lowest free slot. If no slot is free, the labeler waits
   until one is, unless all 64 slots are held by open components. In that case
   the new component gets no slot and will be a generic region with cause 1. A
   slot held by a closed component, or being cleared, is freed without more
   input, so waiting for it cannot deadlock.
2. If it joins runs of the previous line that belong to several components,
   these merge, one at a time from left to right in the order of their
   leftmost joined run, into the component of the leftmost joined run.
   A merged component keeps its slot only if both parts hold one and the merged
   box fits 32 x 32. The slot of the absorbed part is ORed into the kept one and
   freed. Otherwise both slots are freed.
3. The run is added to its component. When the box grows beyond 32 x 32, the
   slot is freed. While the component holds a slot, the run's pixels are set in
   it.

A freed slot is cleared before it is reused, by a clear engine of the labeler
that runs beside its state machine and takes the slot port whenever neither
the loader nor the labeler's own writes need it. Slot rules use the state at
the moment of each step, so the order above decides every spill. The reference
model follows the same order.

Each component in progress takes one of 256 labels. A label is in use from the
component's first run until it closes. A label absorbed by a merge stays in use
until the end of the line after the merge, because runs of the previous line
still name it. The close of a page frees every label. A new component that
finds no free label is dropped as white and flag ``OVERFLOW`` is set. Its run
is not stored for the next line but still counts towards the 512 runs of its
line.

Capacity
~~~~~~~~

From the memories, the densest raster that is classified in full has lines of
up to 4,096 pixels and 512 runs, at most 64 components in progress at once that
fit 32 x 32, and at most 256 labels in use. A component that starts while all
64 slots are held by open components is sent as a generic region. A 1,024-pixel
line of CJK text whose strokes hang from a stem or from a bar across it holds
about one component in progress for each glyph, up to about 62, which is
within the 64 slots. Many CJK glyphs have upper strokes that rise from a bar
and join the rest only on the bar's line, so each of them holds several parts
in progress at its upper lines. On pages of rows of 54 to 59 such glyphs, the
widest line holds 73 to 83 components in progress, and each row sends 0 to 16
of its glyphs as generic regions, a row of 56 glyphs 4 to 13, 8 on average
(the 16 pages of ``rising8``'s builder, seeds 1 to 16). While a closed
component holds a slot and none is free, the labeler holds ``s_axis_tready``
low instead of spilling, because closed components free their slots without
more input. The same holds while the component queue is full. The records
therefore depend on the raster alone, never on the pacing of either stream.

A row of dense text closes about 56 components after one line, more than the
16 entries of the component queue and the 18 to 25 glyphs that the
loader's park ring holds, so the closing walk waits for the loader. This costs
no throughput, because the lanes have the components of the queue, the ring
and the halves to work on meanwhile (see Throughput).

Slot scheme
~~~~~~~~~~~

There are 64 slots of 32 rows of 32 bits, in two SRAMs of 512 x 64 (slots 0 to
31 in the first, 32 to 63 in the second). Slot ``s`` occupies words
``16 (s mod 32)`` to ``16 (s mod 32) + 15``, and word ``k`` holds row ``2k`` in
bits 31:0 and row ``2k + 1`` in bits 63:32. Pixel ``(x, y)`` of a component is
set in bit ``x mod 32`` of row ``y mod 32``. Any component that fits 32 x 32
therefore fits its slot without knowing its final edges.

Every slot is cleared during memory initialisation, and a slot is cleared with
16 writes when it is freed, so no stale or unknown bit reaches a lane or a
record.

Normalised bitmap
~~~~~~~~~~~~~~~~~

When a symbol component is read from its slot, its rows and columns are rotated
so that the box starts at row 0 and column 0. Row ``i`` of the normalised bitmap
``N`` is slot row ``(T + i) mod 32`` rotated right by ``L mod 32``, so that bit
``j`` is pixel ``(L + j, T + i)``. Outside ``w x h`` the bitmap is zero. A
normalised bitmap is sent as 16 words, word ``k`` holding row ``2k`` in bits
31:0 and row ``2k + 1`` in bits 63:32. Dictionary symbols are stored the same
way.

Features
~~~~~~~~

From ``N``, with ``n`` black pixels, ``sx`` the sum of their column indices and
``sy`` the sum of their row indices, a symbol component has the feature entry

====== ======= ========================================
Bits   Field   Value
====== ======= ========================================
4:0    W       ``w - 1``
9:5    H       ``h - 1``
19:10  N       ``n - 1``
25:20  CX      ``floor(2 sx / n)``, 0 to 62
31:26  CY      ``floor(2 sy / n)``, 0 to 62
====== ======= ========================================

Dictionary
----------

The dictionary holds up to 512 symbols. Symbol ``s`` lies in bank ``s mod 16``
at entry ``s div 16``, in words ``16 (s div 16)`` to ``16 (s div 16) + 15`` of
that bank's SRAM. Its feature entry is at feature SRAM ``s[1]``, word
``s[8:2]``, bits ``32 s[0] + 31`` to ``32 s[0]``, so each feature SRAM read
returns the entries of four consecutive symbols across the two SRAMs. A valid
bit for each symbol is kept in flip-flops and cleared by the core reset.

New symbols take the numbers 0, 1, 2 and so on, so consecutive new symbols go to
banks round-robin. After symbol 511 the numbering wraps, and each new symbol
replaces the oldest one (the same number). The feature entries use words 0 to
127 of the feature SRAMs, and the loader's park ring words 128 to 255.

Classification
--------------

Candidates
~~~~~~~~~~

Symbol ``s`` is a candidate of component ``c`` when it is valid and

- ``|W_s - W_c| <= TOL_SIZE`` and ``|H_s - H_c| <= TOL_SIZE``,
- ``|N_s - N_c| <= TOL_COUNT``,
- ``|CX_s - CX_c| <= TOL_CENTROID`` and ``|CY_s - CY_c| <= TOL_CENTROID``,

with the tolerances of register ``TOLERANCE`` as sampled when the pruner takes ``c``. Each component is compared with the dictionary as it stands after the
decision of the component before it. In particular, a new symbol made from
component ``n`` is a candidate of ``n + 1`` exactly when it passes this test,
and an entry that it replaced counts only as the new symbol.

Scores
~~~~~~

For candidate ``s``, the mismatch map is ``M = N_c XOR N_s`` over the 32 x 32
frame. The Hamming distance is the number of ones in ``M``. The weighted XOR
``X`` gives each mismatch a weight equal to the number of mismatches in the 3 x 3
window centred on it (itself included), with nothing outside the frame:

``X = sum over p with M(p) = 1 of sum over q in the 3 x 3 window of p of M(q)``

``X`` lies between the Hamming distance and 9 times it, so at most 9,216.

Best match
~~~~~~~~~~

Candidates are ordered by ``X``, then by Hamming distance, then by symbol
number, each ascending. The best candidate is the first in this order. The
order is total, so the result does not depend on how candidates are grouped
into rounds, which lane compares them, or when a new symbol joined a mask.

Decision
~~~~~~~~

With the thresholds of register ``THRESHOLD`` as sampled when the pruner takes the
component:

============================================ =================================
Condition                                    Outcome
============================================ =================================
a best candidate with ``X <= MATCH``         instance record (kind 0)
otherwise a best candidate, ``X <= REFINE``  refinement record (kind 1)
otherwise, or no candidate                   new symbol (kind 2)
============================================ =================================

A new symbol takes the next number, its bitmap and feature entry are written,
its valid bit is set, and a new-symbol record is sent. The record says whether
the symbol replaced an older one.

Records
-------

Records leave on ``m_axis_`` in the queue order of their components, as 64-bit
words. ``tuser`` carries the record kind on every word of a record and ``tlast``
marks its last word.

Instance, kind 0, one word:

====== ==========================================
Bits   Field
====== ==========================================
11:0   ``L``
24:12  ``T``
29:25  ``w - 1``
34:30  ``h - 1``
43:35  symbol number
57:44  weighted XOR ``X`` of the match
63:58  0
====== ==========================================

Refinement, kind 1, 17 words: a header in the instance format naming the
reference symbol and its ``X``, then the 16 words of the component's normalised
bitmap.

New symbol, kind 2, 17 words: a header, then the 16 words of the bitmap.

====== ==========================================
Bits   Field
====== ==========================================
11:0   ``L``
24:12  ``T``
29:25  ``w - 1``
34:30  ``h - 1``
43:35  new symbol number
53:44  ``n - 1``
54     1 if an older symbol was replaced
63:55  0
====== ==========================================

Generic region, kind 3, one word:

====== ==========================================
Bits   Field
====== ==========================================
11:0   ``L``
24:12  ``T``
36:25  ``R``
49:37  ``B``
50     cause: 0 too large, 1 no slot
61:51  black pixels, saturating at 2,047
63:62  0
====== ==========================================

Units of cls_core
-----------------

Data flows west to east and back. The labeler and the loader on the west side
cut the raster into components, the pruner screens the dictionary, the lanes in
the east compare, and the decision unit and the output packer on the west side
finish.

========== ============================================================ ==================================
Unit       Job                                                          Memories
========== ============================================================ ==================================
labeler    runs, 8-connectivity, labels, boxes, slot writes, closing,   line runs 2 x 512x32, label table
           reads each closed symbol out of its slot, normalised         256x64, component slots 2 x 512x64
loader     parks components, fills the broadcast buffer, computes       words 128 to 255 of the feature
           the feature entry                                            table
pruner     screens the 512 feature entries, four a cycle                feature table 2 x 256x64
lanes      ``NUM_LANES`` lanes compare, two rows a cycle, and the       dictionary 16 x 512x64
           cross-lane minimum
decision   thresholds, new symbols, bypass to the next mask, counters
packer     record words onto ``m_axis_``
========== ============================================================ ==================================

Every SRAM output is registered in a flip-flop beside the macro's pin edge with
no logic in front of it, because the 512 x 64 macro's clock-to-output at the
slow corner is 6.4 to 6.7 ns of the 7.8 ns period. A read issued in cycle ``t``
is therefore usable in cycle ``t + 2``.

Labeler
~~~~~~~

The run extractor takes one beat a cycle when it has room and emits at most one
run a cycle. A run can span beats. The runs of the current line are written with
their labels into one line-run SRAM while the runs of the previous line are read
from the other. The two swap at the end of every line.

Label roots are kept in flip-flops, so that every label names its root
directly after each merge and a lookup takes no SRAM access. The label table
holds each root's box, black count (11 bits, saturating), slot and flags. The
entry of the component being extended is held in flip-flops. It is read once
when a run moves to that component and written back in the cycle after the next
read is issued, so a run of the same component as the run before needs no
access.

While one run is added, the labeler looks at the next run and at the first two
previous-line runs that it has not passed. The cost of a run in cycles is:

============================================================== ======
Run                                                            Cycles
============================================================== ======
joins the component of the run before, and no other            1
joins another component                                        2
each further previous-line run that it joins                   1
a previous-line run that no run continues, unless it lies      1
directly before the first run that the next run joins and
that run belongs to another component
starts a new component                                         3
============================================================== ======

A merge takes 3 cycles and, when the merged component keeps its slot, a copy of
the absorbed part's slot words from its top row to the current line. A word
takes 3 cycles, and every word after the first takes 2 when the two slots are
in different slot SRAMs. The walk after a line (below) stops once every
component that the line did not continue has closed, so inside a row of text,
where every glyph continues, it takes a few cycles. A dense line of 1,024
pixels, about 77 runs of about 52 components, takes about 170 cycles.

Run pixels go to their slot SRAM through a write queue of four entries for each
slot SRAM, so an add waits only while the queue of its SRAM is full. A close, a
copy and the start of a slot clear wait until both queues are empty, so that
every pixel of a component is in its slot before the slot is read or cleared.
A run that outgrows 32 x 32 still writes its pixels, and the slot is cleared
after them.

After the last run of a line, the labeler walks the previous line's runs in
order and closes every root that no run of the current line continued. Each
closed component enters the component queue, 16 entries deep, as a header: the
box, the black count, the cause, whether it is a generic region, and for a
symbol its slot. A symbol's entry holds the slot, the width minus 1 and the
height minus 1 in place of the right and bottom edges, and the queue restores
the edges as the header leaves it. A closed symbol keeps its slot until the
loader has read it. The labeler waits while the queue is full.

At the end of a page, the walk after line ``HEIGHT - 1`` first closes the
components that this line did not continue, as after any line. Then every
component still open closes, in order of the leftmost pixel of its bottom line,
which is the last line. The page then closes and flag ``PAGE`` is set.

Loader and broadcast buffer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The broadcast buffer has two halves of 16 words. One half holds the component
being compared, the other the next one. The loader takes the components from
the component queue in order and either parks or holds each one. A header
stays at the head of the queue until its component is parked, a held symbol
has been filled into a half and its slot cleared, or a held generic region has
entered the stage. ``COMPONENTS`` counts a component as its header leaves.

Parked components are kept in the park ring, words 128 to 255 of the feature
SRAMs, in queue order. A component of height ``h`` takes ``1 + ceil(h / 4)``
consecutive ring words: the first holds its header and feature entry across
both SRAMs, and each further word holds four rows of the normalised bitmap, the
even bitmap word in the first feature SRAM and the odd one in the second. A
generic region takes the first word alone. The ring wraps from word 255 to word
128, and a component is parked only when all of its words are free. A glyph of
13 to 21 lines takes 5 to 7 words, so the ring holds 18 to 25 of them, and 14
components of 29 lines or more.

A parked component leaves its slot at once. The loader reads the slot, one word
a cycle through the slot port, rotates the words into the normalised bitmap and
writes the words that hold rows of the box into the ring, one word a cycle. In
the same pass it counts the black pixels and their column and row sums and
divides for ``CX`` and ``CY`` (six quotient bits each). It then clears the slot
with 16 writes, frees it, and writes the header and the feature entry into the
component's first ring word. A ring word is read only after the loader has
written it, so the unknown contents of these words after power-up never reach
the logic. The ring is read back in order: the header and feature entry go to
the pruner, and once the pruner has taken them and a half is free, the bitmap
goes into the half, two words a cycle, and the words below the box are written
into the half as zeros without a read. A parked component thus costs the pruner
``3 ceil(h / 4) + 2`` cycles of the feature SRAMs (the bitmap writes, the
entry's write and read, and the bitmap reads), 17 for a glyph of 17 lines and
at most 26, and a parked generic region costs 2.

A held component keeps its slot until a half is free, as when the ring is
empty. The loader reads the slot once for the features, hands them to the
pruner, and after the pruner has taken them and a half is free, reads the slot
again into the half and then clears and frees it.

The loader parks a component only while the pruner is ahead, that is, while
the next mask has waited at least 16 cycles for the lanes and the ring has
room for it. While the lanes wait for the pruner it holds the next component,
once the ring is empty, so that the feature SRAMs stay with the pruner. A dense
row therefore leaves its slots for the ring while the lanes work on the row
before, and the next row can open its components (see Throughput).

The loader's slot reads take priority over the labeler. A clear write waits in
every cycle in which the labeler has a pixel write or a copy word for the same
slot SRAM, so a clear can take more than 16 cycles. The loader's feature SRAM
accesses are claimed a cycle ahead, and the pruner's reads and its feature
writes give way to them. Bitmap writes follow the slot reads at a fixed distance
and never wait. The loader's other accesses wait while the pruner writes a
feature entry. A generic region is parked or held in the same way, takes a
half as well, needs no pruning and no rounds, and is passed to the packer in
its turn.

Pruner
~~~~~~

The pruner reads the two feature SRAMs at the same word, four entries a cycle,
over 128 cycles in which the loader does not claim the SRAMs, and builds a 32-bit candidate mask for each bank: bit ``e`` of
bank ``b``'s mask is symbol ``16 e + b``. It keeps two mask buffers, so it can
screen the next component while a finished mask waits for the lanes. A
new-symbol write recomputes the symbol's bit in both buffers.

Lanes
~~~~~

In each round, every lane takes the lowest candidate of its bank's mask (at 8
lanes, of its first bank and then of its second), reads that symbol two rows a
cycle from its own bank, and compares it with the two rows that the broadcast
sends in the same cycle. A round takes 16 cycles and compares one candidate in
every lane that has one. Rounds follow each other without a gap until every
mask is empty.

For each pair of rows, a lane forms the mismatch rows, and once the next row is
known it weights each mismatch by the 3 x 3 window and adds the row's weighted
sum and popcount to its accumulators. After the last row it closes the
candidate with ``X``, the Hamming distance and the symbol number. The cross-lane
minimum runs west along each lane channel, by the order of the best match,
then merges the two channels.

Decision
~~~~~~~~

The decision unit keeps the best result over the rounds of a component. After
the last round it applies the thresholds and sends the record's header and
bitmap to the packer. For a new symbol it writes the 16 bitmap words into the
bank of the new number through that lane's port, writes the feature entry with
a bit-masked write, sets the valid bit, and recomputes the new symbol's bit in
the next component's mask if that mask has been built or is being built. The
pruner pauses and drains its reads for this write, so the bit is the same
whether the pruner read the entry before or after it.

The lanes start the next component's first round only after the decision has
been made and any new symbol has been written. Every component is therefore
compared with the dictionary as it stands after the previous decision, a
replaced entry is never compared half old and half new, and a component with an
empty mask cannot be decided before the previous new symbol reaches its mask.

Decision loop
~~~~~~~~~~~~~

From the cycle in which the farthest lane starts its last row read to the cycle
in which the packer holds the decision record's first word takes at most 12
cycles. An assertion in the decision unit checks this bound.

============================================== ==========
Step                                           Cycles
============================================== ==========
SRAM read and output register                  2
mismatch rows, window weights and popcounts    2
accumulate and close the candidate             1
reduction along the lane channel to the west   3
merge of the two channels                      1
threshold and record header                    1
packer input register                          1
spare                                          1
total                                          12
============================================== ==========

Throughput
~~~~~~~~~~

The dense-page workload is text in rows of up to about 56 glyphs of 13 to 21
lines on a 1,024-pixel line, with 20 to 30 runs a glyph, two rows in 64 lines
and about 100 candidates a component.

============================================================= ===============
Item                                                          Cycles
============================================================= ===============
one candidate in one lane (32 rows, 2 a cycle)                16
one round of 16 lanes, one candidate each                     16
pruning one component, overlapped with comparing the previous 128
dense page: 100 of 512 symbols, busiest bank 10.4 on average  167
decision after the last round, before the next round starts   11
new symbol: 16-word bank write, lanes stalled                 17
budget per component on the dense page                        200
============================================================= ===============

Within a row of dense text the lanes do not wait for the loader. At a change
of row, the 64 slots must hold the open components of the next row beside the
closed components of the row before that the lanes have not yet reached. A row
of glyphs whose strokes rise from a bar holds all 64 slots at its widest lines,
so the row before must by then have left every slot. The loader parks the
closed components while the lanes work on them (see Loader and broadcast
buffer), so that at the next row's widest line the lanes still have the
components in the park ring, 18 to 25 glyphs of 13 to 21 lines, and 2 in the
halves, about 3,600 to 4,900 cycles of work at 180 a component. The next row
needs about 3,000 to 3,500 of them: about 13 dense lines from its widest to its
last, with the merges of its widest lines, then the closing walk, the loader's
pass of about 35 cycles and 128 cycles of pruning before its first round. The
lanes therefore seldom run dry at a change of row. Over the 16 pages of
``rising8``'s builder, the gap between two records at one of the seven changes
of row is 1 to 806 cycles, 193 on average, against 153 on average and 444 at
most within a row, and 7 of the 112 changes of row take longer than any gap
within a row, by up to 362 cycles.

The table gives the cycles per component. Lanes alone is the cycle table's
figure with each component's own busiest bank, from the reference model.

============================================== =========== ========
Raster (case in ``tests/cases``)               Lanes alone Measured
============================================== =========== ========
strip, two rows of 52 (``dense``)              186.8       190
strip, two rows of 55 (``rows56``)             180.6       184
strip, two rows of 48 (``rows48``)             170.2       173
page, eight rows of 54 to 58 (``page8``)       180.3       183
page, eight rows of 55 to 57 glyphs whose      171.9       187
strokes rise from a bar (``rising8``)
workload strip (``workload``)                              178
============================================== =========== ========

What is left above the lanes' figure is 288 to 330 cycles over a strip and
about 150 at each of ``page8``'s seven changes of row. On ``rising8`` it is
about 15 cycles a component, for two reasons that the lanes' figure leaves out.
126 of its 378 components have a busiest bank of 8 or fewer, and their pruning
(128 cycles and the parks beside it) outlasts their rounds, and its 43 new
symbols stall the lanes for 17 cycles each. With a floor of 145 cycles a
component (128 of pruning and 17 of a park) and the new symbols' writes, the
cycle table gives 185.3. Over the 16 pages of its builder the figure is 173.1
to 189.8.

Parking costs the pruner ``3 ceil(h / 4) + 2`` cycles of the feature SRAMs for
each parked component, and a feature write of a new symbol waits behind a
park's bitmap writes, so a new symbol can stall the lanes for up to about 29
cycles instead of 17. On the workload strip, whose pruner is often the slower
side, the park ring costs nothing that the figure shows (178, as before the
loader parked). The strips and ``page8`` have no new symbols on the measured page,
and every case of the table runs at the reset values of ``TOLERANCE`` and
``THRESHOLD``. A row wider than about 57 glyphs whose strokes hang from a stem
can hold more than 64 components in progress at one line, and its extra
components are then sent as generic regions (see Capacity).

The register ``PERF_CYCLES`` holds the number of core clock cycles from the
first lane start after the counters were cleared to the most recent decision.
The testbench divides it by the sum of ``MATCHES``, ``REFINEMENTS`` and
``NEW_SYMBOLS`` over each dense strip or page and prints the result as
``FIGURE component_cycles N``: the workload strip, whose glyphs have 12 to 15
runs, and the cases of the table, whose glyphs have 20 to 30. The limit of 200
holds for each, and the testbench fails a case of the table that exceeds it.

Output packer
~~~~~~~~~~~~~

The packer holds a short FIFO of record words in front of ``m_axis_``. The
decision unit stalls while the FIFO is full, so back-pressure on ``m_axis_``
slows the block but never changes a record.

Memory map
----------

============================ ======= ============================================ ===============================
SRAM                         Count   Word                                         Instance
============================ ======= ============================================ ===============================
dictionary bank 512 x 64     16      entry ``e`` of bank ``b``, rows 2k and 2k+1  ``u_lanes.gen_bank[b].u_sram``
feature table 256 x 64       2       entries ``4a + 2f`` and ``4a + 2f + 1``,     ``u_pruner.gen_feature[f].u_sram``
                                     parked components, see the loader
component slots 512 x 64     2       slot words, see the slot scheme              ``u_labeler.gen_slot[i].u_sram``
line runs 512 x 32           2       run: start 11:0, end 23:12, label 31:24      ``u_labeler.gen_runs[i].u_sram``
label table 256 x 64         1       box, count, slot and flags of a root         ``u_labeler.u_labels``
============================ ======= ============================================ ===============================

All SRAM contents are unknown after VDD_CLS returns. The core rebuilds valid
state during initialisation: it clears every slot word (512 cycles, both slot
SRAMs at once) and the symbol valid bits, and starts new symbols at number 0.
The line runs are read only up to the count written in the same page, and each
label entry is written when its label is taken. Initialisation-done rises when
the slots are clear.

Clocks
------

============ ============ ================== ============== ===========================
Clock        Port         Period (func)      Period (shift) Used by
============ ============ ================== ============== ===========================
``clk``      ``clk``      7.8125 ns          40 ns          ``cls_core``, clock gate
``axil_clk`` ``axil_clk`` 15.625 ns          40 ns          AXI4-Lite, registers,
                                                            sequencer
============ ============ ================== ============== ===========================

``axil_clk`` is divided by two from ``clk`` outside the block, and its rising
edges coincide with every second rising edge of ``clk``. The two are timed as
one synchronous system: a path between them has one ``clk`` period, and no
synchronizer sits between them. ``cls_core`` runs on ``clk`` through the
always-on clock gate, which the sequencer opens and closes.

Resets
------

Both reset ports are synchronized to their clocks for assertion as well as
release, by two flip-flops that take the port as data. A reset therefore acts
at a clock edge, and no flop of a running domain changes between edges. Both
clocks must run while a reset is held.

============== ========================================== ==========================================
Reset          Alone, it does                             Minimum length
============== ========================================== ==========================================
``rst_n``      clears ``cls_core``: every stream          4 ``clk`` cycles (2 ``axil_clk`` cycles)
               transfer stops at a clock edge, a record
               in progress is cut off, the dictionary is
               emptied and the slots are cleared again;
               the registers and the power state stay
``axil_rst_n`` clears the registers and the sequencer,     4 ``axil_clk`` cycles (8 ``clk`` cycles)
               which resets into the last power-down
               step: clamps set, core clock stopped, core
               reset held, ``pwr_req`` low; it reaches
               OFF once ``pwr_ack`` is low, or in
               the next cycle in test mode
============== ========================================== ==========================================

The core's reset is ``rst_n`` after its synchronizer, ANDed with the
sequencer's core reset, and passes one more synchronizer on the gated core
clock inside ``cls_core`` for its release. While a domain is in reset, no port
of that domain accepts or offers a transfer. The first access after a reset
ends is accepted normally: an AXI4-Lite request in the first ``axil_clk`` cycle
after ``axil_rst_n`` is synchronized high is served.

Power sequence
--------------

The sequencer runs on ``axil_clk``. The register ``CONTROL.POWER`` states the
wanted power, and the sequencer moves towards it one step at a time.

======= ============================================== ====================================================
Step    Power-up (from OFF)                            Power-down (from ON)
======= ============================================== ====================================================
1       raise ``pwr_req`` and wait for ``pwr_ack``     ask the core to stop at the end of the page, and
                                                       wait until it has stopped
2       open the core clock with core reset held for   close the raster input at the top
        4 ``axil_clk`` cycles
3       clear the clamp enable while core reset is     wait until ``cls_core`` is idle and every record
        still held                                     has left
4       release core reset and wait for                set the clamp enable, stop the core clock and
        initialisation-done                            assert core reset
5       open the raster input and report ON            lower ``pwr_req``, wait for ``pwr_ack`` low, and
                                                       report OFF
======= ============================================== ====================================================

An interrupt cause is set when ON or OFF is reached. A power-down waits for the
current page to end. A page that never ends leaves the sequencer in step 1 of
power-down, where ``STATUS`` shows it.

In test mode ``pwr_req`` is forced high and the chip keeps VDD_CLS on, so
``pwr_ack`` does not fall. The sequencer then takes step 5 of power-down, and
its reset step, without waiting for ``pwr_ack`` low, and a power-up waits for
``pwr_ack`` high as usual.

Power and clock gating
----------------------

Release 1.2 takes 196.3 mW on the workload run (typical corner, sign-off's
activity), of which the core takes 195.6 mW. ``runs/power-1.rst`` breaks it
down: flops 82.6 mW, the clock tree 30.9 mW, the SRAMs 75.3 mW and the rest of
the logic 6.8 mW. A scan flop of the kit draws 4.1 to 5.5 uW of internal power
at its clock pin in every cycle, whatever its data does, and every register of
the core took the clock in every cycle and held its value through a
multiplexer. Release 1.3 gates the clock of each register group while the group
cannot change or its value is not used, and keeps the function, the ports, the
register map and the cycle at which anything is seen at a port.

Gates
~~~~~

Every gate is an instance of the ``clock_gate`` wrapper, a latch-based
integrated gate (``sg13g2_slgcp_1``) whose test enable is the core's
``scan_en``. It passes the rising edges of ``clk`` in the cycles in which its
enable was high before the edge. A gate takes one of two forms:

- Hold gates. The registers keep their own write conditions, and the gate's
  enable is true in every cycle in which any register of the group may take a
  new value, synchronous clears included. An enable held at 1 therefore
  changes the power alone.
- Use gates, for registers that load in every cycle (the lanes' comparison
  datapath, the row broadcast, the result tree and the SRAM read data). The
  enable is true in every cycle whose load is read later. Outside it the
  registers keep an older value, which no port and no register of the map
  sees. An enable held at 1 again changes the power alone.

Asynchronous resets act without the clock, so a gate never delays a reset. The
enables are decodes of the current state, registers or single gates of
registered signals, never the next-state logic, because a gate latches its
enable before its own clock edge, which comes about 1.1 to 1.4 ns ahead of its
flops' edge in the built tree. No enable takes a port of the core: a gate's
clock pin on a port path would stand that far ahead of the mean clock arrival,
from which the port budgets count. The extractor's beat registers, written from
``s_axis_tvalid``, and the register slice's counters, cleared from
``counter_clear``, therefore stay ungated. Two enables break the rule: the
pruner's settings gate and its eight ``valid`` gates include ``!park_claim``,
the loader's claim of the feature SRAMs, which is a decode of the loader's
emit and place state across the unit boundary (design review R45).

The table gives each gate group, its enable in the RTL's terms, the share of
the workload's core cycles in which it is open, measured on the RTL with the
enable probes (``make enable-probe``), and the saving that the breakdown
predicts. The prediction is 5.2 uW a flop for the closed share of cycles, plus
1.5 uW a flop of clock tree, less 3 uW for each gate. Registers of the same
group that sit in one entry of a register file get one gate for each entry.

================================= ====== ===== ====================================================== ====== =======
Group                             Flops  Gates Enable                                                 Open   Saving
                                                                                                             (mW)
================================= ====== ===== ====================================================== ====== =======
labeler ``root`` table            2,048  16    ``state == S_MERGE_DATA``, or ``new_component`` with   0.0018 13.7
                                               ``free_label`` in the gate's 16 labels
labeler queue entries             1,008  16    ``push`` to the entry                                  0.0004 6.7
labeler pixel queue entries       336    8     ``push`` to the entry                                  0.011  2.2
labeler run FIFO entries          208    8     ``push`` to the entry                                  0.0101 1.4
labeler ``used``, ``continued``,  1,024  4     their states (``S_WALK``, ``S_LINE_DONE``, ``S_ADD``,  0.002-  6.6
``absorbed_now``,                              ``S_MERGE_DATA``) or ``new_component``                 0.14
``absorbed_previous``
labeler previous-line FIFO        128    1     ``fetch_pipe[1]`` or ``merging``                       0.12   0.8
labeler slot sets, close header,  296    5     the states and events that write them;                 0.004-  1.7
copy word, extractor                           ``pending_valid`` for the extractor's beat copy        0.20
loader broadcast buffer           2,048  32    ``pair_back`` or ``held_pair`` to the entry's pair     0.0031 13.6
loader staging, sums, divider,    839    12    ``accept``, ``info_back``, ``move``, ``read_tag2``,    0.006-  5.1
words                                          ``count_valid``, ``add_last``, ``bc_read`` and the     0.70
                                               like
pruner ``valid``                  512    8     ``valid_write`` to the gate's 64 entries               0.0002 3.4
pruner ``mask0``, ``mask1``       1,024  16    ``tag3`` with ``sel3`` and ``addr3[6:4]`` of the gate  0.046  6.6
pruner stage and write registers  203    2     ``stage_take``, ``feature_write``                      0.006  1.4
packer entries                    268    4     ``push`` or a filled entry behind                      0.041  1.7
decision best and record fields   128    2     ``(M_WAIT && may_start) || (M_COMPARE && res_valid)``, 0.047  0.8
                                               the new-symbol push
lane candidate registers          784    16    ``start``, ``pick``, ``clear_pending`` or the round's  0.093  4.8
                                               last word
lane comparison datapath          2,048  16    ``compare_open``: a read of this lane's candidate 2 to 0.42   9.2
                                               4 cycles ago
row broadcast words               292    4     ``dw_valid`` or the round's issue, and a cycle later   0.68   0.9
result tree and result fields     594    3     ``result_pending`` at timer 4 to 1; ``result_load``    0.16   3.5
SRAM read data (23 wrappers)      1,399  23    ``read_last``: a read in the cycle before              0.06-  6.6
                                                                                                      0.73
================================= ====== ===== ====================================================== ====== =======

The gates cover about 15,200 of the core's 16,600 flops, with 196 gates. The
predicted saving, the sum of the table, is about 90 mW at the core, against the 20.3 mW that the top's
goal of 176.0 mW needs, because most register files are written in a few
percent of cycles. The prediction ignores the gates' own tree branches and the
slower clock edges of the gated branches, so the measured saving will be lower.

The lane comparison gate needs four more registers a lane (``read_delay`` and
``compare_open``, 64 flops in all), the broadcast one a flop a channel, and the
read-data gate one flop a wrapper (``read_last``), 89 flops in all. ``read_last``
and the SRAM output need no reset. The macro's datasheet in the kit
(``RM_IHPSG13_1P_512x64_c2_bm_bist.txt``, timing diagrams and operation table)
shows ``A_DOUT`` changing only on a read or a write-through, and the wrappers
never write through (``A_REN`` is low in a write). The read data therefore
already holds the macro's output after any cycle without a read, and before
the first read both are unknown, as before. ``read_last`` itself is known from
the first edge of the held core reset, because every ``A_MEN`` and ``A_WEN``
comes from a flop with a reset.

Left as they were:

- Registers whose write enable comes from a port: the extractor's beat
  registers and the register slice's counters.
- The labeler's free-slot set (``slot_free``, 64 flops). Behind a gate, the
  Verilator model of sign-off's testbench took its edge after the loader's
  ``slot_release`` register had changed, so a released slot was never freed
  and every run stalled; an event-driven simulator ran it correctly. The set
  takes the clock in every cycle.
- Registers written in most cycles: the engines' state registers, the
  labeler's ``target_*`` fields (open 14%, but beside the labeler's worst
  path), the pruner's distance registers (73%), ``perf_running`` (99%) and the
  read data of the register slice.
- SRAM reads whose data the logic discards. 47% of the lane banks' reads
  return a blank row at the end of a candidate, 35% of the pruner's reads
  return two invalid entries, and two thirds of the loader's slot reads lie
  outside the component's box. Dropping them saves up to about 28, 3 and 1 mW
  if the macros' power follows their reads, but each needs new skip logic in
  a read path, and the gates alone reach the goal.
- Cells sized beyond need by the layout. The new layout is repaired afresh.

Costs
~~~~~

- Timing. A gate's enable must arrive before the gate's clock edge, about 1.1
  to 1.4 ns ahead of its flops' edge in the built tree, and the gate adds its
  delay to the branch that it drives, which the tree builder balances. Every
  enable but the two of design review R45 starts at a register or a state
  decode, one to four gate levels deep.
  The pruner's settings and ``valid`` gates, whose enables take the loader's
  claim, and the lanes' broadcast enable, which comes from the decision unit
  across the core, are the deepest.
- Area. 196 gate cells and 89 flops, against the multiplexers that stay.
  The core keeps its outline.
- Scan. In shift every gate is open through its test enable, so the chains
  shift as before. In capture a gate follows its functional enable, so a flop
  behind a closed gate keeps its scanned value. Its data-side faults are then
  seen only in patterns that also open its gate. A stuck-at-1 fault that only
  forces an enable, or one term of it, high changes the power alone and is not
  detectable, and where a register's own write condition equals its gate's
  enable, that condition's stuck-at-1 fault is masked too. These faults lie in
  the enable cones, a few thousand at most against the core's roughly one
  million, well under 1%.
- Equivalence. The RTL instantiates the same gates as the netlist, so sign-off's
  ``equiv`` and ``rtl`` checks and ``make equiv`` compare the gated registers
  behind the same gate and enable on both sides.

Clock tree
~~~~~~~~~~

The tree is built through the gates: each gate's output is a clock net of its
own, below which the tree builder clusters the gate's registers, and the gate
sits on a leaf of the main tree. The placer puts each gate at its registers,
because the gate's clock output is its strongest connection, and the placement
stage then moves each gate to the centre of the registers that it drives before
legalisation. Every gate's clock must meet the same slew and skew bars as the
rest of the tree, and the registers on port paths stay within sign-off's skew
bar.

Test mode
---------

With ``test_mode`` at 1, the clamp enable is forced to 0, ``pwr_req`` to 1, both
resets come straight from their ports past the synchronizers, and the core
clock gate is opened by its test enable. VDD_CLS stays on during test. Scan uses
muxed flip-flops: 16 chains in ``cls_core`` and chain 16 in the always-on logic
on ``axil_clk``. No chain ends on a synchronizer's first stage.

The reset bypasses are plain multiplexers between the port and the
synchronizer's last stage, so they can glitch when ``test_mode`` and a reset
change together. The tester must therefore change ``test_mode`` only while
``rst_n`` and ``axil_rst_n`` are both low, and hold both low for at least their
minimum lengths (4 ``clk`` and 4 ``axil_clk`` cycles) before and after the
change. Both inputs of each multiplexer are then 0, so the internal resets stay
asserted across the change. The testbench asserts this rule on its own
stimulus.

Test mode does not open the raster input. The gate (``raster_open`` of the
sequencer) is cleared by ``axil_rst_n`` and set when the sequencer reaches ON,
so after ``axil_rst_n`` in test mode ``s_axis_tready`` is low and no beat is
taken until ``CONTROL.POWER`` is written and ``pwr_ack`` is high. The sequencer
leaves its reset step for OFF without waiting for ``pwr_ack`` to fall (Power
sequence), so that write powers the core up and the raster input opens at ON.
In scan
capture the gate is a flop of chain 16 like any other, so a pattern that loads
it with 1 reaches the core's raster inputs through it, and one that loads 0
tests the gate closed.

Spare cells
-----------

Both levels carry spare cells for a later metal-only change. ``layout/spares.tcl``
places them after the scan chains are stitched and before repair and
legalization, from the kits and groups that each level's ``settings.tcl``
names. A group's cells are found by their instance names; they are cut into as
many parts as the group has kits, each part in two along its longer side, and a
kit goes to the middle cell of each part, so the spares sit inside the logic
that they may have to mend.

======== ============================================== ========================================
Kit      Cells                                          Beside
======== ============================================== ========================================
datapath 2 XOR, XNOR, 2 NAND2, 2 NOR2, AOI21, 2         the lanes, their candidate banks and the
         inverters, buffers of two strengths (x2, x8),  reduce trees: compare and count logic
         1 flop
control  2 NAND2, 2 NOR2, 2 inverters, MUX2, AOI21,     decision, pruner, loader, labeler,
         OAI21, XOR, buffers (x2, x8), 2 flops          packer and register slice: next-state
                                                        logic and state bits
drive    2 buffers x8, buffer x16, 2 inverters x4,      each broadcast channel's row registers:
         inverter x8, MUX2, 1 flop                      split or drive a long net
aon      2 NAND2, 2 NOR2, inverter, MUX2, XOR, buffers  register block and sequencer
         (x2, x4), 1 flop
clamp    2 NAND2, 2 NOR2, inverter, buffers (x2, x4)    clamps: with the inverter, the AND and
                                                        OR of a clamp
======== ============================================== ========================================

The flops are ``sg13g2_dfrbp_1``, resettable. The counts follow each group's
share of the logic:

=========== ========================================== ====== ====== ==========
Level       Groups                                     Kits   Cells  Area (um2)
=========== ========================================== ====== ====== ==========
cls_core    four rows of four lanes with their banks,  112    1,884  26,185
            12 kits each; broadcast channels 2 each;
            reduce trees 2; decision 2; pruner 8;
            loader 16; labeler 28; packer 2; register
            slice 2
jbig2_cls   register block 1, sequencer 1, clamps 2    4      44     483
=========== ========================================== ====== ====== ==========

In ``cls_core`` that is 1.38% of the other standard-cell area at placement,
about 1.3% of the routed core's; in ``jbig2_cls`` 2.7% of the always-on
column's cells at placement and about 1.9% once repair has added its buffers.
The figures come from ``build/LEVEL/reports/spares.rpt``, which the placement
writes.

- Every input is tied low through a tie cell of its kit (``sg13g2_tielo``, at
  most eight pins a tie), and every output is open. A spare flop holds 0: its
  reset pin is tied low.
- A spare flop's clock pin is on its domain's tree: it joins, before the tree is
  built, the clock net that most of the group's own flops use (``clk`` in
  ``cls_core``; ``axil_clk`` beside the register block and the sequencer), so a
  change needs no clock wiring. The clamp kits have no flop.
- The spares are made after the chains are stitched, so no spare flop is in a
  chain; they are exempt from scan by name (``scan_exempt``).
- Spares in ``cls_core`` are on ``VDD_CLS`` with the rest of the core; those of
  the top stand in the always-on column, on ``VDD``.
- Instances are named ``spare_<group>_<kit>_<cell>_<n>`` and their ties
  ``spare_<group>_<kit>_tie_<n>`` on nets ``spare_<group>_<kit>_lo_<n>``. The
  combinational spares, ties and tie nets are ``dont_touch``, so that no repair
  uses them; the flops are not, since the tree builder stops at a
  ``dont_touch`` sink.

Sign-off needs no entry for the spares, and no check failed on them in the
whole runs of release 1.1 (``runs/signoff-c3.rst``, ``runs/signoff-t3.rst``):
equiv and rtl let off the cells that drive nothing, clocks counts the spare
flops among the tree's sinks and holds them to the slew and skew limits, and
structure, crossings, constrained, gatesim, LVS and DRC passed with them in;
power and IR count them as any cell. Of the project's own checks, the
equivalence proof lets off cells that only load a net, the floorplan check
counts the spare flops as exempt from scan, scan shift flushes the chains
without them, and the gate-level benches leave a flop whose reset a tie holds
asserted out of the state that must start unknown: the reset check from X had
failed on the 172 spare flops, which hold 0 from time 0, and the check's list,
not the spares, was at fault. Integration notes,
Engineering changes, say how a change uses them.

Metal revision 1
----------------

Release 1.2 changes the function of release 1.1 by metal and vias alone, through
the spare cells, so release 1.1's masks below the first metal are reused. It
makes three changes, which ``doc/interface.rst`` specifies at the registers:
``ID`` reads 0x4A420101, ``IRQ_STATUS.ERROR`` follows ``FLAGS`` bits 4:1, and
``FLAGS`` bit 5 ``FULL`` is new.

The RTL carries both functions behind the parameter ``REVISION`` of
``jbig2_cls``, ``axil_slave``, ``cls_core`` and ``core_regs``. It is 1 by
default, and 0 gives release 1.1's function. The new logic sits in ``generate``
blocks. Up to release 1.2, synthesis at 0 wrote release 1.1's netlists byte for
byte. The clock gates of release 1.3 stand outside those blocks, so from release
1.3 on revision 0 elaborates release 1.1's function with the gates, and release
1.1's netlists come from release 1.1's commit.

``FULL`` lives in the core on VDD_CLS, beside the other flags, and needs a way
in and out of the core through ports that a metal change cannot add. Bits 4:0
of ``FLAGS`` and their clears use every bit of the ``flags`` and ``flag_clear``
ports, so the two reserved bits of the ``cfg_threshold`` port carry it.

============================ ==================================================
Core input                   Use from revision 1
============================ ==================================================
``cfg_threshold[14]``        clear request of ``FULL``, set for one
                             ``axil_clk`` cycle by a write of 1 to ``FLAGS``
                             bit 5, as ``flag_clear`` does for bits 4:0
``cfg_threshold[15]``        ``FLAGS`` read select, high while the register
                             block's read address is ``FLAGS``
============================ ==================================================

Both pass a clamp made of a spare NOR2 of the clamp kits, so each reads 0 at the
core while the clamps are on. ``THRESHOLD`` bits 15:14 stay reserved and read 0.

In the core, ``FULL`` is set when the next state of ``DICTIONARY.full`` is 1
while the register is 0. It is cleared on the rising edge of the clear request,
which a second flop delays by a cycle, but only if a third flop, which follows
``FULL`` one cycle late, shows it set before the write's handshake edge. The set
wins when both come in one cycle. Both flops reset with the register slice. While the read select is high,
bit 5 of ``reg_rdata`` carries ``FULL`` instead of the counter that the read
address would select. The core's ``reg_addr`` is bits 6 and 3:2 of the
register's byte address. A read of ``REFINEMENTS``, which shares that address,
is not affected, because its select is low. At the top, the read of ``FLAGS``
waits one cycle for the core, as before, and takes bit 5 from ``reg_rdata`` in
that cycle.

The change lists ``layout/cls_core/eco-2.changes`` and
``layout/jbig2_cls/eco-2.changes`` name every spare cell used and every net cut
and joined. The three new flops (``FULL`` and its clear-edge flop in the core,
the clear register at the top) are spare ``sg13g2_dfrbp_1`` cells outside the
scan chains, so scan can neither load nor unload them. The faults that only
these flops observe are lost to scan test: the pins of the rise and clear
logic, the hold delay and the flops themselves, 49 pins in the core and 12 at
the top, about 120 stuck-at faults. That is about 0.01% of the core's faults
and 0.25% of the top's, counted from the pins of each level's final netlist.
Faults of the ``reg_rdata[5]`` multiplexer and of the top's other new gates
reach scan flops and stay testable. The functional tests cover the new logic.
Release 1.3 is synthesized from the RTL at revision 1 and laid out anew, so
these registers are ordinary flops of its scan chains there.

RTL freeze
----------

The RTL of both levels was frozen at commit ``51e92f7``. The freeze was
lifted once, for the three changes of metal revision 1, which are built at
``REVISION`` 1 and leave ``REVISION`` 0 equal to the frozen RTL. Both levels have since been laid out to GDS and judged by
whole sign-off runs, and flat timing across the two levels passes in every mode
at the slow and fast corners; none of these called for an RTL change. A later
change to ``rtl/`` needs a reason from a report, a review or a failing test,
named in its commit message, and repeats the whole sign-off of both levels.
The freeze was lifted a second time for the clock gates of release 1.3 (Power
and clock gating), which lower the power without changing what is seen at a
port or a register. It was lifted a third time, within release 1.3, for four
repairs that failing testbench checks showed: the clearing of ``FLAGS`` against
an event in the same cycle, the sequencer's reset step in test mode, the
decision-loop assertion under back-pressure, and the throughput on dense text.
It was lifted a fourth time, within release 1.3, for the loader's places,
because a page of eight dense rows took more than 200 cycles a component in a
failing testbench check (``page8``). It was lifted a fifth time, within
release 1.3, for the loader's park ring, because a page of eight rows of glyphs
whose strokes rise from a bar took more than 200 cycles a component in a
failing testbench check (``rising8``).
