# ECO stage: apply a change list to a level's routed database
#
# The change list is a text file, one change a line, words split by blanks; '#' starts a
# comment. Instance, pin and net names are those of the routed database.
#
#   resize  INSTANCE CELL        give an instance another size of the same function
#   buffer  NAME CELL PIN...     drive the listed input pins, all on one net, through a new
#                                buffer or delay cell eco_NAME on a new net eco_NAME_net
#   drive   NAME CELL NET        drive every load of NET through a new buffer eco_NAME beside
#                                the net's driver, on a new net eco_NAME_net, so that a weak
#                                driver no longer drives a long wire
#   net     NAME                 make a new, empty net, for a spare's output
#   connect INSTANCE/PIN NET     take a pin off its net (a spare's input off its tie, say) and
#                                connect it to another
#   repair  hold|setup MARGIN    repair the endpoints that remain under MARGIN ns: hold with
#                                sizes and delay cells, setup also with buffers, swaps of like
#                                pins, copied gates and moved cells
#   metal_only                   the change may touch metal and vias alone: resize, buffer, drive and
#                                repair are refused, nothing is repaired or legalized, and the
#                                stage stops if a cell was added, resized or moved, or if an
#                                antenna violation would need a diode
#   expect  INSTANCE cell CELL   the instance is a CELL
#   expect  INSTANCE/PIN net NET the pin is on NET, or on no net where NET is '-'
#   expect  NET driver INSTANCE/PIN
#   expect  NET driver port PORT the net has that pin or port as its one driver
#   expect  NET loads N          the net has N instance input pins
#
# Synthesis numbers its cells and nets afresh on every run, so a name alone may point at
# another object in a rebuilt database. Every instance that a change names (resize, the pins
# of buffer and connect) must have an 'expect INSTANCE cell' line, and every net that connect
# or drive names must have an 'expect NET driver' line, unless the list makes that net.
#
# Every change and expectation is read and checked before any change is made, so a missing
# name or a failed expectation stops the stage before the layout changes. Slew and load are
# then repaired where the changes broke them. The cells that existed before keep their places:
# they are locked while new and resized cells are legalized. The nets of every new, resized,
# moved or reconnected cell lose their wires and are routed again, incrementally. A metal-only
# list routes again only the nets whose pins it changed, the old and the new net of every
# connected pin, and holds the wires of every other net, clock nets included, so that the
# detailed router cannot move them to make way. Antennas are then repaired, and the stage saves
# 6_eco (or the stage that the caller names), which the finishing stage fills and writes out. An
# empty list saves the database unchanged.

