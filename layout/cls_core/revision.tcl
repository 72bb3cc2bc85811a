# cls_core metal revision on the base's final layout

source $::env(LAYOUT_DIR)/../common.tcl
source $::env(LAYOUT_DIR)/../eco_stage.tcl

# Open a copy of the base's final database, fill included
open_clocked_stage 7_base {slow fast}
set_dont_use $dont_use

# Guide the changed nets below TopMetal1, so that the revision leaves that mask as it was
# Lowering the top routing layer instead would route again every net with a TopMetal1 wire.
set_global_routing_layer_adjustment TopMetal1 1.0

# The change list named by the make target, by default layout/cls_core/eco-2.changes
eco_level $::env(REVISION_CHANGES) 7_final

# Check and write the final files; the fill of the base stays as it is
write_final_files
