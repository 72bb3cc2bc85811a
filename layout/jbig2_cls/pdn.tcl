# jbig2_cls power grid

source $::env(LAYOUT_DIR)/../common.tcl

open_stage 1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [$block getTech]

# Connect the always-on supply to the top's cells, the switched one to the block, and a shared ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD_CLS -pin_pattern {^VDD_CLS$} -power
global_connect
# The column grid carries VDD and VSS alone: no cell of this level is on VDD_CLS, whose straps there
# would join nothing and were cut off from the block's pins.
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the block's ground pins on its west edge, in top coordinates
set core_block {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set core_block $inst }
}
set transform [$core_block getTransform]
set metal5 [$tech findLayer Metal5]
set topmetal1 [$tech findLayer TopMetal1]
proc pin_boxes {inst pin_name layer} {
    set boxes {}
    set mterm [[$inst getMaster] findMTerm $pin_name]
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne $layer} { continue }
            set rect [odb::Rect]
            $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            [$inst getTransform] apply $rect
            lappend boxes [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
    }
    return $boxes
}
set ground_joins [pin_boxes $core_block VSS $metal5]
if {[llength $ground_joins] == 0} { error "the block has no Metal5 ground pins on its west edge" }

# Build the column grid with its Metal5 straps in step with the block's ground pins
set core [$block getCoreArea]
set pitch5 [lindex $strap_metal5 1]
set first [lindex [lsort -real -index 1 $ground_joins] 0]
set join_centre [expr {([lindex $first 1] + [lindex $first 3]) / 2.0 / $dbu}]
set offset5 [expr {fmod($join_centre - [$core yMin] / double($dbu), $pitch5)}]
define_pdn_grid -name column_grid -voltage_domains CORE
add_pdn_stripe -grid column_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid column_grid -layer Metal4 -width [lindex $strap_metal4 0] -pitch [lindex $strap_metal4 1] -offset 5
add_pdn_stripe -grid column_grid -layer Metal5 -width [lindex $strap_metal5 0] -pitch $pitch5 -offset $offset5
add_pdn_stripe -grid column_grid -layer TopMetal1 -width [lindex $strap_topmetal1 0] -pitch [lindex $strap_topmetal1 1] -offset 10
add_pdn_connect -grid column_grid -layers {Metal1 Metal4}
add_pdn_connect -grid column_grid -layers {Metal4 Metal5}
add_pdn_connect -grid column_grid -layers {Metal5 TopMetal1}
pdngen -dont_add_pins -failed_via_report $build/reports/pdn_failed_vias.rpt

# Bridge each column ground strap into the block's ground pin
set ground [$block findNet VSS]
set bridge [odb::dbSWire_create $ground ROUTED]
set joined 0
foreach join $ground_joins {
    lassign $join x0 y0 x1 y1
    set strap_end {}
    foreach swire [$ground getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $metal5 && [$box yMin] <= $y0 && [$box yMax] >= $y1} {
                set strap_end [$box xMax]
            }
        }
    }
    if {$strap_end eq ""} { continue }
    odb::dbSBox_create $bridge $metal5 [expr {$strap_end - round(2 * $dbu)}] $y0 $x1 $y1 STRIPE
    incr joined
}
puts "Joined $joined of [llength $ground_joins] ground straps to the block"
if {$joined == 0} { error "no column ground strap lines up with the block's ground pins" }

# Add pins to a supply net, each on a metal shape of the net's own
# The tap is then drawn as metal of this level, not only as a pin over the block's own pin.
proc supply_pin {net_name boxes layer} {
    set net [$::block findNet $net_name]
    set bterm [$net get1stBTerm]
    if {$bterm eq "NULL"} { set bterm [odb::dbBTerm_create $net $net_name] }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set swire [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer {*}$box
        $bpin setPlacementStatus FIRM
        odb::dbSBox_create $swire $layer {*}$box STRIPE
    }
    puts "  [llength $boxes] pins of $net_name"
}

# Put the switched supply and ground taps straight over the block's own
puts "Adding supply taps"
supply_pin VDD_CLS [pin_boxes $core_block VDD_CLS $topmetal1] $topmetal1
supply_pin VSS [pin_boxes $core_block VSS $topmetal1] $topmetal1

# Spread the always-on taps along the column's VDD strap
set column_x1 [expr {round($always_on_width * $dbu)}]
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $topmetal1 && [$box xMax] <= $column_x1} {
            lappend straps [list [$box xMin] [$box xMax]]
        }
    }
}
if {[llength $straps] == 0} { error "no TopMetal1 VDD strap lies in the always-on column" }
lassign [lindex $straps 0] strap_x0 strap_x1
set half [expr {round($supply_tap_size * $dbu / 2)}]
set height [[$block getDieArea] dy]
set taps {}
for {set i 0} {$i < $always_on_taps} {incr i} {
    set centre [expr {$height * (2 * $i + 1) / (2 * $always_on_taps)}]
    lappend taps [list $strap_x0 [expr {$centre - $half}] $strap_x1 [expr {$centre + $half}]]
}
supply_pin VDD $taps $topmetal1

# Count unconnected grid pieces before any cell is placed
foreach net {VDD VSS} {
    set result [catch {check_power_grid -net $net -floorplanning -error_file $build/reports/pdn_$net.rpt} message]
    puts "check_power_grid $net: [expr {$result ? "FAILED ($message)" : "connected"}]"
}

save_stage 2_pdn
