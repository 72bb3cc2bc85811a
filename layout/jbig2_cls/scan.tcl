# jbig2_cls scan flop swap

source $::env(LAYOUT_DIR)/../common.tcl

open_stage 2_pdn

# Swap before placement so that the cells are placed at their final size
puts "Swapping flops to scan flops"
swap_flops $build/reports/scan.rpt

save_stage 3_scan
