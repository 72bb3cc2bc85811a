# Platform setup for both levels

set_thread_count 4

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set build $::env(BUILD)
file mkdir $build/reports
source $::env(LAYOUT_DIR)/settings.tcl
source $::env(LAYOUT_DIR)/../spares.tcl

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
# The platform's settings give each via cut a tenth of the resistance that the kit's technology LEF
# states (2 against 20 ohm a cut from Via1 to Via4). Sign-off extracts with the LEF's values, and the
# flow read a long net with many vias at a third of sign-off's resistance, and its delay up to
# 0.16 ns short. So the LEF's cut resistances are put back after the platform's settings.
proc set_parasitics {} {
    source $::platform/setRC.tcl
    set handle [open $::platform/lef/sg13g2_tech.lef]
    set text [read $handle]
    close $handle
    set cuts 0
    foreach block [lrange [split [string map [list "\nLAYER " \x01] $text] \x01] 1 end] {
        set body [lindex [split [string map [list "\nEND " \x02] $block] \x02] 0]
        if {[regexp {^(\w+)\s+TYPE\s+CUT\s*;} $body -> layer]
            && [regexp {\n\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $body -> ohms]} {
            set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}]
            incr cuts
        }
    }
    if {$cuts == 0} { error "set_parasitics: no cut resistance found in the technology LEF" }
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

# Place every signal pin as a DEF of an earlier release has it, shape, layer and place alike
proc place_released_pins {def_file} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set channel [open $def_file]
    set text [read $channel]
    close $channel
    set pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE (?:SIGNAL|CLOCK)\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;}
    set placed 0
    foreach {match name layer_name x1 y1 x2 y2 status x y} [regexp -all -inline -- $pattern $text] {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            error "$def_file: pin $name is not a port of [$block getName]"
        }
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set layer [$tech findLayer $layer_name]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        $bpin setPlacementStatus $status
        incr placed
    }

    # Every signal port must have found its place
    set missing {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} { continue }
        if {[llength [$bterm getBPins]] == 0} { lappend missing [$bterm getName] }
    }
    if {[llength $missing] > 0} {
        error "$def_file places no pin for [llength $missing] ports: [lrange $missing 0 9]"
    }
    puts "Placed $placed pins as $def_file has them"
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

# Find the clock port behind a clock pin, through buffers and clock gates
proc clock_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set next "NULL"
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} { continue }
            foreach input {CLK A} {
                set source [[$pin getInst] findITerm $input]
                if {$source ne "NULL"} {
                    set next [$source getNet]
                    break
                }
            }
            break
        }
        set net $next
    }
    return ""
}

# Take the centre of a box in database units
proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Split items {x y weight flops} into parts of equal weight along an axis
proc split_by_weight {items axis parts} {
    set total 0
    foreach item $items { incr total [lindex $item 2] }
    set result {}
    set part {}
    set done 0
    foreach item [lsort -integer -index $axis $items] {
        lappend part $item
        incr done [lindex $item 2]
        if {[llength $result] < $parts - 1 && $done >= round(double([llength $result] + 1) * $total / $parts)} {
            lappend result $part
            set part {}
        }
    }
    lappend result $part
    while {[llength $result] < $parts} { lappend result {} }
    return $result
}

# Order items in strips across an axis, each strip run the other way from the last
# Strips are sqrt(3 A / n) wide, the width that keeps a serpentine through random points shortest.
proc serpentine {items axis reverse} {
    if {[llength $items] < 2} { return $items }
    set cross [expr {1 - $axis}]
    set along [lmap item $items {lindex $item $axis}]
    set across [lmap item $items {lindex $item $cross}]
    set along_min [tcl::mathfunc::min {*}$along]
    set along_size [expr {max(1, [tcl::mathfunc::max {*}$along] - $along_min)}]
    set across_size [expr {max(1, [tcl::mathfunc::max {*}$across] - [tcl::mathfunc::min {*}$across])}]
    set pitch [expr {sqrt(3.0 * $along_size * $across_size / [llength $items])}]
    set keyed {}
    foreach item $items {
        set strip [expr {int(([lindex $item $axis] - $along_min) / $pitch)}]
        if {$reverse} { set strip [expr {-$strip}] }
        set key [expr {$strip % 2 ? -[lindex $item $cross] : [lindex $item $cross]}]
        lappend keyed [list $strip $key $item]
    }
    set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap entry $keyed {lindex $entry 2}]
}

