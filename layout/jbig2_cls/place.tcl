# jbig2_cls placement

source $::env(LAYOUT_DIR)/../common.tcl

open_stage 3_scan
place_level
