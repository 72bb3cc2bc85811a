# jbig2_cls clock tree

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

# Take the block's clock gate off the clock before the tree is built
# Left on, the tree builder balances the two rst_n flops against the block's largest latency in its
# view and clocks them about 0.5 ns after the block's registers, while axil_clk stays at the port.
set block [ord::get_db_block]
set gate_clock [[$block findInst u_clock_gate.u_cell] findITerm CLK]
set clk_net [$gate_clock getNet]
$gate_clock disconnect

# Build the trees of clk and axil_clk
# Leaves take at most 8 sinks, because the library's fanout limit of 8 binds clock nets too.
set start [clock seconds]
set tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -buf_list $tree_buffers -root_buf sg13g2_buf_16 \
    -sink_clustering_size 8 -sink_clustering_max_diameter 60 -max_skew 0.15
puts "Clock tree took [expr {[clock seconds] - $start}] s"

# Clock the block from the port through its gate and one buffer
$gate_clock connect $clk_net
insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets -of_objects [get_pins u_clock_gate.u_cell/GCLK]] \
    -buffer_name clkbuf_block -net_name clknet_block
estimate_parasitics -placement

# Balance both trees against the block's registers
# The block's views give the mean clock latency of its registers from its clk pin, measured in the
# session that wrote the slow view. The top's registers of clk and of axil_clk, which is timed with
# clk as one system, are delayed to the same mean, each by a chain of buffers ahead of its tree.
set latency_file [regsub {_slow\.lib$} $::env(BLOCK_LIB) _slow.latency]
set handle [open $latency_file]
set block_latency [string trim [read $handle]]
close $handle
set target [expr {[get_property [get_pins u_core/clk] arrival_max_rise] + $block_latency}]
puts [format "Block registers at %.3f ns: %.3f ns at the block's clk pin and %.3f ns inside" $target \
    [get_property [get_pins u_core/clk] arrival_max_rise] $block_latency]
foreach clock {clk axil_clk} {
    set roots {}
    foreach iterm [[$block findNet $clock] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne [$gate_clock getInst]} { lappend roots $iterm }
    }
    if {[llength $roots] != 1} { error "$clock: expected one tree root on the port's net, found [llength $roots]" }
    delay_clock_to $clock $roots $target clkdelay_$clock
}
detailed_placement

# Budget the ports again from the built trees
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew > $build/reports/cts_skew.rpt
report_stage cts_before_repair

# Repair setup, then hold with the same margin as the block
set start [clock seconds]
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -report_file_name $build/reports/cts_check_placement.rpt
puts "Repair after the tree took [expr {[clock seconds] - $start}] s"

estimate_parasitics -placement
report_stage cts
save_stage 5_cts