# Order a region in a U, out along its long axis in one half and back in the other
proc order_region {items} {
    if {[llength $items] < 2} { return $items }
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    lassign [split_by_weight $items [expr {1 - $axis}] 2] near far
    return [concat [serpentine $far $axis 0] [serpentine $near $axis 1]]
}

# Shorten an ordered path by reversing stretches of up to window items (2-opt), ends fixed
proc shorten_path {items start end window} {
    set xs [concat [lindex $start 0] [lmap item $items {lindex $item 0}] [lindex $end 0]]
    set ys [concat [lindex $start 1] [lmap item $items {lindex $item 1}] [lindex $end 1]]
    set order [concat [list {}] $items [list {}]]
    set last [llength $items]
    for {set pass 0} {$pass < 8} {incr pass} {
        set gained 0
        for {set i 1} {$i < $last} {incr i} {
            set ax [lindex $xs [expr {$i - 1}]]
            set ay [lindex $ys [expr {$i - 1}]]
            set bx [lindex $xs $i]
            set by [lindex $ys $i]
            set before [expr {abs($ax - $bx) + abs($ay - $by)}]
            set stop [expr {min($last, $i + $window)}]
            for {set j [expr {$i + 1}]} {$j <= $stop} {incr j} {
                set cx [lindex $xs $j]
                set cy [lindex $ys $j]
                set dx [lindex $xs [expr {$j + 1}]]
                set dy [lindex $ys [expr {$j + 1}]]
                set gain [expr {$before + abs($cx - $dx) + abs($cy - $dy)
                    - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
                if {$gain > 0} {
                    set xs [lreplace $xs $i $j {*}[lreverse [lrange $xs $i $j]]]
                    set ys [lreplace $ys $i $j {*}[lreverse [lrange $ys $i $j]]]
                    set order [lreplace $order $i $j {*}[lreverse [lrange $order $i $j]]]
                    incr gained $gain
                    set bx [lindex $xs $i]
                    set by [lindex $ys $i]
                    set before [expr {abs($ax - $bx) + abs($ay - $by)}]
                }
            }
        }
        if {$gained == 0} { break }
    }
    return [lrange $order 1 end-1]
}

# Remove a net that drives nothing, with the buffers and ties that fed only it
proc remove_dangling {net} {
    if {[llength [$net getBTerms]] > 0} { return }
    set driver ""
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { return }
        set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    if {$driver eq ""} { return }
    set master [$driver getMaster]
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    if {[$master isBlock] || $outputs != 1 || [$master findMTerm CLK] ne "NULL"} { return }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs { remove_dangling $input }
}

# Tell whether a flop is the first stage of a synchronizer
proc first_stage {name} {
    foreach pattern $::sync_first_stages {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Stitch the scan flops of some clocks into chains first to first + count - 1
# A single chain takes the clocks in the order given, and several chains split one clock into
# bands of equal length from south to north. A synchronizer's first stage is always followed by
# its own second stage, because a chain that ends on it fails the crossing check.
proc stitch_chains {clocks first count report_file} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    if {$count > 1 && [llength $clocks] != 1} {
        error "several chains need a single clock, not $clocks"
    }

    # Sort the scan flops by clock port
    set scan_flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] findMTerm SCD] eq "NULL"} { continue }
        lappend scan_flops $inst
        lappend domain([clock_port [$inst findITerm CLK]]) $inst
    }

    # Pair each synchronizer's first stage with the flop that takes its output
    set second_stages {}
    foreach inst $scan_flops {
        if {![first_stage [$inst getName]]} { continue }
        set loads {}
        foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] findMTerm SCD] ne "NULL"} {
                lappend loads [$iterm getInst]
            }
        }
        if {[llength $loads] != 1} {
            error "first stage [$inst getName] feeds [llength $loads] flops instead of one"
        }
        set next_stage([$inst getName]) [lindex $loads 0]
        lappend second_stages [[lindex $loads 0] getName]
    }

    # Make one item a flop, or a first stage with its second, at the flop's place
    foreach clock [array names domain] {
        set items($clock) {}
        foreach inst $domain($clock) {
            set name [$inst getName]
            if {$name in $second_stages} { continue }
            lassign [box_centre [$inst getBBox]] x y
            if {[info exists next_stage($name)]} {
                lappend items($clock) [list $x $y 2 [list $inst $next_stage($name)]]
            } else {
                lappend items($clock) [list $x $y 1 [list $inst]]
            }
        }
    }
    foreach clock $clocks {
        if {![info exists items($clock)]} { error "no scan flop is clocked from $clock" }
    }

    # Order the chains
    if {$count == 1} {
        set order {}
        foreach clock $clocks {
            set order [concat $order [order_region $items($clock)]]
        }
        set chain_order($first) $order
    } else {
        set indices {}
        for {set index $first} {$index < $first + $count} {incr index} {
            set y_in [lindex [box_centre [[$block findBTerm "scan_in\[$index\]"] getBBox]] 1]
            set y_out [lindex [box_centre [[$block findBTerm "scan_out\[$index\]"] getBBox]] 1]
            lappend indices [list $index [expr {$y_in + $y_out}]]
        }
        set bands [split_by_weight $items([lindex $clocks 0]) 1 $count]
        foreach entry [lsort -integer -index 1 $indices] band $bands {
            set chain_order([lindex $entry 0]) [order_region $band]
        }
    }

    # Connect each flop's scan input to the last flop's output, from scan_in to scan_out
    set report [open $report_file w]
    set total_wire 0
    set lines {}
    set ::scan_clock_changes {}
    for {set index $first} {$index < $first + $count} {incr index} {
        set in_port [$block findBTerm "scan_in\[$index\]"]
        set out_port [$block findBTerm "scan_out\[$index\]"]
        if {$in_port eq "NULL" || $out_port eq "NULL"} { error "scan ports of chain $index are missing" }
        set chain_order($index) [shorten_path $chain_order($index) [box_centre [$in_port getBBox]] \
            [box_centre [$out_port getBBox]] 50]
        set previous [$in_port getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in\[$index\]"]
            $in_port connect $previous
        }
        lassign [box_centre [$in_port getBBox]] last_x last_y
        set wire 0
        set flops {}
        set chain_clocks {}
        set last_clock ""
        foreach item $chain_order($index) {
            foreach inst [lindex $item 3] {
                set clock [clock_port [$inst findITerm CLK]]
                if {$last_clock ne "" && $clock ne $last_clock} {
                    lappend ::scan_clock_changes [$inst getName]
                }
                if {$clock ni $chain_clocks} { lappend chain_clocks $clock }
                set last_clock $clock
                set scan_data [$inst findITerm SCD]
                $scan_data disconnect
                $scan_data connect $previous
                set previous [[$inst findITerm Q] getNet]
                lassign [box_centre [$inst getBBox]] x y
                set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
                set last_x $x
                set last_y $y
                lappend flops [list [$inst getName] $clock $x $y]
            }
        }
        if {[llength $flops] == 0} { error "chain $index has no flops" }
        set old [$out_port getNet]
        if {$old ne "NULL"} {
            $out_port disconnect
            remove_dangling $old
        }
        $out_port connect $previous
        lassign [box_centre [$out_port getBBox]] x y
        set wire [expr {($wire + abs($x - $last_x) + abs($y - $last_y)) / double($dbu)}]
        set total_wire [expr {$total_wire + $wire}]

        set last_name [lindex $flops end 0]
        if {[first_stage $last_name]} { error "chain $index ends on first stage $last_name" }
        set length($index) [llength $flops]
        set summary($index) [format "%5d %7d %9.0f  %-14s %s" $index [llength $flops] $wire [join $chain_clocks ,] $last_name]
        lappend lines "" "Chain $index: scan_in\[$index\] to scan_out\[$index\], [llength $flops] flops"
        set position 0
        foreach flop $flops {
            lassign $flop name clock x y
            lappend lines [format "%6d  %-9s %9.2f %8.2f  %s" [incr position] $clock \
                [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $name]
        }
    }

    # List the scan flops of other clocks, which keep shifting their own output
    set stitched 0
    foreach index [array names length] { incr stitched $length($index) }
    set left {}
    foreach clock [array names domain] {
        if {$clock in $clocks} { continue }
        foreach inst $domain($clock) { lappend left [list [$inst getName] $clock] }
    }

    puts $report "Scan chains of [$block getName] stitched by placement"
    puts $report ""
    puts $report "scan flops          [llength $scan_flops]"
    puts $report "stitched            $stitched"
    puts $report "not stitched        [llength $left]"
    puts $report "first stages paired [llength $second_stages]"
    puts $report [format "chain wire          %.0f um" $total_wire]
    puts $report ""
    puts $report "chain  length   wire_um  clocks          last flop"
    foreach index [lsort -integer [array names summary]] { puts $report $summary($index) }
    foreach entry $left {
        puts $report "not stitched: [lindex $entry 0] on [lindex $entry 1]"
    }
    foreach line $lines { puts $report $line }
    close $report

    set lengths [lmap index [lsort -integer [array names length]] {set length($index)}]
    puts [format "Stitched %d flops into %d chains (lengths %s), %.0f um of chain wire" \
        $stitched $count [lsort -unique -integer $lengths] $total_wire]
    if {[llength $left] > 0} {
        puts "[llength $left] scan flops on other clocks are not stitched"
    }
}

