# cls_core fill and final files

source $::env(LAYOUT_DIR)/../common.tcl

open_clocked_stage 6_route

# Fill the rows with filler cells alone
# Decap cells break rule M1.b of the kit's deck, so they are left out.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -report_file_name $build/reports/final_check_placement.rpt

# Check the routes and antennas once more
drt::check_drc -output_file $build/reports/final_drc.rpt
set handle [open $build/reports/final_drc.rpt]
set violations [regexp -all {violation type} [read $handle]]
close $handle
set antennas [check_antennas -report_file $build/reports/final_antenna.rpt]
puts "Final layout has $violations routing violations and $antennas antenna violations"

# Write the final files before extraction, which drops the router's patches
save_stage 7_final
write_def $build/final.def
write_verilog -remove_cells {sg13g2_fill_*} $build/final.v

# Report the slow corner on extracted wires
extract_wires final slow
report_stage final
set report [open $build/reports/final.rpt a]
puts $report "routing violations $violations"
puts $report "antenna violations $antennas"
close $report
