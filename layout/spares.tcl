# Spare cells for later metal-only changes
#
# Each level's settings.tcl names its spare kits and the groups of logic that get them:
#
#   spare_kits    kit name -> list of {cell count}
#   spare_groups  list of {group kit count pattern...}: count kits spread over the cells whose
#                 instance names match one of the glob patterns
#
# A group's placed cells are cut into count parts of equal size, each part in two along its
# longer side until there are enough, and one kit goes to the middle cell of each part, so the
# kits follow the logic that they sit beside. Every input pin is tied low by a tie cell of its
# kit, with at most eight pins a tie. A spare flop's clock pin is on its domain's tree: it joins
# the clock net that most of the group's own flops use before the tree is built, and its reset
# pin is tied low, so it holds zero. Outputs stay open. Instances are named
# spare_<group>_<kit number>_<cell>_<index>, their ties spare_<group>_<kit number>_tie_<index>.
#
# The spares are made after the scan chains are stitched, so they stay out of them. The
# combinational spares and the ties are marked dont_touch, so that no repair uses them; the
# flops are not, because the tree builder stops at a dont_touch sink.

# Middle cell of a list of {x y} points, by x then y
proc spare_middle {points} {
    set sorted [lsort -real -index 0 $points]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# Cut points {x y} into count parts of near-equal size, each cut across the longer side
proc spare_parts {points count} {
    if {$count <= 1 || [llength $points] < 2} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set first [expr {$count / 2}]
    set cut [expr {round(double([llength $sorted]) * $first / $count)}]
    return [concat [spare_parts [lrange $sorted 0 $cut-1] $first] \
                [spare_parts [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Clock net that most flops among some instances use, or "" when they hold no flop
proc spare_clock_net {insts} {
    array set uses {}
    foreach inst $insts {
        set pin [$inst findITerm CLK]
        if {$pin eq "NULL" || $pin eq ""} { continue }
        set net [$pin getNet]
        if {$net eq "NULL"} { continue }
        set name [$net getName]
        set nets($name) $net
        incr uses($name)
    }
    set best ""
    set most 0
    foreach name [array names uses] {
        if {$uses($name) > $most} {
            set most $uses($name)
            set best $nets($name)
        }
    }
    return $best
}

# Make one kit at a point: its cells, their ties and the flops' clock
# Returns the number of cells made, ties included.
proc spare_kit {prefix cells x y clock_net} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set tie_master [$db findMaster sg13g2_tielo]
    set made 0
    set tie_net ""
    set tie_pins 8
    set ties 0
    foreach {cell count} $cells {
        set master [$db findMaster sg13g2_$cell]
        if {$master eq "NULL"} { error "spare_kit: no cell sg13g2_$cell" }
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master ${prefix}_${cell}_$index]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr made
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} { continue }
                set iterm [$inst findITerm [$mterm getName]]
                if {[$mterm getName] eq "CLK"} {
                    if {$clock_net eq ""} { error "spare_kit: $prefix has a flop but its group has no clock" }
                    $iterm connect $clock_net
                    continue
                }
                # A new tie once the last one drives eight pins
                if {$tie_pins == 8} {
                    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$ties]
                    $tie setLocation $x $y
                    $tie setPlacementStatus PLACED
                    set tie_net [odb::dbNet_create $block ${prefix}_lo_$ties]
                    [$tie findITerm L_LO] connect $tie_net
                    lappend ::spare_tie_nets ${prefix}_lo_$ties
                    lappend ::spare_fixed ${prefix}_tie_$ties
                    incr ties
                    incr made
                    set tie_pins 0
                }
                $iterm connect $tie_net
                incr tie_pins
            }
            if {[$inst findITerm CLK] eq "NULL"} {
                lappend ::spare_fixed ${prefix}_${cell}_$index
            }
        }
    }
    return $made
}

# Place every level's kits by its settings, and report them
proc place_spares {report_file} {
    global spare_kits spare_groups
    set block [ord::get_db_block]
    set ::spare_tie_nets {}
    set ::spare_fixed {}
    set report [open $report_file w]
    puts $report [format "%-14s %-10s %5s %7s %9s  %s" group kit kits cells area_um2 "clock net"]
    set total_cells 0
    set total_area 0.0
    set all [$block getInsts]
    foreach entry $spare_groups {
        set patterns [lassign $entry group kit count]
        # The group's placed cells, found by their instance names
        set members {}
        foreach inst $all {
            set name [string map {\\ {}} [$inst getName]]
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    lappend members $inst
                    break
                }
            }
        }
        if {[llength $members] < $count} {
            error "place_spares: group $group matches [llength $members] cells for $count kits"
        }
        set points [lmap inst $members {
            lassign [$inst getLocation] x y
            list $x $y
        }]
        set clock_net ""
        foreach {cell number} $spare_kits($kit) {
            if {$cell eq "dfrbp_1"} { set clock_net [spare_clock_net $members] }
        }
        set cells 0
        set number 0
        foreach part [spare_parts $points $count] {
            lassign [spare_middle $part] x y
            incr cells [spare_kit spare_${group}_$number $spare_kits($kit) $x $y $clock_net]
            incr number
        }
        set area 0.0
        foreach inst [$block getInsts] {
            if {[string match spare_${group}_* [$inst getName]]} {
                set master [$inst getMaster]
                set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
            }
        }
        set clock_name [expr {$clock_net eq "" ? "-" : [$clock_net getName]}]
        puts $report [format "%-14s %-10s %5d %7d %9.1f  %s" $group $kit $count $cells $area $clock_name]
        incr total_cells $cells
        set total_area [expr {$total_area + $area}]
    }

    # Keep repair away from the combinational spares and their ties
    set_dont_touch [get_cells $::spare_fixed]
    set_dont_touch [get_nets $::spare_tie_nets]
    global_connect

    # Share of the level's standard-cell area
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match spare_* [$inst getName]]} { continue }
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1.0e6}]
    }
    set share [expr {100.0 * $total_area / $cell_area}]
    puts $report [format "total: %d cells, %.1f um2, %.2f%% of the %.0f um2 of other standard cells" \
        $total_cells $total_area $share $cell_area]
    close $report
    puts [format "Placed %d spare cells, %.1f um2, %.2f%% of the other standard-cell area" $total_cells $total_area $share]
}