# Report timing in scan shift from the level's shift SDC
# The shift SDC is read over the functional one, which it overrides clock by clock, so this runs last.
proc report_shift_timing {report} {
    set shift_sdc [file rootname $::env(SDC)]_shift.sdc
    if {![file exists $shift_sdc]} { return }
    read_sdc $shift_sdc
    estimate_parasitics -placement
    report_worst_slack -max > $report
    report_worst_slack -min >> $report
    report_tns -max >> $report
    report_tns -min >> $report
    report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} >> $report
    foreach name $::scan_clock_changes {
        set file [open $report a]
        puts $file "\nChain path that changes clock into $name"
        close $file
        report_checks -path_delay min_max -to [get_pins $name/SCD] -fields {slew cap fanout} >> $report
    }
    puts "Shift mode:"
    report_worst_slack -max
    report_worst_slack -min
}

# Place, repair and report a level
# List the instances of memories and hard blocks
proc block_instances {} {
    set blocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend blocks $inst
        }
    }
    return $blocks
}

# Drive the clock pins of the SRAMs that match one of the patterns from the branch above their own leaf buffers
# The tree builder gives every SRAM a leaf of its own, which reached the clock pin about 0.6 ns after the clock of the
# SRAM's output registers and left the read path no room. Removing that leaf makes the SRAM clock early instead.
proc advance_memory_clocks {patterns} {
    set advanced 0
    set moved {}
    foreach inst [block_instances] {
        set master [[$inst getMaster] getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $master]} { set matched 1 }
        }
        if {!$matched} {
            continue
        }
        set pin [$inst findITerm A_CLK]
        if {$pin eq "NULL" || $pin eq ""} {
            continue
        }
        set net [$pin getNet]
        set driver ""
        set sinks 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr sinks
            }
        }
        if {$driver eq "" || $sinks != 1 || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            continue
        }
        set upstream [[$driver findITerm A] getNet]
        $pin disconnect
        $pin connect $upstream
        lappend moved "[$inst getName]/A_CLK"
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr advanced
    }
    puts "Moved $advanced SRAM clock pins above their leaf buffers"

    # Give a moved pin a buffer of its own where the branch above would reach it slowly
    # The branch above a leaf can span several hundred um, and on one core the west slot memory's
    # clock pin, hung on such a branch, reached a slew of 1.07 ns once routed, which put 1.14 ns of
    # setup time on its data pins. A buffer beside the pin costs one buffer delay of the advance.
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set buffered 0
    foreach pin $moved {
        set slew [get_property [get_pins $pin] slew_max]
        if {$slew > $::memory_clock_slew} {
            set name memclk_$buffered
            insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pin] -buffer_name $name -net_name ${name}_net
            puts [format "Buffered the clock of %s at an estimated slew of %.3f ns" $pin $slew]
            incr buffered
        }
    }
    if {$buffered > 0} {
        detailed_placement
        estimate_parasitics -placement
    }
}

