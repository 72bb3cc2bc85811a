route-2: SRAM registers beside their pins, buffered ports
=========================================================

This run used the stages of commit ``63e7b3a``: SRAM output registers placed
beside their pins, ports buffered before the clock tree, and timing-driven
placement at density 0.90 with a TopMetal1 routing adjustment of 0.5, because
the congestion sat over the feature memories, where only TopMetal1 runs north
to south. Sign-off judged placement, routing, antenna, slack, clocks and
electrical on the routed layout.

==================================== ============ ============
Figure                               route-1      route-2
==================================== ============ ============
setup slack, slow corner             -0.371 ns    -0.070 ns
failing setup endpoints              193          66
hold slack, fast corner              +0.262 ns    +0.104 ns
clock latency, slow corner           2.34 ns      2.36 ns
clock skew                           --           0.245 ns
router violations                    0            0
placed cells (without fill)          128,684      130,187
electrical                           fail         pass
==================================== ============ ============

The remaining misses are all reads of slot SRAM 0 into its registers. The
SRAM's clock pin arrives about 0.66 ns after the clock of its registers, and
its own read takes 6.78 ns at the slow corner, so the read path has no room
left. Building the tree without insertion-delay balancing of the macro changed
nothing. The miss is listed in ``signoff/pending``. Closing it needs the
SRAM's clock taken from an earlier branch of the tree.

DRC and LVS decks, IR drop and the functional checks were not rerun on this
layout. The flow's own extraction reads +0.04 ns setup at the slow corner, 0.11 ns
more than sign-off.
