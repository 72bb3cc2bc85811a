# jbig2_cls ECO on the routed database

source $::env(LAYOUT_DIR)/../common.tcl
source $::env(LAYOUT_DIR)/../eco_stage.tcl

open_clocked_stage 6_route {slow fast}
set_dont_use $dont_use

# The change list named by the make target, by default layout/jbig2_cls/eco.changes
eco_level $::env(ECO_CHANGES)
