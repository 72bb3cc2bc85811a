# Stand-alone SDC of one mode

set platform $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set output $::env(OUTPUT)
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
puts "Writing the $mode constraints at the $corner corner"

# Find the memories that the DEF places
set handle [open $::env(DEF)]
set memories [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $handle]]]
close $handle

# Read the physical views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach memory $memories { read_lef $sram_dir/lef/$memory.lef }
read_lef $::env(BLOCK_LEF)

# Read the timing views of the corner
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach memory $memories { read_liberty $sram_dir/lib/${memory}_$memory_corner($corner).lib }
read_liberty $::env(BLOCK_LIB)

read_def $::env(DEF)

# Constrain the mode as the final session of the flow does, behind the clock tree and with no wires
# The port budgets count from the register nearest the mean clock arrival, which the flow picks before
# it reads any parasitics. Wires read first could pick another register.
set clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

write_sdc -digits 6 $output.raw

# Notes that the written file would lose
set clock_note(func) {# axil_clk is clk divided by two with their rising edges together, so both are timed as one
# synchronous system with no exception between them.}
set clock_note(standby) $clock_note(func)
set clock_note(shift) {# The tester drives both clocks in phase, so they are timed together as in functional mode.}
set case_note(func) {# Hold scan shift and the test bypasses off}
set case_note(standby) $case_note(func)
set case_note(shift) {# Shift the chains with the resets, clamps and clock gate taken over by test mode}
set clamp_note {# Hold the clamps closed
# iso_enable resets to 1 and is stored inverted, so its flop's Q at 0 is the clamp enable at 1.}
set budget_note {# Port budgets
# Each delay counts from the clock arrival at one register of the block, the one nearest the mean arrival
# of its clock, so that the budgets follow the clock tree at every corner.}
set driver_note {# Drive the inputs from the buffer of the corner's library
# Leave these out when you write a timing model of the block, or a clock port's driver is counted into every arc.}

# Lay out the written file with the notes, and refuse what was not reviewed
# A command that is not listed here, such as an exception, has no note and was not checked against the
# flow, so it stops the step.
set known {current_design create_clock set_clock_uncertainty set_propagated_clock set_input_delay
    set_output_delay set_case_analysis set_timing_derate set_load set_driving_cell}
set handle [open $output.raw]
set lines [split [string trimright [regsub -all {\\\n\s*} [read $handle] " "]] \n]
close $handle
set result [list "# jbig2_cls $mode mode, written from the routed block" ""]
set noted {}
foreach line $lines {
    if {[string match "#*" $line] || $line eq ""} {
        if {[regexp {^# (generated-by|libraries):} $line]} { continue }
        lappend result $line
        continue
    }
    set command [lindex [split $line] 0]
    if {$command ni $known} { error "line of the written SDC not reviewed: $line" }
    if {[regexp {(^|[\s\{\"])/[A-Za-z]|\$::|\[(source|expr|info|file)\M} $line]} {
        error "the written SDC is not stand-alone: $line"
    }

    # Add each note once, ahead of the first command it explains
    set note ""
    if {$command eq "create_clock"} {
        set note $clock_note($mode)
    } elseif {$command in {set_input_delay set_output_delay}} {
        set note $budget_note
    } elseif {$command eq "set_case_analysis" && [string match "*iso_enable*" $line]} {
        set note $clamp_note
    } elseif {$command eq "set_case_analysis"} {
        set note $case_note($mode)
    } elseif {$command eq "set_driving_cell"} {
        set note $driver_note
    }
    if {$note ne "" && $note ni $noted} {
        lappend result "" {*}[split $note \n]
        lappend noted $note
    }

    # Name the derated delays, which the written form leaves to the reader's default
    if {[regexp {^set_timing_derate -(early|late) (\S+)$} $line -> side value]} {
        lappend result "set_timing_derate -$side -cell_delay $value" "set_timing_derate -$side -net_delay $value"
        continue
    }
    lappend result $line
}
if {$mode eq "standby" && $clamp_note ni $noted} { error "the standby constraints do not hold the clamps closed" }

set handle [open $output w]
puts $handle [join $result \n]
close $handle
file delete $output.raw
puts "Wrote $output"
