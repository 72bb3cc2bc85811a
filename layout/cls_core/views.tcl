# cls_core views for the top

source $::env(LAYOUT_DIR)/../common.tcl

# Load one corner alone
# With several corners in one session, every view would take the slow corner's clock-to-output.
# A timing view is read without driving cells, because the top adds its own drivers and a driving
# cell on clk would be counted into every arc.
set corner $::env(CORNER)
set timing_view $::env(TIMING_VIEW)
open_clocked_stage 7_final $corner
extract_wires views_$corner $corner

if {$timing_view} {
    report_stage views_$corner
    write_timing_model -library_name cls_core_$corner -cell_name cls_core $build/cls_core_$corner.lib
    puts "Wrote $build/cls_core_$corner.lib"

    # Write the mean clock latency of the block's registers, against which the top balances its trees
    set handle [open $build/cls_core_$corner.latency w]
    puts $handle [format %.4f [register_clock_latency clk]]
    close $handle
    puts "Wrote $build/cls_core_$corner.latency"

    # Write the physical abstract once, with the slow view
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $build/cls_core.lef
        puts "Wrote $build/cls_core.lef"
    }
} else {
    report_stage final_$corner
}
