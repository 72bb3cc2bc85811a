# cls_core functional mode

# Core clock
set clk_period 7.8125
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.235 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Hold scan shift and the test bypasses off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] cls_core_ports.tcl]
