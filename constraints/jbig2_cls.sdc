# jbig2_cls functional mode

# Clocks
# axil_clk is clk divided by two outside the block and both start at 0, so their rising edges meet every second
# clk edge. They are timed together as one synchronous system, with no exception between them. The gated core
# clock behind u_clock_gate stays clk.
create_clock -name clk -period 7.8125 [get_ports clk]
create_clock -name axil_clk -period 15.625 [get_ports axil_clk]

# Hold scan shift and the test bypasses off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Port budgets
# The raster and record neighbours abut the block, while the register fabric is distant.
set stream_budget 3.1
set fabric_budget 8.6
source [file join [file dirname [info script]] jbig2_cls_ports.tcl]