# Constant value of a net that a tie cell drives through buffers and inverters, or "" if none
# Timing-driven placement buffers the synthesized tie nets across the core, in chains of over 30
# buffers and inverters.
proc tie_value {net} {
    set inverted 0
    for {set depth 0} {$depth < 128} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set master [[$driver getMaster] getName]
        if {$master eq "sg13g2_tielo"} { return $inverted }
        if {$master eq "sg13g2_tiehi"} { return [expr {1 - $inverted}] }
        if {[string match sg13g2_inv_* $master]} {
            set inverted [expr {1 - $inverted}]
        } elseif {![string match sg13g2_buf_* $master]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return "" }
    }
    return ""
}

# Tie the memories' constant pins in groups of eight neighbours
# Repair gives each load of a tie net a tie cell of its own, which made 4,319 tie cells for the
# BIST and delay pins of the 23 memories, 1.5% of the core's cell area. One tie cell beside each
# group of eight neighbouring pins of one value serves them, as the spares' ties do. The new ties
# and their nets are dont_touch, so that repair leaves them whole.
proc tie_memory_pins {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set gap [expr {int(12.0 * [$block getDbUnitsPerMicron])}]
    set ties 0
    set pins 0
    set tie_cells {}
    set tie_nets {}
    set old_nets {}
    foreach inst [$block getInsts] {
        if {![string match RM_IHPSG13_* [[$inst getMaster] getName]]} { continue }
        set box [$inst getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]

        # Sort the constant pins by value and position along the pin edge
        set groups [dict create]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} { continue }
            set value [tie_value [$iterm getNet]]
            if {$value eq ""} { continue }
            set pin [$iterm getBBox]
            dict lappend groups $value [list [lindex [box_centre $pin] 0] [$pin yMin] $iterm]
        }

        # One tie cell for every eight pins, outside the pin edge's keep-out
        dict for {value entries} $groups {
            set master [$db findMaster [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
            set output [expr {$value ? "L_HI" : "L_LO"}]
            set entries [lsort -integer -index 0 $entries]
            for {set first 0} {$first < [llength $entries]} {incr first 8} {
                set group [lrange $entries $first [expr {$first + 7}]]
                set x [lindex $group [expr {[llength $group] / 2}] 0]
                set y [lindex $group 0 1]
                set y [expr {$y < $middle ? [$box yMin] - $gap : [$box yMax] + $gap}]
                set name memory_tie_$ties
                set tie [odb::dbInst_create $block $master $name]
                $tie setLocation $x $y
                $tie setPlacementStatus PLACED
                set net [odb::dbNet_create $block ${name}_net]
                [$tie findITerm $output] connect $net
                foreach entry $group {
                    set iterm [lindex $entry 2]
                    lappend old_nets [[$iterm getNet] getName]
                    $iterm disconnect
                    $iterm connect $net
                    incr pins
                }
                lappend tie_cells $name
                lappend tie_nets ${name}_net
                incr ties
            }
        }
    }

    # Remove the ties and buffers that now drive nothing
    foreach name [lsort -unique $old_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} { remove_dangling $net }
    }
    if {$ties > 0} {
        set_dont_touch [get_cells $tie_cells]
        set_dont_touch [get_nets $tie_nets]
    }
    global_connect
    puts "Tied $pins memory pins with $ties tie cells"
}