# Read and check a change list; returns a list of changes, each {line command words...}
proc eco_read_changes {file} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set handle [open $file]
    set changes {}
    set number 0
    set new_nets {}
    set named_cells {}
    set named_nets {}
    set expected_cells {}
    set expected_drivers {}
    foreach line [split [read $handle] \n] {
        incr number
        regsub {#.*$} $line "" line
        set words [regexp -all -inline {\S+} $line]
        if {$words eq ""} { continue }
        set command [lindex $words 0]
        set where "$file:$number"
        switch -- $command {
            resize {
                if {[llength $words] != 3} { error "$where: resize takes INSTANCE CELL" }
                lassign $words - name cell
                if {[$block findInst $name] eq "NULL"} { error "$where: no instance $name" }
                if {[$db findMaster $cell] eq "NULL"} { error "$where: no cell $cell" }
                lappend named_cells [[$block findInst $name] getName] $where
            }
            buffer {
                if {[llength $words] < 4} { error "$where: buffer takes NAME CELL PIN..." }
                set cell [lindex $words 2]
                if {[$db findMaster $cell] eq "NULL"} { error "$where: no cell $cell" }
                set nets {}
                foreach pin [lrange $words 3 end] {
                    set iterm [eco_find_pin $pin $where]
                    if {![$iterm isInputSignal]} { error "$where: $pin is not an input" }
                    lappend nets [[$iterm getNet] getName]
                    lappend named_cells [[$iterm getInst] getName] $where
                }
                if {[llength [lsort -unique $nets]] != 1} { error "$where: the pins of buffer are on several nets" }
            }
            drive {
                if {[llength $words] != 4} { error "$where: drive takes NAME CELL NET" }
                lassign $words - name cell net
                if {[$db findMaster $cell] eq "NULL"} { error "$where: no cell $cell" }
                if {[$block findNet $net] eq "NULL"} { error "$where: no net $net" }
                lappend named_nets [[$block findNet $net] getName] $where
            }
            net {
                if {[llength $words] != 2} { error "$where: net takes NAME" }
                set name [lindex $words 1]
                if {[$block findNet $name] ne "NULL" || $name in $new_nets} { error "$where: net $name exists" }
                lappend new_nets $name
            }
            connect {
                if {[llength $words] != 3} { error "$where: connect takes INSTANCE/PIN NET" }
                lassign $words - pin net
                set iterm [eco_find_pin $pin $where]
                lappend named_cells [[$iterm getInst] getName] $where
                if {$net ni $new_nets} {
                    if {[$block findNet $net] eq "NULL"} { error "$where: no net $net" }
                    lappend named_nets [[$block findNet $net] getName] $where
                }
            }
            repair {
                if {[llength $words] != 3 || [lindex $words 1] ni {hold setup} || ![string is double [lindex $words 2]]} {
                    error "$where: repair takes hold|setup MARGIN"
                }
            }
            metal_only {
                if {[llength $words] != 1} { error "$where: metal_only takes nothing" }
            }
            expect {
                eco_check_expectation $words $where
                lassign $words - object kind
                # Keep the names as the database spells them, escapes included
                if {$kind eq "cell"} { dict set expected_cells [[$block findInst $object] getName] 1 }
                if {$kind eq "driver"} { dict set expected_drivers [[$block findNet $object] getName] 1 }
                continue
            }
            default {
                error "$where: unknown change '$command'"
            }
        }
        lappend changes [list $number {*}$words]
    }
    close $handle

    # Require an expectation for every instance and net that the changes name
    foreach {name where} $named_cells {
        if {![dict exists $expected_cells $name]} { error "$where: no 'expect $name cell' line in the list" }
    }
    foreach {name where} $named_nets {
        if {![dict exists $expected_drivers $name]} { error "$where: no 'expect $name driver' line in the list" }
    }

    if {[eco_metal_only $changes]} {
        foreach change $changes {
            if {[lindex $change 1] in {resize buffer drive repair}} {
                error "$file:[lindex $change 0]: [lindex $change 1] changes cells, which a metal-only list may not"
            }
        }
    }
    return $changes
}

# Check one expectation on the database as it stands
proc eco_check_expectation {words where} {
    set block [ord::get_db_block]
    lassign $words - object kind value
    set count [llength $words]
    switch -- $kind {
        cell {
            if {$count != 4} { error "$where: expect takes INSTANCE cell CELL" }
            set inst [$block findInst $object]
            if {$inst eq "NULL"} { error "$where: no instance $object" }
            set found [[$inst getMaster] getName]
        }
        net {
            if {$count != 4} { error "$where: expect takes INSTANCE/PIN net NET" }
            set net [[eco_find_pin $object $where] getNet]
            set found [expr {$net eq "NULL" ? "-" : [$net getName]}]
        }
        driver {
            if {$count == 5 && $value eq "port"} {
                set value "port [lindex $words 4]"
            } elseif {$count != 4 || $value eq "port"} {
                error "$where: expect takes NET driver INSTANCE/PIN or NET driver port PORT"
            }
            set net [$block findNet $object]
            if {$net eq "NULL"} { error "$where: no net $object" }
            set drivers {}
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] in {OUTPUT INOUT}} {
                    lappend drivers "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
                }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] in {INPUT INOUT}} { lappend drivers "port [$bterm getName]" }
            }
            set found [expr {$drivers eq "" ? "none" : [join $drivers " and "]}]
        }
        loads {
            if {$count != 4 || ![string is digit -strict $value]} { error "$where: expect takes NET loads N" }
            set net [$block findNet $object]
            if {$net eq "NULL"} { error "$where: no net $object" }
            scan $value %d value
            set found 0
            foreach iterm [$net getITerms] {
                if {[$iterm getIoType] eq "INPUT"} { incr found }
            }
        }
        default {
            error "$where: expect takes OBJECT cell|net|driver|loads VALUE"
        }
    }
    if {$found ne $value} {
        error "$where: expected $object $kind $value, found $found"
    }
}

