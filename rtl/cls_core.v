// Classifier core partition

module cls_core #(
    parameter NUM_LANES = 16,
    parameter REVISION = 1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [15:0] scan_in,
    output wire [15:0] scan_out,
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
    input  wire [7:0]  cfg_width,
    input  wire [12:0] cfg_height,
    input  wire [20:0] cfg_tolerance,
    input  wire [29:0] cfg_threshold,
    input  wire        raster_stop,
    output wire        raster_stopped,
    output wire        idle,
    output wire        init_done,
    output wire        page_open,
    input  wire        counter_clear,
    input  wire [4:0]  flag_clear,
    output wire [4:0]  flags,
    input  wire [2:0]  reg_addr,
    output wire [31:0] reg_rdata
);

    /* verilator lint_off UNUSEDSIGNAL */
    wire unused_inputs;
    assign unused_inputs = (|scan_in) && (|cfg_threshold[15:14]);
    /* verilator lint_on UNUSEDSIGNAL */

    // Scan chains are stitched in the layout
    assign scan_out = 16'd0;

    // Release each unit from its own synchronizer
    // One reset net across the whole partition could not meet recovery in a cycle.
    wire labeler_rst_n;

    reset_sync u_reset_labeler (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .sync_rst_n(labeler_rst_n)
    );

    wire loader_rst_n;

    reset_sync u_reset_loader (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .sync_rst_n(loader_rst_n)
    );

    wire pruner_rst_n;

    reset_sync u_reset_pruner (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .sync_rst_n(pruner_rst_n)
    );

    wire decision_rst_n;

    reset_sync u_reset_decision (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .sync_rst_n(decision_rst_n)
    );

    wire packer_rst_n;

    reset_sync u_reset_packer (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .sync_rst_n(packer_rst_n)
    );

    wire regs_rst_n;

    reset_sync u_reset_regs (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .sync_rst_n(regs_rst_n)
    );

    // Labeler and component queue
    wire        labeler_idle;
    wire [4:0]  events;
    wire        cq_valid;
    wire        cq_ready;
    wire [68:0] cq_header;
    wire        slot_req;
    wire        slot_we;
    wire [9:0]  slot_addr;
    wire [63:0] slot_rdata;
    wire        slot_yield;
    wire        slot_release;
    wire [5:0]  slot_release_id;

    labeler u_labeler (
        .clk(clk),
        .scan_en(scan_en),
        .rst_n(labeler_rst_n),
        .s_axis_tdata(s_axis_tdata),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .s_axis_tlast(s_axis_tlast),
        .s_axis_tuser(s_axis_tuser),
        .cfg_width(cfg_width),
        .cfg_height(cfg_height),
        .raster_stop(raster_stop),
        .raster_stopped(raster_stopped),
        .page_open(page_open),
        .labeler_idle(labeler_idle),
        .init_done(init_done),
        .events(events),
        .cq_valid(cq_valid),
        .cq_ready(cq_ready),
        .cq_header(cq_header),
        .slot_req(slot_req),
        .slot_we(slot_we),
        .slot_addr(slot_addr),
        .slot_rdata(slot_rdata),
        .slot_yield(slot_yield),
        .slot_release(slot_release),
        .slot_release_id(slot_release_id)
    );

    // Loader and broadcast buffer
    wire [1:0]  half_full;
    wire [1:0]  half_generic;
    wire        stage_ready;
    wire [31:0] stage_feature;
    wire        stage_take;
    wire [1:0]  half_free;
    wire [61:0] half0_header;
    wire [61:0] half1_header;
    wire [31:0] half0_feature;
    wire [31:0] half1_feature;
    wire        lane_half;
    wire        bc_read;
    wire [3:0]  bc_index;
    wire [63:0] bc_word;
    wire        rec_read;
    wire        rec_half;
    wire [3:0]  rec_index;
    wire [63:0] rec_word;
    wire        loader_idle;
    wire         mask_valid;
    wire         table_free;
    wire         park_claim;
    wire         park_enable;
    wire         park_write;
    wire [1:0]   park_select;
    wire [7:0]   park_address;
    wire [127:0] park_data;
    wire [127:0] table_data;

    loader u_loader (
        .clk(clk),
        .scan_en(scan_en),
        .rst_n(loader_rst_n),
        .cq_valid(cq_valid),
        .cq_ready(cq_ready),
        .cq_header(cq_header),
        .slot_req(slot_req),
        .slot_we(slot_we),
        .slot_addr(slot_addr),
        .slot_rdata(slot_rdata),
        .slot_yield(slot_yield),
        .slot_release(slot_release),
        .slot_release_id(slot_release_id),
        .stage_ready(stage_ready),
        .stage_feature_out(stage_feature),
        .stage_take(stage_take),
        .mask_valid(mask_valid),
        .table_free(table_free),
        .park_claim(park_claim),
        .park_enable(park_enable),
        .park_write(park_write),
        .park_select(park_select),
        .park_address(park_address),
        .park_data(park_data),
        .table_data(table_data),
        .half_full(half_full),
        .half_generic(half_generic),
        .half0_header(half0_header),
        .half1_header(half1_header),
        .half0_feature(half0_feature),
        .half1_feature(half1_feature),
        .half_free(half_free),
        .bc_read(bc_read),
        .bc_half(lane_half),
        .bc_index(bc_index),
        .bc_word(bc_word),
        .rec_read(rec_read),
        .rec_half(rec_half),
        .rec_index(rec_index),
        .rec_word(rec_word),
        .idle(loader_idle)
    );

    // Pruner
    wire [511:0] mask;
    wire [27:0]  threshold;
    wire         lane_start;
    wire         feature_write;
    wire [8:0]   feature_number;
    wire [31:0]  feature_entry;
    wire         feature_pending;
    wire         pruner_idle;

    pruner u_pruner (
        .clk(clk),
        .scan_en(scan_en),
        .rst_n(pruner_rst_n),
        .stage_ready(stage_ready),
        .stage_feature(stage_feature),
        .stage_take(stage_take),
        .cfg_tolerance(cfg_tolerance),
        .cfg_threshold({cfg_threshold[29:16], cfg_threshold[13:0]}),
        .mask_valid(mask_valid),
        .mask(mask),
        .threshold(threshold),
        .mask_take(lane_start),
        .feature_write(feature_write),
        .feature_number(feature_number),
        .feature_entry(feature_entry),
        .feature_pending(feature_pending),
        .table_free(table_free),
        .park_claim(park_claim),
        .park_enable(park_enable),
        .park_write(park_write),
        .park_select(park_select),
        .park_address(park_address),
        .park_data(park_data),
        .table_data(table_data),
        .idle(pruner_idle)
    );

    // Lanes
    wire        lanes_busy;
    wire        res_valid;
    wire        res_any;
    wire [13:0] res_x;
    wire [10:0] res_h;
    wire [8:0]  res_id;
    wire        res_last;
    wire        last_read;
    wire        dw_valid;
    wire [3:0]  dw_bank;
    wire [8:0]  dw_addr;
    wire [63:0] dw_data;

    lane_array #(
        .NUM_LANES(NUM_LANES)
    ) u_lanes (
        .clk(clk),
        .scan_en(scan_en),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .start(lane_start),
        .start_mask(mask),
        .busy(lanes_busy),
        .bc_read(bc_read),
        .bc_index(bc_index),
        .bc_word(bc_word),
        .res_valid(res_valid),
        .res_any(res_any),
        .res_x(res_x),
        .res_h(res_h),
        .res_id(res_id),
        .res_last(res_last),
        .last_read(last_read),
        .dw_valid(dw_valid),
        .dw_bank(dw_bank),
        .dw_addr(dw_addr),
        .dw_data(dw_data)
    );

    // Decision
    wire        push;
    wire [63:0] push_data;
    wire        push_last;
    wire [1:0]  push_kind;
    wire        packer_room;
    wire        event_match;
    wire        event_refine;
    wire        event_new;
    wire        event_generic;
    wire [8:0]  next_number;
    wire        dictionary_full;
    wire        dictionary_fill;
    wire        decision_idle;

    decision u_decision (
        .clk(clk),
        .scan_en(scan_en),
        .rst_n(decision_rst_n),
        .half_full(half_full),
        .half_generic(half_generic),
        .half0_header(half0_header),
        .half1_header(half1_header),
        .half0_feature(half0_feature),
        .half1_feature(half1_feature),
        .half_free(half_free),
        .lane_half(lane_half),
        .rec_read(rec_read),
        .rec_half(rec_half),
        .rec_index(rec_index),
        .rec_word(rec_word),
        .mask_valid(mask_valid),
        .threshold(threshold),
        .start(lane_start),
        .busy(lanes_busy),
        .res_valid(res_valid),
        .res_any(res_any),
        .res_x(res_x),
        .res_h(res_h),
        .res_id(res_id),
        .res_last(res_last),
        .last_read(last_read),
        .dw_valid(dw_valid),
        .dw_bank(dw_bank),
        .dw_addr(dw_addr),
        .dw_data(dw_data),
        .feature_write(feature_write),
        .feature_number(feature_number),
        .feature_entry(feature_entry),
        .feature_pending(feature_pending),
        .push(push),
        .push_data(push_data),
        .push_last(push_last),
        .push_kind(push_kind),
        .packer_room(packer_room),
        .event_match(event_match),
        .event_refine(event_refine),
        .event_new(event_new),
        .event_generic(event_generic),
        .next_number(next_number),
        .dictionary_full(dictionary_full),
        .dictionary_fill(dictionary_fill),
        .idle(decision_idle)
    );

    // Packer
    wire packer_empty;

    packer u_packer (
        .clk(clk),
        .scan_en(scan_en),
        .rst_n(packer_rst_n),
        .push(push),
        .push_data(push_data),
        .push_last(push_last),
        .push_kind(push_kind),
        .room(packer_room),
        .m_axis_tdata(m_axis_tdata),
        .m_axis_tvalid(m_axis_tvalid),
        .m_axis_tready(m_axis_tready),
        .m_axis_tlast(m_axis_tlast),
        .m_axis_tuser(m_axis_tuser),
        .empty(packer_empty)
    );

    // Counters and flags
    // From metal revision 1, the reserved THRESHOLD bits 14 and 15 carry the FULL clear request and
    // the FLAGS read select from the top.
    core_regs #(
        .REVISION(REVISION)
    ) u_regs (
        .clk(clk),
        .rst_n(regs_rst_n),
        .counter_clear(counter_clear),
        .flag_clear(flag_clear),
        .events(events),
        .event_component(cq_valid && cq_ready),
        .event_match(event_match),
        .event_refine(event_refine),
        .event_new(event_new),
        .event_generic(event_generic),
        .lane_start(lane_start),
        .next_number(next_number),
        .dictionary_full(dictionary_full),
        .dictionary_fill(dictionary_fill),
        .full_clear(cfg_threshold[14]),
        .full_select(cfg_threshold[15]),
        .flags(flags),
        .reg_addr(reg_addr),
        .reg_rdata(reg_rdata)
    );

    assign idle = labeler_idle && loader_idle && pruner_idle && !lanes_busy && decision_idle && packer_empty;

endmodule