# Put each memory output register beside the pin that it samples
# The 512x64 memory's clock-to-output leaves about 0.6 ns of the period, so the wire to its register must stay short.
proc place_memory_registers {} {
    if {![info exists ::keepout_pin]} {
        puts "No memory keep-out is set for this level, so no memory registers are placed"
        return
    }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [block_instances] {
        regsub {\.gen_\w+\.u_macro$} [$inst getName] "" wrapper
        set memory($wrapper) $inst
    }
    set gap [expr {round(($::keepout_pin + 1.0) * $dbu)}]
    set moved 0
    foreach inst [$block getInsts] {
        if {![regexp {^(.*\.u_sram)\.read_data\\?\[(\d+)\\?\]} [$inst getName] -> wrapper bit]} {
            continue
        }
        if {![info exists memory($wrapper)]} {
            error "no memory found for [$inst getName]"
        }
        set macro $memory($wrapper)
        set pin [[$macro findITerm "A_DOUT\[$bit\]"] getBBox]
        set outline [$macro getBBox]
        set height [[$inst getMaster] getHeight]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
        if {[$macro getOrient] eq "MX"} {
            set y [expr {[$outline yMax] + $gap}]
        } else {
            set y [expr {[$outline yMin] - $gap - $height}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    puts "Placed $moved memory output registers beside their memories"
}

# Move each clock gate to the centre of the registers that it drives
proc place_clock_gates {report_file} {
    set block [ord::get_db_block]
    set report [open $report_file w]
    set moved 0
    foreach inst [$block getInsts] {
        if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} { continue }
        set net [[$inst findITerm GCLK] getNet]
        set count 0
        set sum_x 0
        set sum_y 0
        set drives_block 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { continue }
            if {[[[$iterm getInst] getMaster] isBlock]} { set drives_block 1 }
            set box [[$iterm getInst] getBBox]
            incr count
            set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
            set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
        }
        if {$count == 0} {
            error "clock gate [$inst getName] drives no register"
        }

        # A gate in front of a hardened block stays where its floorplan put it
        if {$drives_block} {
            puts $report [format "%-60s drives a block and stays" [$inst getName]]
            continue
        }
        set x [expr {$sum_x / $count}]
        set y [expr {$sum_y / $count}]
        set before [$inst getLocation]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        puts $report [format "%-60s %4d sinks  moved from %s to %d %d" [$inst getName] $count $before $x $y]
        incr moved
    }
    close $report
    puts "Placed $moved clock gates at the centre of their registers"
}

proc place_level {scan_clocks first_chain chain_count} {
    global build place_density place_timing_driven route_adjustment
    set_dont_use $::dont_use

    # Keep each synchronizer's first stage wired straight to its second until the chains are stitched
    # Timing-driven placement buffered the labeler reset's first-stage net once, and the stitching then
    # found no second stage behind it.
    set first_stage_nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[first_stage [$inst getName]]} {
            lappend first_stage_nets [[[$inst findITerm Q] getNet] getName]
        }
    }
    set_dont_touch [get_nets $first_stage_nets]

    # Run global placement
    set start [clock seconds]
    if {$place_timing_driven} {
        global_placement -timing_driven -density $place_density
    } else {
        global_placement -density $place_density
    }
    puts "Global placement took [expr {[clock seconds] - $start}] s"
    unset_dont_touch [get_nets $first_stage_nets]

    # Stitch the chains along the placement, then place again with their nets
    # The second pass took the block's global-route overflow from 284 to 242 tracks.
    stitch_chains $scan_clocks $first_chain $chain_count $build/reports/scan_chains.rpt
    set second [clock seconds]
    global_placement -incremental -density $place_density
    puts "Incremental placement took [expr {[clock seconds] - $second}] s"
    place_memory_registers
    place_clock_gates $build/reports/clock_gates.rpt

    # Spare cells beside the logic, out of the chains, legalized with the rest
    place_spares $build/reports/spares.rpt
    tie_memory_pins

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
    write_verilog $build/4_place.v

    # Report congestion by a global route
    foreach {layer adjustment} $route_adjustment {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    set start [clock seconds]
    global_route -allow_congestion -congestion_report_file $build/reports/congestion.rpt -verbose
    puts "Global routing took [expr {[clock seconds] - $start}] s"

    report_shift_timing $build/reports/place_shift_timing.rpt
}