# Tell whether a change list is metal-only
proc eco_metal_only {changes} {
    foreach change $changes {
        if {[lindex $change 1] eq "metal_only"} { return 1 }
    }
    return 0
}

# Find an instance's pin by INSTANCE/PIN, where the instance name may itself hold '/'
proc eco_find_pin {pin where} {
    set split [string last / $pin]
    set inst [[ord::get_db_block] findInst [string range $pin 0 $split-1]]
    if {$split < 0 || $inst eq "NULL"} { error "$where: no instance for $pin" }
    set iterm [$inst findITerm [string range $pin $split+1 end]]
    if {$iterm eq "NULL"} { error "$where: no pin $pin" }
    return $iterm
}

# Master and place of every instance, by name
proc eco_snapshot {} {
    set shot {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set shot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }
    return $shot
}

# Count the endpoints of a corner under some slack, and give the worst
proc eco_endpoints {side corner limit} {
    set paths [sta::find_timing_paths -path_delay $side -corner [sta::find_corner $corner] \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max $limit]
    set worst ""
    foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return [list [llength $paths] $worst]
}

# Write the margins that the release aims at: worst setup at slow and hold at fast, and the
# endpoints within 0.1 ns of zero
proc eco_report_margins {file title} {
    set handle [open $file a]
    puts $handle $title
    foreach {side corner} {max slow min fast} {
        lassign [eco_endpoints $side $corner 0.1] near worst
        lassign [eco_endpoints $side $corner 0.0] failing -
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set worst [expr {$worst eq "" ? "over 0.1" : [format %.3f $worst]}]
        puts $handle [format "  %-5s %-4s worst %s ns, %d endpoints under 0.1 ns, %d under 0" \
            $check $corner $worst $near $failing]
    }
    close $handle
}

# Apply the changes; returns the names of the instances that they made, resized or reconnected,
# and the names of the nets that connect took pins from or gave pins to
proc eco_apply {changes} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set touched {}
    set reconnected {}
    foreach change $changes {
        set words [lassign $change number command]
        switch -- $command {
            resize {
                lassign $words name cell
                set inst [$block findInst $name]
                $inst setDoNotTouch 0
                replace_cell [get_cells $name] [get_lib_cells $cell]
                lappend touched $name
                puts "ECO line $number: resized $name to $cell"
            }
            buffer {
                set pins [lassign $words name cell]
                set loads {}
                foreach pin $pins { lappend loads [get_pins $pin] }
                insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name eco_$name -net_name eco_${name}_net
                # The buffer's two nets are all that change: the old one and the new one
                lappend touched eco_$name
                puts "ECO line $number: eco_$name ($cell) drives [llength $pins] pins"
            }
            drive {
                lassign $words name cell net
                insert_buffer -buffer_cell $cell -net [get_nets $net] -buffer_name eco_$name -net_name eco_${name}_net
                lappend touched eco_$name
                puts "ECO line $number: eco_$name ($cell) drives the loads of $net beside its driver"
            }
            net {
                odb::dbNet_create $block [lindex $words 0]
                puts "ECO line $number: made net [lindex $words 0]"
            }
            connect {
                lassign $words pin name
                set iterm [eco_find_pin $pin "line $number"]
                set inst [$iterm getInst]
                set net [$block findNet $name]
                # A spare and its tie net are dont_touch, so that no repair uses them
                $inst setDoNotTouch 0
                set old [$iterm getNet]
                if {$old ne "NULL"} {
                    $old setDoNotTouch 0
                    lappend reconnected [$old getName]
                }
                $net setDoNotTouch 0
                $iterm disconnect
                $iterm connect $net
                lappend touched [$inst getName]
                lappend reconnected $name
                puts "ECO line $number: connected $pin to $name"
            }
            metal_only {
                puts "ECO line $number: metal and vias alone"
            }
            repair {
                lassign $words side margin
                # No logic is rebuilt, no register copied, no clock buffer changed and the die
                # is not placed again, so the netlist keeps its logic for the frozen check. Setup
                # repair may swap like pins, copy gates and move cells along late paths; hold
                # repair only sizes cells and adds delay cells.
                set keep {-skip_remap -skip_last_gasp -skip_placing_again -copy_registers off}
                if {$side eq "hold"} {
                    repair_timing -hold -hold_margin $margin -skip_pin_swap -skip_gate_cloning -skip_cell_moves {*}$keep
                } else {
                    repair_timing -setup -setup_margin $margin -repair_tns 100 {*}$keep
                }
                puts "ECO line $number: repaired $side to a margin of $margin ns"
            }
        }
    }
    return [list $touched $reconnected]
}

