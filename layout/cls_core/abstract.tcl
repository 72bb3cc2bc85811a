# cls_core views for the top

source $::env(LAYOUT_DIR)/../common.tcl

# Read the placed block without driving cells on its inputs
# The top adds its own drivers, so a driving cell in the view would be counted into every arc.
set timing_view 1
open_stage 4_place

# Write the physical abstract
write_abstract_lef -bloat_occupied_layers $build/cls_core.lef

# Write the timing view at the slow corner
estimate_parasitics -placement
write_timing_model -library_name cls_core_slow -cell_name cls_core $build/cls_core.lib
