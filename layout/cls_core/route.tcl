# cls_core routing

source $::env(LAYOUT_DIR)/../common.tcl

open_clocked_stage 5_cts {slow fast}
set_dont_use $dont_use
set block [ord::get_db_block]

# Put a diode beside every input pin
# The top's wires reach these pins from outside, and the abstract carries no antenna values,
# so the gates behind each pin are protected here whatever the top connects.
set core [$block getCoreArea]
set diodes 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
    set pin [$bterm getBBox]
    set name pin_diode_[regsub -all {[^A-Za-z0-9_]} [$bterm getName] _]
    place_diode $name $net [$core xMin] [expr {([$pin yMin] + [$pin yMax]) / 2}]
    incr diodes
}
global_connect
detailed_placement
puts "Added $diodes diodes at the input pins"

route_level