# Hold the wires of some nets where the detailed router cannot move them
# The router loads the wires of every regular net and moves them to make way for new ones, with
# dont_touch or a FIXED wire type alike. The wires of a special net are fixed obstacles to it,
# and it neither routes nor writes such a net, so each held net is made special for the route.
proc eco_hold_nets {nets} {
    foreach net $nets { $net setSpecial }
}

# Make held nets regular again, with the wires that they had
proc eco_release_nets {nets} {
    foreach net $nets { $net clearSpecial }
}

# Widest-spaced non-default rule among some nets, or NULL
# The rule must have each layer's own width, so that a net that borrows it for the route keeps
# wires of the usual width once the rule is taken off again.
proc eco_spacing_rule {nets} {
    set best NULL
    set widest -1
    set seen {}
    foreach net $nets {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [dict exists $seen $rule]} { continue }
        dict set seen $rule 1
        set spacing 0
        set usable 1
        foreach layer_rule [$rule getLayerRules] {
            if {[$layer_rule getWidth] != [[$layer_rule getLayer] getWidth]} { set usable 0 }
            incr spacing [$layer_rule getSpacing]
        }
        if {$usable && $spacing > $widest} {
            set best $rule
            set widest $spacing
        }
    }
    return $best
}

# Write a net's wire again without the rule of its paths
# A rule taken off a routed net stays on its wire as a taper rule, and the router's check then
# keeps the rule's spacing around it. The wire is read out whole, made anew and filled in the
# same order, with the junctions renumbered.
proc eco_drop_wire_rule {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return }
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set ops {}
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        switch -- $op \
            $odb::dbWireDecoder_PATH { lappend ops [list path [$decoder getLayer] [$decoder getWireType]] } \
            $odb::dbWireDecoder_JUNCTION { lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]] } \
            $odb::dbWireDecoder_SHORT { lappend ops [list short [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] } \
            $odb::dbWireDecoder_VWIRE { lappend ops [list virtual [$decoder getJunctionValue] [$decoder getLayer] [$decoder getWireType]] } \
            $odb::dbWireDecoder_POINT { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint]] } \
            $odb::dbWireDecoder_POINT_EXT { lappend ops [list point [$decoder getJunctionId] {*}[$decoder getPoint_ext]] } \
            $odb::dbWireDecoder_VIA { lappend ops [list via [$decoder getJunctionId] [$decoder getVia]] } \
            $odb::dbWireDecoder_TECH_VIA { lappend ops [list techvia [$decoder getJunctionId] [$decoder getTechVia]] } \
            $odb::dbWireDecoder_RECT { lappend ops [list rect {*}[$decoder getRect]] } \
            $odb::dbWireDecoder_ITERM { lappend ops [list iterm [$decoder getITerm]] } \
            $odb::dbWireDecoder_BTERM { lappend ops [list bterm [$decoder getBTerm]] } \
            $odb::dbWireDecoder_RULE {} \
            default { error "eco_drop_wire_rule: [$net getName] has wire opcode $op" }
    }
    odb::delete_dbWireDecoder $decoder
    odb::dbWire_destroy $wire

    set encoder [odb::new_dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    set ids {}
    foreach entry $ops {
        set arguments [lassign $entry kind]
        switch -- $kind {
            path { $encoder newPath {*}$arguments }
            junction { $encoder newPath [dict get $ids [lindex $arguments 0]] [lindex $arguments 1] }
            short { $encoder newPathShort [dict get $ids [lindex $arguments 0]] {*}[lrange $arguments 1 end] }
            virtual { $encoder newPathVirtualWire [dict get $ids [lindex $arguments 0]] {*}[lrange $arguments 1 end] }
            point { dict set ids [lindex $arguments 0] [$encoder addPoint {*}[lrange $arguments 1 end]] }
            via { dict set ids [lindex $arguments 0] [$encoder addVia [lindex $arguments 1]] }
            techvia { dict set ids [lindex $arguments 0] [$encoder addTechVia [lindex $arguments 1]] }
            rect { $encoder addRect {*}$arguments }
            iterm { $encoder addITerm {*}$arguments }
            bterm { $encoder addBTerm {*}$arguments }
        }
    }
    $encoder end
    odb::delete_dbWireEncoder $encoder
}

