# Timing of the hand-off set against the flow

set handoff $::env(HANDOFF_DIR)
set mode $::env(MODE)
set corner $::env(CORNER)
set report $::env(REPORT)
set tolerance 0.001
array set cell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
puts "Timing the hand-off set in $handoff, mode $mode, $corner corner"

# Stop on any warning or error of a step
# An SDC pattern that matches nothing is only a warning, and its constraint is silently lost.
proc quietly {step script} {
    set log $::report.$step.log
    log_begin $log
    set failed [catch { uplevel 1 $script } result]
    log_end
    set handle [open $log]
    set messages [read $handle]
    close $handle
    if {[regexp -line {^.*(WARNING|ERROR|Warning|Error).*$} $messages line]} {
        error "$step: $line"
    }
    if {$failed} { error "$step: $result" }
}

# Take a worst slack from the text of a report: max or min
proc slack_in {text side} {
    if {![regexp -line "^worst slack $side (-?\[0-9.\]+)\$" $text -> value]} {
        error "no worst $side slack in the report"
    }
    return $value
}

# Read the cells of the corner and the core's timing view
# The cells come from the flow's platform, as in the layout. The kit's own copy is a later revision
# with other pin capacitances.
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cell_corner($corner).lib
read_liberty $handoff/cls_core_$corner.lib

# Read the abstracts where the timer keeps a physical database, which OpenSTA alone does not
if {[info commands read_lef] ne ""} {
    read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
    read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
    read_lef $handoff/cls_core.lef
}

# Link the top with the core as a timing view, as the flow times it
read_verilog $handoff/jbig2_cls.v
link_design jbig2_cls
quietly "parasitics" { read_spef $handoff/jbig2_cls_$corner.spef }
quietly "constraints" { read_sdc $handoff/jbig2_cls_${mode}_$corner.sdc }

# Report the worst paths
report_worst_slack -max -digits 4 > $report
report_worst_slack -min -digits 4 >> $report
report_tns -digits 4 >> $report
report_checks -path_delay max -format full_clock_expanded >> $report
report_checks -path_delay min -format full_clock_expanded >> $report

# Compare the slacks with the flow's own session
set handle [open $report]
set text [read $handle]
close $handle
set handle [open $::env(REFERENCE)]
set reference [read $handle]
close $handle
set failed 0
foreach side {max min} name {setup hold} {
    set slack [slack_in $text $side]
    set flow [slack_in $reference $side]
    set difference [expr {$slack - $flow}]
    set verdict [expr {abs($difference) <= $tolerance ? "same" : "DIFFERENT"}]
    puts [format "handoff timing %s %s %s: %.4f ns, flow %.4f ns, %s" $mode $corner $name $slack $flow $verdict]
    if {$verdict ne "same"} { set failed 1 }
}
if {$failed} { error "the hand-off set times $mode at $corner differently from the flow" }
