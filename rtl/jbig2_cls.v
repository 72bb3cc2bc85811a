// JBIG2 symbol classifier top level

module jbig2_cls #(
    parameter NUM_LANES = 16,
    parameter REVISION = 1
) (
    input  wire        clk,
    input  wire        axil_clk,
    input  wire        rst_n,
    input  wire        axil_rst_n,

    input  wire [31:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,
    input  wire        s_axis_tlast,
    input  wire        s_axis_tuser,

    output wire [63:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,
    output wire        m_axis_tlast,
    output wire [1:0]  m_axis_tuser,

    input  wire [11:0] s_axil_awaddr,
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output wire        s_axil_bvalid,
    input  wire        s_axil_bready,
    input  wire [11:0] s_axil_araddr,
    input  wire        s_axil_arvalid,
    output wire        s_axil_arready,
    output wire [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output wire        s_axil_rvalid,
    input  wire        s_axil_rready,

    output wire        pwr_req,
    input  wire        pwr_ack,
    output wire        irq,

    input  wire        scan_en,
    input  wire        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [16:0] scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [16:0] scan_out
);

    wire        rst_sync_n;
    wire        axil_rst_sync_n;
    wire        core_clk;
    wire        core_rst_n;
    wire        sequencer_rst_n;
    wire        clock_enable;
    wire        clamp_enable;
    wire        raster_stop;
    wire        raster_open;
    wire        power_wanted;
    wire [1:0]  power_state;
    wire        power_event;
    wire        raster_tvalid;

    // Register side, to the core before the clamps
    wire [7:0]  cfg_width;
    wire [12:0] cfg_height;
    wire [20:0] cfg_tolerance;
    wire [29:0] cfg_threshold;
    wire        counter_clear;
    wire [4:0]  flag_clear;
    wire [2:0]  reg_addr;
    wire        full_clear;
    wire        full_select;

    // Core side of the clamps
    wire [31:0] core_s_axis_tdata;
    wire        core_s_axis_tvalid;
    wire        core_s_axis_tready;
    wire        core_s_axis_tlast;
    wire        core_s_axis_tuser;
    wire [63:0] core_m_axis_tdata;
    wire        core_m_axis_tvalid;
    wire        core_m_axis_tready;
    wire        core_m_axis_tlast;
    wire [1:0]  core_m_axis_tuser;
    wire [7:0]  core_cfg_width;
    wire [12:0] core_cfg_height;
    wire [20:0] core_cfg_tolerance;
    wire [29:0] core_cfg_threshold;
    wire        core_raster_stop;
    wire        core_raster_stopped;
    wire        core_idle;
    wire        core_init_done;
    wire        core_page_open;
    wire        core_counter_clear;
    wire [4:0]  core_flag_clear;
    wire [4:0]  core_flags;
    wire [2:0]  core_reg_addr;
    wire [31:0] core_reg_rdata;
    wire        core_scan_en;
    wire        core_test_mode;
    wire [15:0] core_scan_in;
    wire [15:0] core_scan_out;

    // Always-on side of the output clamps
    wire        s_axis_tready_clamped;
    wire        raster_stopped;
    wire        idle;
    wire        init_done;
    wire        page_open;
    wire [4:0]  flags;
    wire [31:0] reg_rdata;

    // Reset synchronizers
    reset_sync_port u_reset_sync (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .sync_rst_n(rst_sync_n)
    );

    reset_sync_port u_axil_reset_sync (
        .clk(axil_clk),
        .rst_n(axil_rst_n),
        .test_mode(test_mode),
        .sync_rst_n(axil_rst_sync_n)
    );

    assign core_rst_n = rst_sync_n & sequencer_rst_n;

    // Register file
    axil_slave #(
        .NUM_LANES(NUM_LANES),
        .REVISION(REVISION)
    ) u_axil (
        .clk(axil_clk),
        .rst_n(axil_rst_sync_n),
        .s_axil_awaddr(s_axil_awaddr),
        .s_axil_awvalid(s_axil_awvalid),
        .s_axil_awready(s_axil_awready),
        .s_axil_wdata(s_axil_wdata),
        .s_axil_wstrb(s_axil_wstrb),
        .s_axil_wvalid(s_axil_wvalid),
        .s_axil_wready(s_axil_wready),
        .s_axil_bresp(s_axil_bresp),
        .s_axil_bvalid(s_axil_bvalid),
        .s_axil_bready(s_axil_bready),
        .s_axil_araddr(s_axil_araddr),
        .s_axil_arvalid(s_axil_arvalid),
        .s_axil_arready(s_axil_arready),
        .s_axil_rdata(s_axil_rdata),
        .s_axil_rresp(s_axil_rresp),
        .s_axil_rvalid(s_axil_rvalid),
        .s_axil_rready(s_axil_rready),
        .irq(irq),
        .power_wanted(power_wanted),
        .power_state(power_state),
        .power_event(power_event),
        .core_idle(idle),
        .core_page_open(page_open),
        .core_init_done(init_done),
        .flags(flags),
        .reg_rdata(reg_rdata),
        .cfg_width(cfg_width),
        .cfg_height(cfg_height),
        .cfg_tolerance(cfg_tolerance),
        .cfg_threshold(cfg_threshold),
        .counter_clear(counter_clear),
        .flag_clear(flag_clear),
        .reg_addr(reg_addr),
        .full_clear(full_clear),
        .full_select(full_select)
    );

    // Power sequencer
    power_sequencer u_sequencer (
        .clk(axil_clk),
        .rst_n(axil_rst_sync_n),
        .test_mode(test_mode),
        .power_wanted(power_wanted),
        .pwr_ack(pwr_ack),
        .raster_stopped(raster_stopped),
        .idle(idle),
        .init_done(init_done),
        .pwr_req(pwr_req),
        .clock_enable(clock_enable),
        .clamp_enable(clamp_enable),
        .core_rst_n(sequencer_rst_n),
        .raster_stop(raster_stop),
        .raster_open(raster_open),
        .power_state(power_state),
        .power_event(power_event)
    );

    // Core clock gate
    clock_gate u_clock_gate (
        .clk(clk),
        .enable(clock_enable),
        .test_enable(test_mode),
        .gated_clk(core_clk)
    );

    // Raster input closes at the top during power-down
    assign raster_tvalid = s_axis_tvalid & raster_open;
    assign s_axis_tready = s_axis_tready_clamped & raster_open;

    // Clamps into the core
    isolation_clamp #(
        .WIDTH(35)
    ) u_clamp_raster_in (
        .in({s_axis_tdata, raster_tvalid, s_axis_tlast, s_axis_tuser}),
        .clamp(clamp_enable),
        .out({core_s_axis_tdata, core_s_axis_tvalid, core_s_axis_tlast, core_s_axis_tuser})
    );

    isolation_clamp #(
        .WIDTH(1)
    ) u_clamp_record_ready (
        .in(m_axis_tready),
        .clamp(clamp_enable),
        .out(core_m_axis_tready)
    );

    isolation_clamp #(
        .WIDTH(72)
    ) u_clamp_config (
        .in({cfg_width, cfg_height, cfg_tolerance, cfg_threshold[29:16],
             REVISION >= 1 ? {full_select, full_clear} : cfg_threshold[15:14], cfg_threshold[13:0]}),
        .clamp(clamp_enable),
        .out({core_cfg_width, core_cfg_height, core_cfg_tolerance, core_cfg_threshold})
    );

    isolation_clamp #(
        .WIDTH(10)
    ) u_clamp_control (
        .in({raster_stop, counter_clear, flag_clear, reg_addr}),
        .clamp(clamp_enable),
        .out({core_raster_stop, core_counter_clear, core_flag_clear, core_reg_addr})
    );

    isolation_clamp #(
        .WIDTH(18)
    ) u_clamp_test (
        .in({scan_en, test_mode, scan_in[15:0]}),
        .clamp(clamp_enable),
        .out({core_scan_en, core_test_mode, core_scan_in})
    );

    // Switched core
    // The core is a hardened block built at its own NUM_LANES, so it takes no override here. The top's
    // parameter only sets the CONFIG register and must equal the core's.
    cls_core u_core (
        .clk(core_clk),
        .rst_n(core_rst_n),
        .scan_en(core_scan_en),
        .test_mode(core_test_mode),
        .scan_in(core_scan_in),
        .scan_out(core_scan_out),
        .s_axis_tdata(core_s_axis_tdata),
        .s_axis_tvalid(core_s_axis_tvalid),
        .s_axis_tready(core_s_axis_tready),
        .s_axis_tlast(core_s_axis_tlast),
        .s_axis_tuser(core_s_axis_tuser),
        .m_axis_tdata(core_m_axis_tdata),
        .m_axis_tvalid(core_m_axis_tvalid),
        .m_axis_tready(core_m_axis_tready),
        .m_axis_tlast(core_m_axis_tlast),
        .m_axis_tuser(core_m_axis_tuser),
        .cfg_width(core_cfg_width),
        .cfg_height(core_cfg_height),
        .cfg_tolerance(core_cfg_tolerance),
        .cfg_threshold(core_cfg_threshold),
        .raster_stop(core_raster_stop),
        .raster_stopped(core_raster_stopped),
        .idle(core_idle),
        .init_done(core_init_done),
        .page_open(core_page_open),
        .counter_clear(core_counter_clear),
        .flag_clear(core_flag_clear),
        .flags(core_flags),
        .reg_addr(core_reg_addr),
        .reg_rdata(core_reg_rdata)
    );

    // Clamps out of the core
    isolation_clamp #(
        .WIDTH(1)
    ) u_clamp_raster_ready (
        .in(core_s_axis_tready),
        .clamp(clamp_enable),
        .out(s_axis_tready_clamped)
    );

    isolation_clamp #(
        .WIDTH(68)
    ) u_clamp_record_out (
        .in({core_m_axis_tdata, core_m_axis_tvalid, core_m_axis_tlast, core_m_axis_tuser}),
        .clamp(clamp_enable),
        .out({m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tuser})
    );

    isolation_clamp #(
        .WIDTH(9)
    ) u_clamp_status (
        .in({core_raster_stopped, core_idle, core_init_done, core_page_open, core_flags}),
        .clamp(clamp_enable),
        .out({raster_stopped, idle, init_done, page_open, flags})
    );

    isolation_clamp #(
        .WIDTH(32)
    ) u_clamp_reg_rdata (
        .in(core_reg_rdata),
        .clamp(clamp_enable),
        .out(reg_rdata)
    );

    isolation_clamp #(
        .WIDTH(16)
    ) u_clamp_scan_out (
        .in(core_scan_out),
        .clamp(clamp_enable),
        .out(scan_out[15:0])
    );

    // Chain 16 is stitched in the layout flow
    assign scan_out[16] = 1'b0;

endmodule
