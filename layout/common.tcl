# Platform setup for both levels

set_thread_count 4

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set build $::env(BUILD)
file mkdir $build/reports
source $::env(LAYOUT_DIR)/settings.tcl

# Find the memories named in the netlist
proc used_macros {} {
    set names {}
    if {[info exists ::env(NETLIST)] && [file exists $::env(NETLIST)]} {
        set file [open $::env(NETLIST)]
        set text [read $file]
        close $file
        set names [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} $text]]
    }
    return $names
}

# Read timing views at the slow corner
proc read_views {} {
    read_liberty $::platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    foreach macro [used_macros] {
        read_liberty $::sram_dir/lib/${macro}_slow_1p08V_125C.lib
    }
    if {[info exists ::env(BLOCK_LIB)]} {
        foreach lib $::env(BLOCK_LIB) { read_liberty $lib }
    }
}

# Read physical views
proc read_physical {} {
    read_lef $::platform/lef/sg13g2_tech.lef
    read_lef $::platform/lef/sg13g2_stdcell.lef
    foreach macro [used_macros] {
        read_lef $::sram_dir/lef/$macro.lef
    }
    if {[info exists ::env(BLOCK_LEF)]} {
        foreach lef $::env(BLOCK_LEF) { read_lef $lef }
    }
}

# Set the wire parasitics and routing layers
proc set_parasitics {} {
    source $::platform/setRC.tcl
    set_routing_layers -signal $::min_route_layer-$::max_route_layer -clock $::min_route_layer-$::max_clock_layer
}

# Open the database of an earlier stage
proc open_stage {name} {
    read_views
    read_db $::build/$name.odb
    read_sdc $::env(SDC)
    set_parasitics
}

# Save the database of a stage
proc save_stage {name} {
    write_db $::build/$name.odb
}

# Bar cells that no step may add
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Put routing tracks on the cell grid
# The platform's tracks miss the cells' pin grid, which slows detailed routing by a third.
proc make_cell_tracks {} {
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
    }
    make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
}

# List the ports that match a pattern
proc port_names {pattern} {
    set names {}
    foreach port [get_ports -quiet $pattern] {
        lappend names [get_full_name $port]
    }
    return $names
}

# Replace one flop by its scan twin, keeping its name and nets
# The scan data input takes the flop's own output until the chains are stitched after
# global placement, so the flop holds in shift and the function is unchanged.
proc swap_to_scan {inst twin enable_net} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    set output [$scan findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block ${name}__q]
    }
    [$scan findITerm SCD] connect [$output getNet]
    [$scan findITerm SCE] connect $enable_net
    odb::dbInst_destroy $inst
    $scan rename $name
}

# Tell whether a flop keeps its plain cell
proc scan_exempt {name} {
    foreach pattern $::scan_exempt {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Swap every flop to its scan twin
proc swap_flops {report_file} {
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Find the scan enable net of the port
    set enable_port [$block findBTerm scan_en]
    if {$enable_port eq "NULL"} { error "port scan_en is missing" }
    set enable_net [$enable_port getNet]
    if {$enable_net eq "NULL"} {
        set enable_net [odb::dbNet_create $block scan_en]
        $enable_port connect $enable_net
    }

    # Collect the flops, the cells with a clock and a data pin
    set flops {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm D] ne "NULL"} {
            lappend flops $inst
        }
    }

    set swapped 0
    set already 0
    set kept {}
    foreach inst $flops {
        set master [$inst getMaster]
        if {[$master findMTerm SCE] ne "NULL"} {
            incr already
            continue
        }
        if {[scan_exempt [$inst getName]]} {
            lappend kept [$inst getName]
            continue
        }
        set master_name [$master getName]
        set twin [$db findMaster [regsub {^sg13g2_} $master_name sg13g2_s]]
        if {$twin eq "NULL"} {
            error "flop [$inst getName] of $master_name has no scan twin"
        }
        swap_to_scan $inst $twin $enable_net
        incr swapped
        incr count($master_name)
    }
    global_connect

    # Report the swap
    set report [open $report_file w]
    puts $report "flops            [llength $flops]"
    puts $report "swapped          $swapped"
    puts $report "already scan     $already"
    puts $report "kept plain       [llength $kept]"
    foreach master_name [lsort [array names count]] {
        puts $report [format "  %-20s -> %-20s %6d" $master_name [regsub {^sg13g2_} $master_name sg13g2_s] $count($master_name)]
    }
    foreach name $kept {
        puts $report "  kept $name"
    }
    close $report
    puts "Swapped $swapped of [llength $flops] flops, [llength $kept] kept plain"
}

# Place, repair and report a level
proc place_level {} {
    global build place_density place_timing_driven route_adjustment
    set_dont_use $::dont_use

    # Run global placement
    set start [clock seconds]
    if {$place_timing_driven} {
        global_placement -timing_driven -density $place_density
    } else {
        global_placement -density $place_density
    }
    puts "Global placement took [expr {[clock seconds] - $start}] s"

    # Repair slew, load and fanout, then legalize
    # The SDC holds scan_en by case analysis, so its ports are buffered on request to give scan_en a tree.
    estimate_parasitics -placement
    repair_design -case_ports
    detailed_placement

    # Repair setup paths once the placement is legal
    estimate_parasitics -placement
    repair_timing -setup -repair_tns 100
    detailed_placement
    check_placement -report_file_name $build/reports/check_placement.rpt
    puts "Placement took [expr {[clock seconds] - $start}] s"

    # Report timing at the slow corner
    estimate_parasitics -placement
    set report $build/reports/place_timing.rpt
    report_worst_slack -max > $report
    report_wns -max >> $report
    report_tns -max >> $report
    report_worst_slack -min >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} >> $report
    report_design_area > $build/reports/place_area.rpt
    report_worst_slack -max
    report_tns -max
    report_design_area

    save_stage 4_place
    write_def $build/4_place.def

    # Report congestion by a global route
    foreach {layer adjustment} $route_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set start [clock seconds]
    global_route -allow_congestion -congestion_report_file $build/reports/congestion.rpt -verbose
    puts "Global routing took [expr {[clock seconds] - $start}] s"
}