# Library names and wire capacitance of each corner
# Sign-off extracts the slow corner with 12% more capacitance and the fast one with 12% less.
array set corner_suffix {
    slow {stdcell slow_1p08V_125C macro slow_1p08V_125C capacitance 1.12}
    typ  {stdcell typ_1p20V_25C macro typ_1p20V_25C capacitance 1.0}
    fast {stdcell fast_1p32V_m40C macro fast_1p32V_m55C capacitance 0.88}
}

# Read timing views of one corner, or of several under their own names
# A hardened block's view is named by its slow corner, and the others lie beside it.
proc read_corner_views {corners} {
    if {[llength $corners] > 1} { define_corners {*}$corners }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        array set suffix $::corner_suffix($corner)
        read_liberty {*}$option $::platform/lib/sg13g2_stdcell_$suffix(stdcell).lib
        foreach macro [used_macros] {
            read_liberty {*}$option $::sram_dir/lib/${macro}_$suffix(macro).lib
        }
        if {[info exists ::env(BLOCK_LIB)]} {
            foreach lib $::env(BLOCK_LIB) {
                read_liberty {*}$option [regsub {_slow\.lib$} $lib _$corner.lib]
            }
        }
    }
}

# Open a stage with the timing views of some corners
proc open_corner_stage {name corners} {
    read_corner_views $corners
    read_db $::build/$name.odb
    read_sdc $::env(SDC)
    set_parasitics
}

# Open a stage behind the clock tree
# The SDC budgets the ports from the mean clock arrival only once clock_tree_built is set.
proc open_clocked_stage {name {corners slow}} {
    set ::clock_tree_built 1
    open_corner_stage $name $corners
    set_propagated_clock [all_clocks]
}

# Count the instances of cells whose names match a pattern
proc count_cells {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} { incr count }
    }
    return $count
}

