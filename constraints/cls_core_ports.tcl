# cls_core derates and port budgets

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Group the ports by where they come from at the top
set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*]}]
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]
set register_inputs [get_ports {rst_n cfg_width[*] cfg_height[*] cfg_tolerance[*] cfg_threshold[*]
    counter_clear flag_clear[*] reg_addr[*]}]
set stop_input [get_ports raster_stop]
set register_outputs [get_ports {raster_stopped idle init_done page_open flags[*] reg_rdata[*]}]

# Drive and load every port as the top does
# Writing the block's timing views sets timing_view, because a driving cell on clk would be counted into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Budget the ports as shares of the period
# Ports that pass straight to top-level ports get half the period, because the top spends about 40% outside
# and the clamp and its buffers take the rest of their share. Outputs to top-level flops get 40%.
# Inputs from top-level flops, each behind one clamp, get 30%: on the routed top they reached the core's
# pins 1.4 to 2.0 ns after the mean clock arrival at the slow corner (rst_n the earliest, cfg_tolerance
# the latest), within the 2.34 ns of that share.
set stream_delay [expr {0.5 * $clk_period}]
set register_delay [expr {0.4 * $clk_period}]
set register_input_delay [expr {0.3 * $clk_period}]

set_input_delay {*}$outside -max $stream_delay [concat $stream_inputs $test_inputs]
set_input_delay {*}$outside -min 0.0 [concat $stream_inputs $test_inputs]
set_output_delay {*}$outside -max $stream_delay [concat $stream_outputs $test_outputs]
set_output_delay {*}$outside -min 0.0 [concat $stream_outputs $test_outputs]

set_input_delay {*}$outside -max $register_input_delay $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max $register_delay $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

# Budget raster_stop at a fifth of the period
# It comes from the sequencer flop through one clamp and reaches s_axis_tready through gates alone, so the
# share of the other register inputs would leave that path under a nanosecond.
set_input_delay {*}$outside -max [expr {0.2 * $clk_period}] $stop_input
set_input_delay {*}$outside -min 0.0 $stop_input
