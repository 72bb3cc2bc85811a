// Run extractor

module labeler_extract (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        rst_n,
    input  wire        enable,
    input  wire [31:0] s_axis_tdata,
    input  wire        s_axis_tvalid,
    output wire        s_axis_tready,
    input  wire        s_axis_tlast,
    input  wire        s_axis_tuser,
    input  wire [7:0]  cfg_width,
    input  wire [12:0] cfg_height,
    input  wire        raster_stop,
    input  wire        page_done,
    output wire        page_open,
    output wire        raster_stopped,
    output wire        run_push,
    output wire [25:0] run_data,
    input  wire        run_full,
    output reg         drop_event,
    output reg         frame_event,
    output reg         overflow_event
);

    localparam PAGE_IDLE = 2'd0;
    localparam PAGE_OPEN = 2'd1;
    localparam PAGE_DRAIN = 2'd2;
    localparam MAX_RUNS = 10'd512;

    reg  [1:0]  page_state;
    reg  [7:0]  width_beats;
    reg  [12:0] last_line;
    reg  [12:0] line_index;
    reg  [7:0]  beat_index;

    // Beat waiting for the scanner
    reg         pending_valid;
    reg  [31:0] pending_bits;
    reg  [6:0]  pending_base;
    reg         pending_close;
    reg         pending_eol;
    reg         pending_page_end;

    // Beat being scanned
    reg         scan_valid;
    reg  [31:0] scan_bits;
    reg  [6:0]  scan_base;
    reg         scan_close;
    reg         scan_eol;
    reg         scan_page_end;
    reg  [31:0] scan_mask;
    reg         run_open;
    reg  [11:0] run_start;
    reg  [9:0]  run_count;
    reg         output_valid;
    reg  [25:0] output_data;

    wire [7:0]  width_limited;
    wire [12:0] height_limited;
    wire        accept;
    wire        beat_in_line;
    wire        store_beat;
    wire [6:0]  accept_index;

    assign width_limited = (cfg_width == 8'd0) ? 8'd1 : ((cfg_width > 8'd128) ? 8'd128 : cfg_width);
    assign height_limited = (cfg_height == 13'd0) ? 13'd1 : cfg_height;

    assign page_open = page_state != PAGE_IDLE;
    assign raster_stopped = raster_stop && page_state == PAGE_IDLE;
    assign s_axis_tready = enable && !pending_valid && page_state != PAGE_DRAIN && !raster_stopped;
    assign accept = s_axis_tvalid && s_axis_tready;

    // Classify the beat on acceptance
    assign accept_index = (page_state == PAGE_IDLE) ? 7'd0 : beat_index[6:0];
    assign beat_in_line = (page_state == PAGE_IDLE) ? s_axis_tuser : (beat_index < width_beats);
    assign store_beat = accept && (page_state != PAGE_IDLE || s_axis_tuser) && (beat_in_line || s_axis_tlast);

    wire [7:0]  line_width = (page_state == PAGE_IDLE) ? width_limited : width_beats;
    wire [12:0] line_last = (page_state == PAGE_IDLE) ? (height_limited - 13'd1) : last_line;
    wire [12:0] line_now = (page_state == PAGE_IDLE) ? 13'd0 : line_index;
    wire        accept_page_end = s_axis_tlast && line_now == line_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            page_state <= PAGE_IDLE;
            width_beats <= 8'd1;
            last_line <= 13'd0;
            line_index <= 13'd0;
            beat_index <= 8'd0;
            drop_event <= 1'b0;
            frame_event <= 1'b0;
        end else begin
            drop_event <= 1'b0;
            frame_event <= 1'b0;

            // Open a page on a first beat, drop stray beats
            if (accept && page_state == PAGE_IDLE) begin
                if (s_axis_tuser) begin
                    width_beats <= width_limited;
                    last_line <= height_limited - 13'd1;
                    line_index <= 13'd0;
                end else begin
                    drop_event <= 1'b1;
                end
            end

            // Flag framing faults
            if (accept && (page_state != PAGE_IDLE || s_axis_tuser)) begin
                if (page_state != PAGE_IDLE && s_axis_tuser) begin
                    frame_event <= 1'b1;
                end
                if (!beat_in_line) begin
                    frame_event <= 1'b1;
                end
                if (beat_in_line && s_axis_tlast && {1'b0, accept_index} != line_width - 8'd1) begin
                    frame_event <= 1'b1;
                end
            end

            // Count beats and lines
            if (accept && (page_state != PAGE_IDLE || s_axis_tuser)) begin
                if (s_axis_tlast) begin
                    beat_index <= 8'd0;
                    line_index <= line_now + 13'd1;
                    if (accept_page_end) begin
                        page_state <= PAGE_DRAIN;
                    end else begin
                        page_state <= PAGE_OPEN;
                    end
                end else begin
                    page_state <= PAGE_OPEN;
                    if (beat_in_line) begin
                        beat_index <= {1'b0, accept_index} + 8'd1;
                    end
                end
            end

            if (page_done) begin
                page_state <= PAGE_IDLE;
            end
        end
    end

    // Ones from the lowest set bit upwards
    function [31:0] upwards;
        input [31:0] bits;
        reg   [31:0] spread;
        begin
            spread = bits;
            spread = spread | (spread << 1);
            spread = spread | (spread << 2);
            spread = spread | (spread << 4);
            spread = spread | (spread << 8);
            spread = spread | (spread << 16);
            upwards = spread;
        end
    endfunction

    // Scan step
    wire [31:0] ones_left = scan_bits & scan_mask;
    wire [31:0] from_one = upwards(ones_left);
    wire [31:0] zeros_left = ~scan_bits & (run_open ? scan_mask : from_one);
    wire [31:0] from_zero = upwards(zeros_left);
    wire        any_one = ones_left != 32'd0;
    wire        any_zero = zeros_left != 32'd0;
    wire        unused_one_found;
    wire        unused_zero_found;
    wire [4:0]  first_one;
    wire [4:0]  first_zero;

    labeler_lowest #(
        .WIDTH_LOG2(5)
    ) u_first_one (
        .bits(ones_left),
        .found(unused_one_found),
        .index(first_one)
    );

    labeler_lowest #(
        .WIDTH_LOG2(5)
    ) u_first_zero (
        .bits(zeros_left),
        .found(unused_zero_found),
        .index(first_zero)
    );

    wire        have_run = run_open || any_one;
    wire [11:0] start_x = run_open ? run_start : {scan_base, first_one};
    wire [11:0] end_x = any_zero ? ({scan_base, first_zero} - 12'd1) : {scan_base, 5'd31};
    wire        run_done = have_run && (any_zero || scan_close);
    wire        run_dropped = run_count == MAX_RUNS;
    wire        eol_step = !have_run && scan_eol;
    wire        needs_push = (run_done && !run_dropped) || eol_step;
    wire        output_ready = !output_valid || !run_full;
    wire        step_ok = scan_valid && !(needs_push && !output_ready);
    wire [31:0] ones_after = any_zero ? (scan_bits & from_zero) : 32'd0;
    wire        more_after = (have_run && any_zero && ones_after != 32'd0) || (have_run && scan_eol);
    wire        scan_finish = step_ok && !more_after;
    wire        scan_load = pending_valid && (!scan_valid || scan_finish);

    // Register runs on their way to the FIFO
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            output_valid <= 1'b0;
        end else if (step_ok && needs_push) begin
            output_valid <= 1'b1;
        end else if (!run_full) begin
            output_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (step_ok && needs_push) begin
            output_data <= eol_step ? {scan_page_end, 1'b1, 24'd0} : {2'b00, end_x, start_x};
        end
    end

    assign run_push = output_valid && !run_full;
    assign run_data = output_data;

    // Hold the accepted beat
    // The beat registers take the clock in every cycle: their write enable comes from the raster
    // input port, and a gate's clock pin on a port path would stand far ahead of the mean arrival.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_valid <= 1'b0;
        end else if (store_beat) begin
            pending_valid <= 1'b1;
        end else if (scan_load) begin
            pending_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (store_beat) begin
            pending_bits <= beat_in_line ? s_axis_tdata : 32'd0;
            pending_base <= accept_index;
            pending_close <= s_axis_tlast || {1'b0, accept_index} == line_width - 8'd1;
            pending_eol <= s_axis_tlast;
            pending_page_end <= accept_page_end;
        end
    end

    // Scan one run a cycle
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_valid <= 1'b0;
            scan_mask <= 32'd0;
            run_open <= 1'b0;
            run_start <= 12'd0;
            run_count <= 10'd0;
            overflow_event <= 1'b0;
        end else begin
            overflow_event <= 1'b0;
            if (step_ok) begin
                if (have_run) begin
                    if (any_zero) begin
                        scan_mask <= from_zero;
                        run_open <= 1'b0;
                    end else begin
                        scan_mask <= 32'd0;
                        run_open <= !scan_close;
                        run_start <= start_x;
                    end
                end else begin
                    scan_mask <= 32'd0;
                end
                if (run_done) begin
                    if (run_dropped) begin
                        overflow_event <= 1'b1;
                    end else begin
                        run_count <= run_count + 10'd1;
                    end
                end
                if (eol_step) begin
                    run_count <= 10'd0;
                end
            end
            if (scan_finish) begin
                scan_valid <= 1'b0;
            end
            if (scan_load) begin
                scan_valid <= 1'b1;
                scan_mask <= 32'hFFFF_FFFF;
            end
        end
    end

    // Gate the beat copy while a beat is pending
    // A load needs a pending beat, and pending_valid is a register, where the load itself comes through the scan step.
    wire scan_clk;

    clock_gate u_gate_scan (
        .clk(clk),
        .enable(pending_valid),
        .test_enable(scan_en),
        .gated_clk(scan_clk)
    );

    always @(posedge scan_clk) begin
        if (scan_load) begin
            scan_bits <= pending_bits;
            scan_base <= pending_base;
            scan_close <= pending_close;
            scan_page_end <= pending_page_end;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_eol <= 1'b0;
        end else if (scan_load) begin
            scan_eol <= pending_eol;
        end else if (step_ok && eol_step) begin
            scan_eol <= 1'b0;
        end
    end

endmodule
