# jbig2_cls layout settings

# Outline in um, with cls_core east of the always-on column
set die_width 4816
set die_height 1376
set core_margin 5
set always_on_width 80
set block_inset 10

# Routing layers
set min_route_layer Metal2
set max_route_layer TopMetal1
set max_clock_layer Metal5

# Power grid straps in the always-on column: width and pitch of each pair in um
set strap_metal4 {2.0 20.0}
set strap_metal5 {5.0 50.0}
set strap_topmetal1 {10.0 40.0}
set always_on_taps 4
set supply_tap_size 10.0

# Placement
set place_density 0.70
set place_timing_driven 1
set route_adjustment {Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# Hold margin of the repairs on global and extracted routes
# Against the gated core's views, a margin of 0.1 ns left +0.11 ns of hold at the fast corner in the
# flow's timing, below the +0.12 ns that the release keeps.
set route_hold_margin 0.13

# Flops that keep their plain cell (glob patterns on instance names)
# Spare flops are made after the chain is stitched and stay out of it.
set scan_exempt {spare_*}

# Spare cells (layout/spares.tcl) in the always-on column, on VDD, about 2% of its cell area
# aon: gates, an XOR and a multiplexer for register and sequencer logic, buffers and a flop
# clamp: NAND and NOR gates, which with an inverter make the AND and OR of a clamp, and buffers
array set spare_kits {
    aon   {nand2_1 2 nor2_1 2 inv_2 1 mux2_1 1 xor2_1 1 buf_2 1 buf_4 1 dfrbp_1 1}
    clamp {nand2_1 2 nor2_1 2 inv_2 1 buf_2 1 buf_4 1}
}
set spare_groups {
    {regs      aon   1 {u_axil.*}}
    {sequencer aon   1 {u_sequencer.*}}
    {clamps    clamp 2 {u_clamp_*}}
}
