# jbig2_cls routing

source $::env(LAYOUT_DIR)/../common.tcl

open_clocked_stage 5_cts {slow fast}
set_dont_use $dont_use
set block [ord::get_db_block]

# Put diodes at the block's edge and at the gates that it drives
# The block's abstract carries no antenna values, so the router cannot see what a wire into or
# out of it collects. Every input pin of the top and of the block, and every gate on a net that
# the block drives, gets a diode of its own.
set core [$block getCoreArea]
set diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    set pin [$bterm getBBox]
    place_diode pin_diode_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _] $net \
        [$core xMin] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    incr diodes
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
        set name [regsub -all {[^A-Za-z0-9_]} [$inst getName]_[[$iterm getMTerm] getName] _]
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            place_diode block_diode_$name $net [expr {min($x, [$core xMax])}] $y
            incr diodes
        } elseif {[$iterm isOutputSignal]} {
            set count 0
            foreach load [$net getITerms] {
                if {[$load getInst] eq $inst || ![$load isInputSignal]} { continue }
                lassign [$load getAvgXY] found x y
                place_diode gate_diode_${name}_[incr count] $net $x $y
                incr diodes
            }
        }
    }
}
global_connect
detailed_placement
puts "Added $diodes antenna diodes"

# Route globally and stop on overflow
# Only gcell edges over capacity are listed in the congestion report, so its entries count them.
# The router writes no report at all when nothing overflows.
proc route_globally {report} {
    file delete $report
    global_route -allow_congestion -congestion_report_file $report -verbose
    if {![file exists $report]} { return 0 }
    set handle [open $report]
    set overflow [regexp -all {violation type} [read $handle]]
    close $handle
    return $overflow
}

# Stop at an overflow that detailed routing is unlikely to clear
# On cls_core it cleared 613 overflowing gcell edges in under a minute.
set route_overflow_limit 1000
foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
set start [clock seconds]
set overflow [route_globally $build/reports/route_congestion.rpt]
puts "Global routing took [expr {[clock seconds] - $start}] s with $overflow gcell edges over capacity"
if {$overflow > $route_overflow_limit} {
    error "global routing left $overflow gcell edges over capacity, more than $route_overflow_limit"
}

# Repair timing on the global routes
set start [clock seconds]
estimate_parasitics -global_routing
report_stage global_route
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/route_congestion_repaired.rpt
puts "Repair on global routes took [expr {[clock seconds] - $start}] s"
estimate_parasitics -global_routing
report_stage global_route_repaired

# Repair antennas ahead of detailed routing
# The margin covers the wires that detailed routing adds beyond the guides.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -report_file_name $build/reports/route_check_placement.rpt

# Route in detail on eight threads
# The time limit ends a route that does not converge, with its violations in the report.
set route_time_limit 3600
set start [clock seconds]
set_thread_count 8
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1 -droute_time_limit $route_time_limit
set_thread_count 4
puts "Detailed routing took [expr {[clock seconds] - $start}] s"

# Repair on extracted wires and route the changes, twice
# Long nets that detour around the memories come out slower and heavier once extracted than on
# the global routes. The wires are scaled per corner as sign-off scales them, and slew, load and
# setup keep margins on top.
proc repair_extracted {round} {
    global build route_time_limit
    set start [clock seconds]
    extract_wires 6_route_eco {slow fast}
    report_stage route_extracted_$round
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin 0.2 -repair_tns 100
    repair_timing -hold -hold_margin 0.1
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/route_congestion_eco.rpt
    set_thread_count 8
    detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1 -droute_time_limit $route_time_limit
    set_thread_count 4
    puts "Repair on extracted wires, round $round, took [expr {[clock seconds] - $start}] s"
}
repair_extracted 1
repair_extracted 2

# Repair the antennas that remain, once
set antennas [check_antennas -report_file $build/reports/route_antenna.rpt]
if {$antennas > 0} {
    puts "Repairing $antennas antenna violations"
    repair_antennas sg13g2_antennanp
    set_thread_count 8
    detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1 -droute_time_limit $route_time_limit
    set_thread_count 4
    set antennas [check_antennas -report_file $build/reports/route_antenna.rpt]
}

set violations 0
if {[file exists $build/reports/route_drc.rpt]} {
    set handle [open $build/reports/route_drc.rpt]
    set violations [regexp -all {violation type} [read $handle]]
    close $handle
}
puts "Routing left $violations violations and $antennas antenna violations"

save_stage 6_route
