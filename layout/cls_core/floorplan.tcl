# cls_core floorplan

source $::env(LAYOUT_DIR)/../common.tcl

read_physical
read_views
read_verilog $::env(NETLIST)
link_design cls_core
read_sdc $::env(SDC)
set_dont_use $dont_use

# Make the outline and rows
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_cell_tracks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Sort the memories by function
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    set name [$inst getName]
    if {[regexp {gen_bank\\?\[(\d+)\\?\]} $name -> index]} {
        set bank($index) $inst
    } elseif {[regexp {gen_slot\\?\[(\d+)\\?\]} $name -> index]} {
        set slot($index) $inst
    } elseif {[regexp {gen_feature\\?\[(\d+)\\?\]} $name -> index]} {
        set feature($index) $inst
    } elseif {[regexp {gen_runs\\?\[(\d+)\\?\]} $name -> index]} {
        set runs($index) $inst
    } elseif {[regexp {u_labels} $name]} {
        set labels $inst
    } else {
        error "memory $name has no place in the floorplan"
    }
}
if {[array size bank] != 16 || [array size slot] != 2 || [array size feature] != 2 ||
    [array size runs] != 2 || ![info exists labels]} {
    error "expected 16 banks, 2 slots, 2 feature tables, 2 line-run memories and 1 label table"
}

proc width_of {inst} { expr {[[$inst getMaster] getWidth] / double($::dbu)} }
proc height_of {inst} { expr {[[$inst getMaster] getHeight] / double($::dbu)} }

# Place a memory with its pin edge facing south or north, and keep cells off its edges
# Every memory has its pins on the bottom edge of its LEF, so MX turns them north.
proc place_memory {inst x y pin_side} {
    set x [expr {$::core_x0 + floor(($x - $::core_x0) / 0.48 + 1e-6) * 0.48}]
    set x_dbu [expr {round($x * $::dbu)}]
    set y_dbu [expr {round($y * $::dbu)}]
    $inst setOrient [expr {$pin_side eq "south" ? "R0" : "MX"}]
    $inst setLocation $x_dbu $y_dbu
    $inst setPlacementStatus FIRM

    set box [$inst getBBox]
    set pin [expr {round($::keepout_pin * $::dbu)}]
    set other [expr {round($::keepout_other * $::dbu)}]
    set below [expr {$pin_side eq "south" ? $pin : $other}]
    set above [expr {$pin_side eq "north" ? $pin : $other}]
    odb::dbBlockage_create $::block [expr {[$box xMin] - $other}] [expr {[$box yMin] - $below}] \
        [expr {[$box xMax] + $other}] [expr {[$box yMax] + $above}]
    puts [format "  %-55s %9.2f %8.2f  pins %s" [$inst getName] $x $y $pin_side]
}

puts "Placing memories"

# Place the dictionary banks in the east, four rows of four
# Bank b serves lane b, and its lane sits in the channel that the bank faces.
# North channel, lanes 0 to 7: row N1 (banks 0-3, on the north edge, pins south) and row N2 (banks 4-7, pins north).
# South channel, lanes 8 to 15: row S1 (banks 8-11, on the south edge, pins north) and row S2 (banks 12-15, pins south).
# Rows run west to east, so lanes 0, 4, 8 and 12 lie at the west end beside the front end.
# Four rows of 191.34 um and the 10 um between N2 and S2 take 775.36 of the core's 1,323 um, which
# leaves two lane channels of 273.82 um between pin edges (253.82 um of rows inside the keep-outs)
# instead of the 285 um of the first estimate.
set bank_width [width_of $bank(0)]
set bank_height [height_of $bank(0)]
set middle [expr {($core_y0 + $core_y1) / 2.0}]
set row_y(N1) [expr {$core_y1 - $bank_height}]
set row_y(N2) [expr {$middle + $keepout_other}]
set row_y(S2) [expr {$middle - $keepout_other - $bank_height}]
set row_y(S1) $core_y0
set lane_channel [expr {$row_y(N1) - $row_y(N2) - $bank_height}]
puts [format "Lane channels are %.2f um high between pin edges" $lane_channel]

for {set b 0} {$b < 16} {incr b} {
    set column [expr {$b % 4}]
    set row [lindex {N1 N2 S1 S2} [expr {$b / 4}]]
    set x [expr {$core_x1 - $bank_width - (3 - $column) * $bank_pitch}]
    set side [expr {$row in {N1 S2} ? "south" : "north"}]
    place_memory $bank($b) $x $row_y($row) $side
}
set east_edge [expr {$core_x1 - $bank_width - 3 * $bank_pitch}]

# Stack the front-end memories in column A from the north edge down
# label table (pins south) | north channel | slot 0 (north) | slot 1 (south) | middle channel |
# feature 0 (north) | feature 1 (south) | south channel down to the core edge
# The rows snap the core to 7.56-1330.56 um (1,323 um), and the stack takes 118.78 + 2 x 191.34 +
# 2 x 118.78 um of memory and 2 x 10 um between back-to-back pairs, 759.02 um in all. That leaves
# 563.98 um for the three channels: 180 north, 200 middle and 183.98 south. The middle channel lies
# between the two lane channels, and the south one at the record pins.
set north_channel 180
set middle_channel 200
set labels_height [height_of $labels]
set slot_height [height_of $slot(0)]
set feature_height [height_of $feature(0)]

set labels_y [expr {$core_y1 - $labels_height}]
set slot0_y [expr {$labels_y - $north_channel - $slot_height}]
set slot1_y [expr {$slot0_y - 2 * $keepout_other - $slot_height}]
set feature0_y [expr {$slot1_y - $middle_channel - $feature_height}]
set feature1_y [expr {$feature0_y - 2 * $keepout_other - $feature_height}]
set south_channel [expr {$feature1_y - $core_y0}]
puts [format "Front-end channels: north %.2f, middle %.2f, south %.2f um" $north_channel $middle_channel $south_channel]
if {$south_channel < 100} {
    error "the south channel of the front end is too small"
}

place_memory $labels $core_x0 $labels_y south
place_memory $slot(0) $core_x0 $slot0_y north
place_memory $slot(1) $core_x0 $slot1_y south
place_memory $feature(0) $core_x0 $feature0_y north
place_memory $feature(1) $core_x0 $feature1_y south

# Place the line-run memories in column B, facing the north channel beside the labeler
set column_b [expr {$core_x0 + [width_of $labels] + 2 * $keepout_other + 0.48}]
place_memory $runs(0) $column_b [expr {$core_y1 - [height_of $runs(0)]}] south
place_memory $runs(1) $column_b $slot0_y north

set column_b_edge [expr {$column_b + [width_of $runs(0)] + $keepout_other}]
puts [format "Logic column between front end and banks: %.2f um wide" [expr {$east_edge - $keepout_other - $column_b_edge}]]
if {$east_edge - $keepout_other <= $column_b_edge} {
    error "front end and banks overlap"
}

# Cut the rows at the memory keep-outs
cut_rows -halo_width_x $keepout_other -halo_width_y $keepout_other -row_min_width 20

# Put the pins where release 1.2 has them
# Release 1.3 is built anew with release 1.2's abstract, so the chip's integration stays as it is.
place_released_pins $::env(LAYOUT_DIR)/release-1.2.def

report_design_area
save_stage 1_floorplan
