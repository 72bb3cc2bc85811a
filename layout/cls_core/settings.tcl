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
set scan_exempt {}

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
# 0.06 ns of slow-corner setup slack once extracted.
set place_density 0.90
set place_timing_driven 1

# Global routing capacity held back from the router on each layer
# Metal2 and Metal3 are held back most because crowding them slows detailed routing. Holding
# them back further (0.65 and 0.5) raised the overflow from 5,468 to 7,387 tracks on this floorplan.
# TopMetal1 is held back by half, because its tracks lie 2.28 um apart while a wire and its spacing
# take 3.28 um, so only every other track can carry a wire.
set route_adjustment {Metal2 0.5 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.5}
