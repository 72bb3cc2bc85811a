throughput-1: the dense strip against 200 cycles a component
=============================================================

Requirement 2 asks for one component every 200 cycles on dense Asian-script
text with about 100 candidates a component. The workload strip, whose glyphs
have 12 to 15 runs, gave 192 cycles. The testbench case ``dense`` (two rows
of 52 compact characters of 20 to 30 runs, bottoms on lines 25 and 57, 3 to 5
white columns apart, against a full dictionary of 512 such characters) gave
225 cycles at commit ``be958ce``, with 105.3 candidates a component and 10.99
in the busiest bank, so the lanes alone need about 187. Figures below are the
simulator's (``make sim``, the saturation run prints the dense figure), and
the eight-row page (``HEIGHT`` 256, 416 components, made by the dense case's
generator) was measured in the same way outside the testbench.

Cause
-----

Time stamps on the strip at ``be958ce``, in cycles from its first beat: the
first row's records leave from 6,325 to 15,583; ``s_axis_tready`` stays low
from 6,494 to 13,790, in the closing walk after line 26; the second row's
first record leaves at 19,435. The walk pushes 52 closed headers into a
component queue of 8, so the labeler stood in the walk until most of the row
had been loaded. Dense lines then took 310 to 330 cycles for 75 to 99 runs,
about 4.3 cycles a run, while the lanes waited 3,400 to 4,300 cycles at every
change of row.

With a deeper queue alone (32 entries) the slots take over: the 64 slots hold
the closed row until the loader moves each component into a broadcast half,
and the next row's open components (about 56 at its widest line). That row
passes its widest line only when about 8 components of the previous row are
left to compare, about 1,500 lane cycles, and its last 10 to 12 lines must be
labelled in that time. That needs about 130 to 150 cycles a dense line.

Fix
---

Commit ``0417ca1`` changes the labeler and the loader (``doc/spec.rst``,
Labeler, Loader and broadcast buffer, Capacity, Throughput): a 16-entry queue
with compact symbol entries, a 4-entry pixel write queue for each slot SRAM,
the loader's clear writes giving way to them, fewer engine cycles on joins,
loads and same-root runs, and a merge copy of the absorbed rows alone. Dense
lines now take about 170 cycles, 2.4 cycles a run.

============================== ========= ======= ======== ========== =========
Step                           Strip     Page    Workload Registers  Cells
============================== ========= ======= ======== ========== =========
``be958ce``                    225       248     192      15,677     105,482
queue 32, engine steps         197       202     179      17,694     115,127
queue 16                       198       202     --       --         --
queue 8                        206       213     --       --         --
clears give way to pixels      196       200     --       --         --
queue 16, compact entries      196       200     --       --         --
copy words back to back        195       199     --       16,485     111,657
drop passed runs (kept)        194       196     178      16,485     110,020
============================== ========= ======= ======== ========== =========

Cells are synthesized cells (``tools/synth.tcl``), registers the flops of the
synthesized core. A queue of 32 gave 193 on the strip for 1,011 more
registers, and pixel queues of 2 entries 197, so 16 and 4 were kept.
Synthesis met the clock with 0.004 ns of estimated slack against 0.01 ns
before, and the ideal slack ahead of repair fell from -1.89 to -2.04 ns (TNS
-272 to -614 ns), which the layout must absorb.

A scratch case of 595 components in three pages of 96 lines had 63 adds
straight after a load whose box outgrows 32 while the component still held a
slot, so that the run's pixels go into a slot that is then cleared; all
1,235 record words matched the model.

Left over
---------

190 cycles was not reached. Inside a row the lanes never wait; at each change
of row they wait about 600 cycles, for the slots as above, then for the
closing walk, the loader's first pass and 128 cycles of pruning. The single
port of the label table puts a floor of about 130 cycles under a line of 77
runs in 52 components. A third broadcast half would free one slot sooner for
about 1,000 flops and 2 to 3 cycles a component. Neither was built.
