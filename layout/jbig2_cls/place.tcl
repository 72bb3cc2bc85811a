# jbig2_cls placement

source $::env(LAYOUT_DIR)/../common.tcl

open_stage 3_scan

# Stitch chain 16 on axil_clk, led by the rst_n synchronizer on clk
# Both clocks run in phase at 40 ns in shift, so the two clk flops can lead the chain. That keeps
# scan_in[16] on clk, where the port budgets put every scan input. The one change of clock, into
# the first axil_clk flop, met hold in shift by about 0.5 ns at placement, with ideal clocks.
set sync_first_stages {*reset*.stage1*}
place_level {clk axil_clk} 16 1
