# jbig2_cls views for the chip

source $::env(LAYOUT_DIR)/../common.tcl

# Load one corner alone
# With several corners in one session, every view would take the slow corner's clock-to-output.
# A timing view is read without driving cells, because the chip adds its own drivers and a driving
# cell on a clock port would be counted into every arc.
set corner $::env(CORNER)
set timing_view $::env(TIMING_VIEW)
open_clocked_stage 7_final $corner
extract_wires views_$corner $corner

if {$timing_view} {
    report_stage views_$corner
    write_timing_model -library_name jbig2_cls_$corner -cell_name jbig2_cls $build/jbig2_cls_$corner.lib
    puts "Wrote $build/jbig2_cls_$corner.lib"

    # Write the physical abstract once, with the slow view
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $build/jbig2_cls.lef
        puts "Wrote $build/jbig2_cls.lef"
    }
} else {
    report_stage final_$corner
}
