# cls_core layout settings

# Outline in um
set die_width 4716
set die_height 1356
set core_margin 5

# Memory placement
set keepout_pin 10
set keepout_other 5
set bank_pitch 804.5

# Routing layers
set min_route_layer Metal2
set max_route_layer TopMetal1
set max_clock_layer Metal5

# Flops that keep their plain cell (glob patterns on instance names)
# Spare flops are made after the chains are stitched and stay out of them.
set scan_exempt {spare_*}

# Power grid straps: width and pitch of each pair in um
set strap_metal4 {2.0 50.0}
set strap_metal5 {5.0 50.0}
set strap_topmetal1 {10.0 100.0}
set supply_taps 6
set supply_tap_size 10.0

# Timing-driven placement at a high density
# At 0.70, timing-driven placement drew critical nets straight across the feature memories, where
# only TopMetal1 runs north-south, for 1,805 tracks of overflow at global route. Without timing it
# left 171, but it put the SRAMs' read flops far from their pins, and sign-off then missed setup
# by 0.37 ns. At 0.90 it left 613 tracks of overflow, which detailed routing clears, and
# 0.06 ns of slow-corner setup slack once extracted. With the spare cells in (release 1.1) the
# global route after placement left 276 tracks and the one of the routing stage 278, which
# detailed routing clears, so 0.90 still serves. The clock gates of release 1.3 give each gated group
# a clock net of its own across its registers, and at 0.90 the global route after placement then
# left 1,102 tracks of overflow and the routing stage's 1,355, beyond the stage's limit. At 0.80 the
# placement left 723, with +0.46 ns of setup slack against +0.22. The dense-text labeler adds about
# 4,500 cells, and on its netlists the routing stage left 1,542 to 2,135 gcell edges over capacity at
# 0.80 and 0.76 and about 1,660 at 0.72 and 0.74, but 993 at 0.70, with +0.34 ns of setup slack at
# placement.
set place_density 0.70
set place_timing_driven 1

# Global routing capacity held back from the router on each layer
# Metal2 and Metal3 are held back most because crowding them slows detailed routing. Holding
# them back further (0.65 and 0.5) raised the overflow from 5,468 to 7,387 tracks on this floorplan.
# TopMetal1 is held back by half, because its tracks lie 2.28 um apart while a wire and its spacing
# take 3.28 um, so only every other track can carry a wire.
set route_adjustment {Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.5}

# Slew above which an advanced SRAM clock pin gets a buffer of its own (layout/common.tcl)
set memory_clock_slew 0.3

# Hold margin of the repairs on global and extracted routes
# The release keeps +0.125 ns of hold at the fast corner in sign-off, and at a margin of 0.1 ns
# the routed core came out at +0.12 ns in the flow's timing.
set route_hold_margin 0.13

# Spare cells (layout/spares.tcl), about 1.5% of the standard-cell area
# datapath: XOR, XNOR and an AOI for compare and count logic, gates, inverters, buffers and a flop
# control: gates, a multiplexer, AOI and OAI for next-state logic, buffers and two state flops
# drive: strong buffers and inverters to split or drive a long net, a multiplexer and a flop
array set spare_kits {
    datapath {xor2_1 2 xnor2_1 1 nand2_1 2 nor2_1 2 a21oi_1 1 inv_2 2 buf_2 1 buf_8 1 dfrbp_1 1}
    control  {nand2_1 2 nor2_1 2 inv_2 2 mux2_1 1 a21oi_1 1 o21ai_1 1 xor2_1 1 buf_2 1 buf_8 1 dfrbp_1 2}
    drive    {buf_8 2 buf_16 1 inv_4 2 inv_8 1 mux2_1 1 dfrbp_1 1}
}
# Kits per group follow the group's share of the logic: the lanes hold about half of the cells,
# the labeler a quarter, the loader a sixth and the pruner a twelfth. Each row of four lanes
# takes its four candidate banks along.
set spare_groups {
    {lanes_a     datapath 12 {u_lanes.gen_lane\[[0-3]\].*} {u_lanes.gen_bank\[[0-3]\].*}}
    {lanes_b     datapath 12 {u_lanes.gen_lane\[[4-7]\].*} {u_lanes.gen_bank\[[4-7]\].*}}
    {lanes_c     datapath 12 {u_lanes.gen_lane\[[89]\].*} {u_lanes.gen_lane\[1[01]\].*}
                             {u_lanes.gen_bank\[[89]\].*} {u_lanes.gen_bank\[1[01]\].*}}
    {lanes_d     datapath 12 {u_lanes.gen_lane\[1[2-5]\].*} {u_lanes.gen_bank\[1[2-5]\].*}}
    {broadcast_0 drive     2 {u_lanes.gen_channel\[0\].*}}
    {broadcast_1 drive     2 {u_lanes.gen_channel\[1\].*}}
    {reduce      datapath  2 {u_lanes.gen_tree\[*}}
    {decision    control   2 {u_decision.*}}
    {pruner      control   8 {u_pruner.*}}
    {loader      control  16 {u_loader.*}}
    {labeler     control  28 {u_labeler.*}}
    {packer      control   2 {u_packer.*}}
    {regs        control   2 {u_regs.*}}
}
