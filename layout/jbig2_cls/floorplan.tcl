# jbig2_cls floorplan

source $::env(LAYOUT_DIR)/../common.tcl

read_physical
read_views
read_verilog $::env(NETLIST)
link_design jbig2_cls
read_sdc $::env(SDC)
set_dont_use $dont_use

# Make the outline
set block_x [expr {$always_on_width + $block_inset}]
initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_cell_tracks

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place the hard block 10 um inside the die edges
set core_blocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend core_blocks $inst }
}
if {[llength $core_blocks] != 1} {
    error "expected exactly one hard block, found [llength $core_blocks]"
}
set core_block [lindex $core_blocks 0]
$core_block setOrient R0
$core_block setLocation [expr {round($block_x * $dbu)}] [expr {round($block_inset * $dbu)}]
$core_block setPlacementStatus FIRM
set box [$core_block getBBox]
puts [format "Placed %s at %.2f %.2f to %.2f %.2f" [$core_block getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
if {[$box xMax] > round(($die_width - $block_inset) * $dbu) || [$box yMax] > round(($die_height - $block_inset) * $dbu)} {
    error "the block does not fit the die with its inset"
}

# Keep rows and core in the always-on column only
# The core ends 2 um short of the block, so that the column's straps keep clear of the block's edge.
# The block must lie in the core while the rows are made, so the core is narrowed afterwards.
cut_rows -halo_width_x 2 -halo_width_y 2 -row_min_width 20
set core [$block getCoreArea]
set column_x1 [expr {round(($block_x - 2) * $dbu)}]
set column [odb::Rect]
$column init [$core xMin] [$core yMin] $column_x1 [$core yMax]
$block setCoreArea $column
foreach row [$block getRows] {
    if {[[$row getBBox] xMin] >= $column_x1} { odb::dbRow_destroy $row }
}

# Put the pins where release 1.2 has them
# Release 1.3 is built anew with release 1.2's abstract, so the chip's integration stays as it is.
place_released_pins $::env(LAYOUT_DIR)/release-1.2.def

report_design_area
save_stage 1_floorplan
