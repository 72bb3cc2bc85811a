route-3: SRAM clocks taken above their leaves
=============================================

In ``route-2`` every miss was a read of slot SRAM 0 into its registers, and
the SRAM's clock pin arrived about 0.66 ns after the clock of those
registers. The tree builder had given each SRAM a leaf buffer of its own,
placed at the end of a long wire::

    clkbuf_9_18__f_clk/X (sg13g2_buf_16)       0.1945    2.2993 ^
    clkbuf_leaf_113_clk/X (sg13g2_buf_8)       0.5598    2.8591 ^
    u_labeler.gen_slot[0].u_sram.gen_512x64.u_macro/A_CLK     2.8596 ^

The clock tree stage of commit ``d136fbb`` connects every SRAM clock pin that
sits alone on a leaf to the net above that leaf and removes the leaf buffer
(21 of the 23 SRAMs). The SRAMs are then clocked slightly early, which the
read paths need, while their address and data inputs have several
nanoseconds to spare. The routed layout was judged by sign-off's slack,
electrical and clocks groups.

==================================== ============ ============
Figure                               route-2      route-3
==================================== ============ ============
setup slack, slow corner             -0.070 ns    +0.066 ns
failing setup endpoints              66           0
hold slack, fast corner              +0.104 ns    +0.068 ns
clock latency, slow corner           2.36 ns      2.36 ns
clock skew                           0.245 ns     0.276 ns
electrical                           pass         pass
router DRC and antenna violations    0 and 0      0 and 0
==================================== ============ ============

Timing of ``cls_core`` now passes sign-off in both modes at all three corners.
The other groups were not rerun on this layout. Their last results are those of
``route-1``.