# Write the figures of a stage to its report and the log
proc report_stage {name {corners {}}} {
    set file $::build/reports/$name.rpt
    set block [ord::get_db_block]
    set cells 0
    set fill 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} { continue }
        if {[string match sg13g2_fill_* $master] || [string match sg13g2_decap_* $master]} {
            incr fill
        } else {
            incr cells
        }
    }
    set report [open $file w]
    puts $report "cells            $cells"
    puts $report "fill cells       $fill"
    puts $report "buffers          [count_cells sg13g2_buf_*]"
    puts $report "delay cells      [count_cells sg13g2_dlygate*]"
    puts $report "antenna diodes   [count_cells sg13g2_antennanp]"
    close $report

    set options {{}}
    if {$corners ne ""} {
        set options [lmap corner $corners { list -corner $corner }]
    }
    foreach option $options {
        set handle [open $file a]
        puts $handle "corner [lindex $option 1]"
        close $handle
        report_worst_slack -max {*}$option >> $file
        report_tns -max {*}$option >> $file
        report_worst_slack -min {*}$option >> $file
        report_tns -min {*}$option >> $file
    }
    report_design_area >> $file
    report_clock_skew >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $file
    report_checks -path_delay min -group_path_count 3 >> $file

    set handle [open $file]
    foreach line [split [read $handle] \n] {
        if {[regexp {^(corner|worst slack|tns|cells|fill|buffers|delay|antenna|Design area)} $line]} { puts "$name: $line" }
    }
    close $handle
}

# Extract the routed wires and annotate the timer with them, corner by corner
# The extraction reaches the timer only through a SPEF file. Each corner reads a copy whose
# capacitance unit carries the corner's scale.
proc extract_wires {name corners} {
    set spef $::build/$name.spef
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    set handle [open $spef]
    set text [read $handle]
    close $handle
    foreach corner $corners {
        array set suffix $::corner_suffix($corner)
        set scaled $::build/$name.$corner.spef
        set handle [open $scaled w]
        puts -nonewline $handle [regsub -line {^\*C_UNIT .*$} $text "*C_UNIT $suffix(capacitance) PF"]
        close $handle
        read_spef {*}[expr {[llength $corners] > 1 ? [list -corner $corner] : {}}] $scaled
        file delete $scaled
    }
}

# Put an antenna diode on a net near a point, for the legalizer to place
proc place_diode {name net x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_antennanp] $name]
    [$inst findITerm A] connect $net
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Count the entries of a router report, none when the router wrote no report
proc count_report_entries {report} {
    if {![file exists $report]} { return 0 }
    set handle [open $report]
    set entries [regexp -all {violation type} [read $handle]]
    close $handle
    return $entries
}

# Route in detail on eight threads
# The time limit ends a route that does not converge, with its violations in the report.
proc route_in_detail {} {
    global build
    set_thread_count 8
    detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1 -droute_time_limit 3600
    set_thread_count 4
}

# Route globally and count the gcell edges over capacity
# Only gcell edges over capacity are listed in the congestion report, and the router writes no
# report at all when nothing overflows.
proc route_globally {report} {
    file delete $report
    global_route -allow_congestion -congestion_report_file $report -verbose
    return [count_report_entries $report]
}

# Repair on extracted wires and route the changes
# Long nets that detour around the memories come out slower and heavier once extracted than on
# the global routes. The wires are scaled per corner as sign-off scales them, and slew, load and
# setup keep margins on top.
proc repair_extracted {round} {
    global build
    set start [clock seconds]
    extract_wires 6_route_eco {slow fast}
    report_stage route_extracted_$round
    global_route -start_incremental
    repair_design -slew_margin 20 -cap_margin 20
    repair_timing -setup -setup_margin 0.2 -repair_tns 100
    repair_timing -hold -hold_margin $::route_hold_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/route_congestion_eco.rpt
    route_in_detail
    puts "Repair on extracted wires, round $round, took [expr {[clock seconds] - $start}] s"
}

