# jbig2_cls scan shift mode

# Shift clocks
# The tester drives both clocks in phase, so they are timed together as in functional mode.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name axil_clk -period 40.0 [get_ports axil_clk]

# Shift the chains with the resets, clamps and clock gate taken over by test mode
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Port budgets
set stream_budget 8.0
set fabric_budget 8.0
source [file join [file dirname [info script]] jbig2_cls_ports.tcl]