# Held nets with wire on Metal1, Via1 or Metal2 over some pins
proc eco_nets_over_pins {nets iterms} {
    set boxes {}
    foreach iterm $iterms {
        set box [$iterm getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set iterator [odb::new_dbWireShapeItr]
    set shape [odb::new_dbShape]
    set found {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} { continue }
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL" || ![string match Via1* [$via getName]]} { continue }
            } elseif {[[$shape getTechLayer] getName] ni {Metal1 Metal2}} {
                continue
            }
            set x0 [$shape xMin]
            set y0 [$shape yMin]
            set x1 [$shape xMax]
            set y1 [$shape yMax]
            set over 0
            foreach box $boxes {
                lassign $box left bottom right top
                if {$x0 < $right && $left < $x1 && $y0 < $top && $bottom < $y1} { set over 1; break }
            }
            if {$over} {
                lappend found $net
                break
            }
        }
    }
    odb::delete_dbWireShapeItr $iterator
    odb::delete_dbShape $shape
    return $found
}

# Check that rerouted nets are wired to every pin and the wiring has no open
proc eco_check_connected {nets} {
    foreach net $nets {
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins > 1 && [$net getWire] eq "NULL"} {
            error "ECO: net [$net getName] has $pins pins and no wire"
        }
    }
    set faults [check_wiring]
    if {$faults > 0} { error "ECO: check_wiring found $faults faults after the route" }
}

