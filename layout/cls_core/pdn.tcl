# cls_core power grid

source $::env(LAYOUT_DIR)/../common.tcl

open_stage 1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Connect the supply nets of the switched domain
add_global_connection -net VDD_CLS -pin_pattern {^VDD$} -power
add_global_connection -net VDD_CLS -pin_pattern {^VDD!$}
add_global_connection -net VDD_CLS -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD_CLS -ground VSS

# Build the core grid of rails, Metal4 straps in the channels, Metal5 across and TopMetal1 on top
# Only the ground straps on Metal5 reach the west edge, where the top joins its own ground.
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer Metal4 -width [lindex $strap_metal4 0] -pitch [lindex $strap_metal4 1] -offset 10
add_pdn_stripe -grid core_grid -layer Metal5 -width [lindex $strap_metal5 0] -pitch [lindex $strap_metal5 1] -offset 10 \
    -nets VSS -extend_to_boundary
add_pdn_stripe -grid core_grid -layer Metal5 -width [lindex $strap_metal5 0] -pitch [lindex $strap_metal5 1] \
    -offset [expr {10 + [lindex $strap_metal5 1] / 2.0}] -nets VDD_CLS
add_pdn_stripe -grid core_grid -layer TopMetal1 -width [lindex $strap_topmetal1 0] -pitch [lindex $strap_topmetal1 1] -offset 20
add_pdn_connect -grid core_grid -layers {Metal1 Metal4}
add_pdn_connect -grid core_grid -layers {Metal4 Metal5}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# Join the memories' Metal4 supply pins to the Metal5 straps
define_pdn_grid -name memory_grid -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_connect -grid memory_grid -layers {Metal4 Metal5}

pdngen -dont_add_pins -failed_via_report $build/reports/pdn_failed_vias.rpt

# Add the supply taps as small TopMetal1 pins on the straps along the centre line
# These are the only feed points, so they lie on the long axis where the current spreads both ways.
proc add_supply_taps {net_name} {
    set net [$::block findNet $net_name]
    set bterm [$net get1stBTerm]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set layer [[$::block getTech] findLayer TopMetal1]

    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $layer} {
                lappend straps [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
            }
        }
    }
    set die [$::block getDieArea]
    set width [$die dx]
    set middle [expr {([$die yMin] + [$die yMax]) / 2}]
    set half [expr {round($::supply_tap_size * $::dbu / 2)}]
    for {set i 0} {$i < $::supply_taps} {incr i} {
        set target [expr {$width * (2 * $i + 1) / (2 * $::supply_taps)}]
        set best {}
        foreach strap $straps {
            lassign $strap x0 x1 y0 y1
            if {$y0 > $middle - $half || $y1 < $middle + $half} { continue }
            set distance [expr {abs(($x0 + $x1) / 2 - $target)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x0 $x1] }
        }
        if {$best eq ""} { error "no TopMetal1 strap of $net_name crosses the centre line" }
        lassign $best distance x0 x1
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x0 [expr {$middle - $half}] $x1 [expr {$middle + $half}]
        $bpin setPlacementStatus FIRM
        puts [format "  %s tap at x %.2f um" $net_name [expr {($x0 + $x1) / 2.0 / $::dbu}]]
    }
}
puts "Adding supply taps"
add_supply_taps VDD_CLS
add_supply_taps VSS

# Add ground joins on the west edge
# The top's always-on cells share VSS, which must be joined in metal, so every Metal5 VSS strap
# gets a pin where it meets the west edge. They are no feed points, since TopMetal1 is higher.
proc add_edge_pins {net_name layer_name depth} {
    set net [$::block findNet $net_name]
    set bterm [$net get1stBTerm]
    set layer [[$::block getTech] findLayer $layer_name]
    set west [[$::block getDieArea] xMin]
    set count 0
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne $layer || [$box xMin] > $west} { continue }
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin $layer $west [$box yMin] [expr {$west + round($depth * $::dbu)}] [$box yMax]
            $bpin setPlacementStatus FIRM
            incr count
        }
    }
    puts "  $count $layer_name pins of $net_name on the west edge"
}
add_edge_pins VSS Metal5 2.0

# Count unconnected grid pieces before any cell is placed
foreach net {VDD_CLS VSS} {
    set result [catch {check_power_grid -net $net -floorplanning -error_file $build/reports/pdn_$net.rpt} message]
    puts "check_power_grid $net: [expr {$result ? "FAILED ($message)" : "connected"}]"
}

save_stage 2_pdn
