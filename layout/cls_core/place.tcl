# cls_core placement

source $::env(LAYOUT_DIR)/../common.tcl

open_stage 3_scan

# Stitch chains 0 to 15 on clk
set sync_first_stages {*reset*.stage1*}
place_level clk 0 16