# Route a level whose antenna diodes are placed, repair it, and save the stage
proc route_level {} {
    global build route_adjustment

    # Stop at an overflow that detailed routing is unlikely to clear
    # On cls_core it cleared 613 overflowing gcell edges in under a minute. The clock gates of release
    # 1.3 give the core's tree about twice the wire, and its routing stage starts at about 1,150 edges,
    # most of them on TopMetal1 across the feature memories. With the loader's park ring the stage
    # started at 1,786 edges, 1,227 of them on TopMetal1, and with the memories' pins tied in groups
    # at 2,015, 1,408 on TopMetal1, where the global router counts half the tracks. Both times the
    # lower layers held under 850, and detailed routing cleared every edge in 93 to 189 s with no
    # violation. The 30 shorts seen at 1,542 edges came from a placement at density 0.80 that
    # crowded Metal2 and Metal3 around the labeler; the core is now placed at 0.70.
    set route_overflow_limit 2500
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
    repair_timing -hold -hold_margin $::route_hold_margin
    detailed_placement
    global_route -end_incremental -congestion_report_file $build/reports/route_congestion_repaired.rpt
    puts "Repair on global routes took [expr {[clock seconds] - $start}] s"
    estimate_parasitics -global_routing
    report_stage global_route_repaired

    # Repair antennas ahead of detailed routing
    # The margin covers the wires that detailed routing adds beyond the guides.
    repair_antennas sg13g2_antennanp -ratio_margin 30
    check_placement -report_file_name $build/reports/route_check_placement.rpt

    set start [clock seconds]
    route_in_detail
    puts "Detailed routing took [expr {[clock seconds] - $start}] s"

    # Repair on extracted wires twice
    repair_extracted 1
    repair_extracted 2

    # Repair the antennas that remain, once
    set antennas [check_antennas -report_file $build/reports/route_antenna.rpt]
    if {$antennas > 0} {
        puts "Repairing $antennas antenna violations"
        repair_antennas sg13g2_antennanp
        route_in_detail
        set antennas [check_antennas -report_file $build/reports/route_antenna.rpt]
    }

    set violations [count_report_entries $build/reports/route_drc.rpt]
    puts "Routing left $violations violations and $antennas antenna violations"
    save_stage 6_route
    # The routed layout as it stands before any ECO, which sign-off's frozen check compares with
    write_def $build/6_route.def
}

# Fill the rows, check the routes once more and write the final files of a level
proc finish_level {} {
    global build

    # Fill the rows with filler cells alone
    # Decap cells break rule M1.b of the kit's deck, so they are left out.
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    write_final_files
}

# Check the placement, routes and antennas, save 7_final and write the final files
proc write_final_files {} {
    global build
    check_placement -report_file_name $build/reports/final_check_placement.rpt

    # Check the routes and antennas once more
    drt::check_drc -output_file $build/reports/final_drc.rpt
    if {![file exists $build/reports/final_drc.rpt]} {
        error "the router wrote no DRC report"
    }
    set violations [count_report_entries $build/reports/final_drc.rpt]
    set antennas [check_antennas -report_file $build/reports/final_antenna.rpt]
    puts "Final layout has $violations routing violations and $antennas antenna violations"

    # Write the final files before extraction, which drops the router's patches
    save_stage 7_final
    write_def $build/final.def
    write_verilog -remove_cells {sg13g2_fill_*} $build/final.v

    # Report the slow corner on extracted wires
    extract_wires final slow
    report_stage final
    set report [open $build/reports/final.rpt a]
    puts $report "routing violations $violations"
    puts $report "antenna violations $antennas"
    close $report
}

# Mean late arrival of a clock at the clock pins of the level's own registers, in ns
# Memories and hard blocks are left out. With several corners loaded it is that of the slowest.
proc register_clock_latency {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
        if {$master ne "NULL" && [$master isBlock]} { continue }
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
        incr count
    }
    if {$count == 0} { error "register_clock_latency: $clock reaches no register" }
    return [expr {$sum / $count}]
}

# Delay the sinks of a clock by a chain of buffers until its registers' mean latency reaches a target
# Each buffer goes in front of the loads that the last one drove. The chain stops once half of the last
# step would overshoot the target, the first step taken as 0.13 ns. Returns the number of buffers.
proc delay_clock_to {clock loads target name} {
    set count 0
    set step 0.13
    set latency [register_clock_latency $clock]
    while {$latency + $step / 2 < $target} {
        set buffer [insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads \
            -buffer_name ${name}_$count -net_name ${name}_$count]
        estimate_parasitics -placement
        set later [register_clock_latency $clock]
        set step [expr {$later - $latency}]
        if {$step <= 0} { error "delay_clock_to: a buffer did not delay $clock" }
        set loads [list [$buffer findITerm A]]
        set latency $later
        incr count
    }
    puts [format "%s: %d delay buffers, register latency %.3f ns against %.3f ns" $clock $count $latency $target]
    return $count
}
