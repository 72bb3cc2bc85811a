# cls_core clock tree

source $::env(LAYOUT_DIR)/../common.tcl

# Load the slow and the fast corner, so that hold is repaired at both
open_corner_stage 4_place {slow fast}
set_dont_use $dont_use

# Buffer the ports
# Sign-off wants a buffer between every switching port and its logic, and the placed netlist
# leaves about 150 ports without one.
buffer_ports -inputs -outputs
detailed_placement
estimate_parasitics -placement

# Build the tree from the clock port on the west edge
# Leaves take at most 8 sinks, because the library's fanout limit of 8 binds clock nets too.
# The skew bound keeps the builder from spending skew on data paths. Behind the clock gates the
# builder left the gated registers up to 0.4 ns after the free ones at a bound of 0.15 ns, and the
# routed core then had +0.04 ns of setup on paths from gated into free registers and from the
# ports, which count from the mean arrival. A bound of 0.08 ns gave +0.15 ns. With the free-slot set
# ungated the same settings gave -0.02 ns, and a cluster diameter of 40 um in place of 60 gave
# +0.19 ns, where bounds of 0.06 and 0.10 ns gave -0.02 and -0.34 ns.
set start [clock seconds]
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -buf_list $tree_buffers -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 40 -max_skew 0.08
puts "Clock tree took [expr {[clock seconds] - $start}] s"

# Clock the slow-reading SRAMs early
# The 512x64 and 512x32 memories take 6.4 to 6.6 ns from clock to output at the slow corner, and their
# read registers need the early clock. The 256x64 memories take 5.2 to 5.3 ns, so they keep their leaves,
# which gives the label table's enable, fed by the labeler's gated next-state registers, about 0.3 ns more.
advance_memory_clocks {RM_IHPSG13_1P_512x64_* RM_IHPSG13_1P_512x32_*}

# Budget the ports again from the built tree
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build/reports/cts_skew.rpt
report_stage cts_before_repair

# Repair setup, then hold
# Hold is repaired with 0.1 ns in hand, which the SRAMs' data and address inputs need at sign-off.
set start [clock seconds]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -report_file_name $build/reports/cts_check_placement.rpt
puts "Repair after the tree took [expr {[clock seconds] - $start}] s"

estimate_parasitics -placement
report_stage cts
save_stage 5_cts
