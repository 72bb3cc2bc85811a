# jbig2_cls uncertainty, derates and port budgets

# Clock uncertainty
set_clock_uncertainty -setup 0.235 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derate cells and nets for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Group the ports by clock
set clk_inputs [get_ports {rst_n s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready
    scan_en test_mode scan_in[*]}]
# Chain 16 ends on an always-on flop clocked by axil_clk, so its output belongs to that clock.
set clk_outputs [get_ports {s_axis_tready m_axis_tdata[*] m_axis_tvalid m_axis_tlast m_axis_tuser[*] scan_out[0] scan_out[1]
    scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]
    scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set axil_inputs [get_ports {axil_rst_n s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
    s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready pwr_ack}]
set axil_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid pwr_req irq scan_out[16]}]

# Drive and load every port
# Writing the top's timing views sets timing_view, because a driving cell on a clock port would be counted into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Budget the ports against the mean clock arrival
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $stream_budget $clk_inputs
set_input_delay {*}$outside -min 0.0 $clk_inputs
set_output_delay {*}$outside -max $stream_budget $clk_outputs
set_output_delay {*}$outside -min 0.0 $clk_outputs

set outside [at_mean_arrival axil_clk]
set_input_delay {*}$outside -max $fabric_budget $axil_inputs
set_input_delay {*}$outside -min 0.0 $axil_inputs
set_output_delay {*}$outside -max $fabric_budget $axil_outputs
set_output_delay {*}$outside -min 0.0 $axil_outputs
