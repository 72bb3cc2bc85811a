// Gate-level bench lists for the RTL

  // Core outputs stand for the driven nets of the netlist
  localparam int CORE_FORCED_NETS = 126;

  task automatic core_force_unknown();
    force dut.u_core.scan_out = 'x;
    force dut.u_core.s_axis_tready = 1'bx;
    force dut.u_core.m_axis_tdata = 'x;
    force dut.u_core.m_axis_tvalid = 1'bx;
    force dut.u_core.m_axis_tlast = 1'bx;
    force dut.u_core.m_axis_tuser = 'x;
    force dut.u_core.raster_stopped = 1'bx;
    force dut.u_core.idle = 1'bx;
    force dut.u_core.init_done = 1'bx;
    force dut.u_core.page_open = 1'bx;
    force dut.u_core.flags = 'x;
    force dut.u_core.reg_rdata = 'x;
  endtask

  task automatic core_release();
    release dut.u_core.scan_out;
    release dut.u_core.s_axis_tready;
    release dut.u_core.m_axis_tdata;
    release dut.u_core.m_axis_tvalid;
    release dut.u_core.m_axis_tlast;
    release dut.u_core.m_axis_tuser;
    release dut.u_core.raster_stopped;
    release dut.u_core.idle;
    release dut.u_core.init_done;
    release dut.u_core.page_open;
    release dut.u_core.flags;
    release dut.u_core.reg_rdata;
  endtask

  // Set the flag registers to x, the rest of the RTL keeping its state
  task automatic core_state_unknown();
    dut.u_core.u_regs.flags = 'x;
    dut.u_core.u_regs.gen_full.flag = 1'bx;
    dut.u_core.u_regs.gen_full.clear_seen = 1'bx;
  endtask

  task automatic top_state_unknown();
    dut.u_axil.s_axil_rvalid = 1'bx;
    dut.u_axil.irq = 1'bx;
    dut.u_axil.gen_full.clear = 1'bx;
    dut.u_sequencer.iso_enable = 1'bx;
  endtask

  task automatic top_state_unknown_clk();
    dut.u_reset_sync.stage1 = 1'bx;
    dut.u_reset_sync.stage2 = 1'bx;
  endtask

  localparam int CORE_INPUTS_BITS = 1;
  wire [0:0] core_inputs = dut.u_core.s_axis_tvalid;
  function automatic string core_inputs_name(input int index);
    return "s_axis_tvalid";
  endfunction

  localparam int TOP_OUTPUTS_BITS = 4;
  wire [3:0] top_outputs = {irq, pwr_req, s_axis_tready, m_axis_tvalid};
  function automatic string top_outputs_name(input int index);
    case (index)
      0: return "m_axis_tvalid";
      1: return "s_axis_tready";
      2: return "pwr_req";
      3: return "irq";
      default: return "?";
    endcase
  endfunction

  localparam int TOP_FLOPS_BITS = 4;
  wire [3:0] top_flops = {dut.u_sequencer.iso_enable, dut.u_axil.gen_full.clear, dut.u_axil.irq,
                          dut.u_axil.s_axil_rvalid};
  function automatic string top_flops_name(input int index);
    case (index)
      0: return "u_axil.s_axil_rvalid";
      1: return "u_axil.irq";
      2: return "u_axil.gen_full.clear";
      3: return "u_sequencer.iso_enable";
      default: return "?";
    endcase
  endfunction

  localparam int CORE_FLOPS = 7;
  task automatic count_unknown_core_flops(inout int unknown);
    for (int index = 0; index < 5; index++) if ($isunknown(dut.u_core.u_regs.flags[index])) unknown++;
    if ($isunknown(dut.u_core.u_regs.gen_full.flag)) unknown++;
    if ($isunknown(dut.u_core.u_regs.gen_full.clear_seen)) unknown++;
  endtask

  localparam int CORE_SRAMS = 0;
  task automatic count_known_srams(inout int known);
  endtask

  wire clamps_set = dut.u_sequencer.iso_enable;
