# jbig2_cls fill and final files

source $::env(LAYOUT_DIR)/../common.tcl

open_clocked_stage 6_eco

finish_level
