# cls_core scan shift mode

# Shift clock
set clk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.235 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Shift the chains with the resets and the clock gate taken from the ports
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] cls_core_ports.tcl]