# Run the stage on a level whose database is open, and save it as the stage named
proc eco_level {changes_file {stage 6_eco}} {
    global build
    set block [ord::get_db_block]

    # Name the reports after the stage, but keep eco.rpt and its kin for 6_eco
    set prefix $build/reports/[expr {$stage eq "6_eco" ? "eco" : $stage}]
    set report $prefix.rpt
    set start [clock seconds]
    set changes [eco_read_changes $changes_file]
    set handle [open $report w]
    puts $handle "change list: $changes_file, [llength $changes] changes"
    close $handle

    if {$changes eq ""} {
        puts "ECO: the change list is empty, so the database passes unchanged"
        save_stage $stage
        return
    }

    # Timing on the routed wires before the change
    extract_wires ${stage}_before {slow fast}
    eco_report_margins $report "before, extracted:"

    set before [eco_snapshot]
    global_route -start_incremental
    lassign [eco_apply $changes] touched reconnected

    # Keep the new cells' nets within slew and load limits, with the flow's margins
    # A delay cell that drives an SRAM pin across a row broke the slew limit at sign-off.
    set metal_only [eco_metal_only $changes]
    if {!$metal_only} {
        repair_design -slew_margin 20 -cap_margin 20
    }

    # Legalize the new and resized cells around the locked rest
    set after [eco_snapshot]
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {$name in $touched || ![dict exists $before $name]} { continue }
        if {[lindex [dict get $before $name] 0] ne [lindex [dict get $after $name] 0]} { continue }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    if {!$metal_only} { detailed_placement }
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -report_file_name ${prefix}_check_placement.rpt

    # Route again every net on a cell that is new, resized, moved or reconnected
    # A metal-only list routes again only the nets that connect changed, because the other nets
    # of a reconnected spare (its clock and its other ties) keep their pins and their wires.
    set after [eco_snapshot]
    set added 0
    set resized 0
    set moved 0
    set rerouted {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [dict get $after $name]
        if {![dict exists $before $name]} {
            incr added
        } elseif {[lindex [dict get $before $name] 0] ne [lindex $now 0]} {
            incr resized
        } elseif {[lrange [dict get $before $name] 1 2] ne [lrange $now 1 2]} {
            incr moved
        } elseif {$name ni $touched} {
            continue
        }
        if {$metal_only} { continue }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
            dict set rerouted [$net getName] $net
        }
    }
    if {$metal_only} {
        foreach name $reconnected {
            set net [$block findNet $name]
            if {[$net getSigType] in {POWER GROUND}} { continue }
            dict set rerouted $name $net
        }
    }
    set removed [expr {[dict size $before] + $added - [dict size $after]}]
    if {$metal_only && $added + $resized + $moved + $removed > 0} {
        error "ECO: a metal-only change added $added, resized $resized, moved $moved and removed $removed cells"
    }
    foreach net [dict values $rerouted] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }

    # Hold the wires of every other net in a metal-only change
    # A held clock net's non-default spacing no longer binds the router, so the rerouted nets
    # borrow the widest such rule for the route and give it back after.
    set held {}
    set borrowed {}
    if {$metal_only} {
        foreach net [$block getNets] {
            if {[$net isSpecial] || [dict exists $rerouted [$net getName]]} { continue }
            lappend held $net
        }
        set rule [eco_spacing_rule $held]
        if {$rule ne "NULL"} {
            foreach net [dict values $rerouted] {
                if {[$net getNonDefaultRule] ne "NULL"} { continue }
                $net setNonDefaultRule $rule
                lappend borrowed $net
            }
        }
        eco_hold_nets $held
        puts "ECO: holding the wires of [llength $held] nets, [llength $borrowed] rerouted nets\
            spaced by [expr {$rule eq "NULL" ? "no rule" : [$rule getName]}]"
    }
    global_route -end_incremental -congestion_report_file ${prefix}_congestion.rpt
    set freed {}
    if {$metal_only} {
        set route {detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1 -droute_time_limit 3600}
        # Free the held wires that cover a new pin when the router finds no way into one
        # A wire across a Metal1 pin on Metal2 can leave a pin no access point (DRT-0073). Only
        # the nets over the pins of reconnected cells are freed, and the report names them.
        if {[catch $route message]} {
            if {![string match *DRT-0073* $message]} { error $message }
            set pins {}
            foreach net [dict values $rerouted] {
                foreach iterm [$net getITerms] {
                    if {[[$iterm getInst] getName] in $touched} { lappend pins $iterm }
                }
            }
            set freed [eco_nets_over_pins $held $pins]
            if {$freed eq ""} { error $message }
            eco_release_nets $freed
            set held [lmap net $held { expr {$net in $freed ? [continue] : $net} }]
            puts "ECO: no access point with every other net held, so these [llength $freed] nets\
                over new pins may move: [join [lmap net $freed { $net getName }]]"
            eval $route
        }
        eco_release_nets $held
        foreach net $borrowed {
            $net setNonDefaultRule NULL
            eco_drop_wire_rule $net
        }
        eco_check_connected [dict values $rerouted]
    } else {
        route_in_detail
    }

    # Repair antennas on the new wires, up to three rounds
    set antennas [check_antennas -report_file ${prefix}_antenna.rpt]
    if {$metal_only && $antennas > 0} {
        error "ECO: $antennas antenna violations, which a metal-only change cannot mend with diodes"
    }
    for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
        puts "ECO: repairing $antennas antenna violations, round $round"
        repair_antennas sg13g2_antennanp
        route_in_detail
        set antennas [check_antennas -report_file ${prefix}_antenna.rpt]
    }
    set violations [count_report_entries $build/reports/route_drc.rpt]

    # Timing on the new wires
    extract_wires ${stage}_after {slow fast}
    eco_report_margins $report "after, extracted:"
    set handle [open $report a]
    puts $handle "cells added $added, resized $resized, moved $moved, removed $removed"
    puts $handle "nets rerouted [dict size $rerouted]"
    puts $handle "nets held [llength $held]"
    puts $handle "nets freed over new pins [llength $freed] [join [lmap net $freed { $net getName }]]"
    puts $handle "routing violations $violations"
    puts $handle "antenna violations $antennas"
    close $handle
    puts "ECO: $added cells added, $resized resized, $moved moved, [dict size $rerouted] nets rerouted,\
        $violations routing and $antennas antenna violations, [expr {[clock seconds] - $start}] s"
    save_stage $stage
}
