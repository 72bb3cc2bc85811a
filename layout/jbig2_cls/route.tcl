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

route_level
