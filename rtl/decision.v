// Decision unit

module decision (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        rst_n,

    input  wire [1:0]  half_full,
    input  wire [1:0]  half_generic,
    input  wire [61:0] half0_header,
    input  wire [61:0] half1_header,
    input  wire [31:0] half0_feature,
    input  wire [31:0] half1_feature,
    output reg  [1:0]  half_free,
    output reg         lane_half,

    output wire        rec_read,
    output wire        rec_half,
    output wire [3:0]  rec_index,
    input  wire [63:0] rec_word,

    input  wire        mask_valid,
    input  wire [27:0] threshold,
    output reg         start,
    input  wire        busy,

    input  wire        res_valid,
    input  wire        res_any,
    input  wire [13:0] res_x,
    input  wire [10:0] res_h,
    input  wire [8:0]  res_id,
    input  wire        res_last,
    input  wire        last_read,

    output wire        dw_valid,
    output wire [3:0]  dw_bank,
    output wire [8:0]  dw_addr,
    output wire [63:0] dw_data,

    output reg         feature_write,
    output reg  [8:0]  feature_number,
    output reg  [31:0] feature_entry,
    input  wire        feature_pending,

    output wire        push,
    output wire [63:0] push_data,
    output wire        push_last,
    output wire [1:0]  push_kind,
    input  wire        packer_room,

    output reg         event_match,
    output reg         event_refine,
    output reg         event_new,
    output reg         event_generic,
    output reg  [8:0]  next_number,
    output reg         dictionary_full,
    output wire        dictionary_fill,

    output wire        idle
);

    localparam M_WAIT    = 2'd0;
    localparam M_COMPARE = 2'd1;
    localparam M_RECORD  = 2'd2;

    localparam KIND_INSTANCE = 2'd0;
    localparam KIND_REFINE   = 2'd1;
    localparam KIND_NEW      = 2'd2;
    localparam KIND_GENERIC  = 2'd3;

    reg [1:0]  state;
    reg        compare_ptr;
    reg [13:0] match_limit;
    reg [13:0] refine_limit;

    reg        best_any;
    reg [13:0] best_x;
    reg [10:0] best_h;
    reg [8:0]  best_id;
    reg        best_match;
    reg        best_refine;

    reg [1:0]  record_kind;
    reg [13:0] record_x;
    reg [8:0]  record_id;

    reg        stream_active;
    reg        stream_dict;
    reg        stream_half;
    reg [1:0]  stream_kind;
    reg [8:0]  stream_number;
    reg [4:0]  stream_issued;
    reg        word_valid;
    reg [3:0]  word_index;

    wire [61:0] header;
    wire [31:0] feature;
    wire        half_ready;
    wire        generic_push;
    wire        header_push;
    wire        may_start;

    assign header = compare_ptr ? half1_header : half0_header;
    assign feature = compare_ptr ? half1_feature : half0_feature;
    assign half_ready = half_full[compare_ptr];

    // Merge the round's result with the best so far
    wire res_match;
    wire res_refine;
    wire res_better;
    wire final_any;
    wire final_match;
    wire final_refine;
    wire [1:0] final_kind;

    assign res_match = res_x <= match_limit;
    assign res_refine = res_x <= refine_limit;
    assign res_better = res_any && (!best_any || ({res_x, res_h, res_id} < {best_x, best_h, best_id}));
    assign final_any = res_any || best_any;
    assign final_match = res_better ? res_match : best_match;
    assign final_refine = res_better ? res_refine : best_refine;
    assign final_kind = !final_any ? KIND_NEW
                      : final_match ? KIND_INSTANCE
                      : final_refine ? KIND_REFINE
                      : KIND_NEW;

    // Start the next component only after the last new symbol is in the dictionary
    assign may_start = half_ready && !half_generic[compare_ptr] && mask_valid && !busy && !start
                    && !(stream_active && stream_dict) && !feature_write && !feature_pending;
    assign generic_push = (state == M_WAIT) && half_ready && half_generic[compare_ptr]
                       && packer_room && !stream_active;
    assign header_push = (state == M_RECORD) && packer_room && !stream_active;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= M_WAIT;
            compare_ptr <= 1'b0;
            lane_half <= 1'b0;
            start <= 1'b0;
            best_any <= 1'b0;
            record_kind <= KIND_INSTANCE;
            feature_write <= 1'b0;
            next_number <= 9'd0;
            dictionary_full <= 1'b0;
            event_match <= 1'b0;
            event_refine <= 1'b0;
            event_new <= 1'b0;
            event_generic <= 1'b0;
        end else begin
            start <= 1'b0;
            feature_write <= 1'b0;
            event_match <= 1'b0;
            event_refine <= 1'b0;
            event_new <= 1'b0;
            event_generic <= generic_push;

            case (state)
                M_WAIT: begin
                    if (generic_push) begin
                        compare_ptr <= ~compare_ptr;
                    end else if (may_start) begin
                        start <= 1'b1;
                        lane_half <= compare_ptr;
                        best_any <= 1'b0;
                        state <= M_COMPARE;
                    end
                end
                M_COMPARE: begin
                    if (res_valid) begin
                        best_any <= final_any;
                    end
                    if (res_valid && res_last) begin
                        record_kind <= final_kind;
                        state <= M_RECORD;
                    end
                end
                M_RECORD: begin
                    if (header_push) begin
                        event_match <= (record_kind == KIND_INSTANCE);
                        event_refine <= (record_kind == KIND_REFINE);
                        event_new <= (record_kind == KIND_NEW);
                        compare_ptr <= ~compare_ptr;
                        state <= M_WAIT;
                        if (record_kind == KIND_NEW) begin
                            feature_write <= 1'b1;
                            next_number <= next_number + 9'd1;
                            if (next_number == 9'd511) begin
                                dictionary_full <= 1'b1;
                            end
                        end
                    end
                end
                default: begin
                    state <= M_WAIT;
                end
            endcase
        end
    end

    // Keep the best candidate and the thresholds of the component in the lanes
    wire round_clk;
    wire feature_clk;

    clock_gate u_gate_round (
        .clk(clk),
        .enable(((state == M_WAIT) && may_start) || ((state == M_COMPARE) && res_valid)),
        .test_enable(scan_en),
        .gated_clk(round_clk)
    );

    clock_gate u_gate_feature_entry (
        .clk(clk),
        .enable(header_push && (record_kind == KIND_NEW)),
        .test_enable(scan_en),
        .gated_clk(feature_clk)
    );

    always @(posedge round_clk) begin
        if (state == M_WAIT && may_start && !generic_push) begin
            match_limit <= threshold[13:0];
            refine_limit <= threshold[27:14];
        end
        if (state == M_COMPARE && res_valid && res_better) begin
            best_x <= res_x;
            best_h <= res_h;
            best_id <= res_id;
            best_match <= res_match;
            best_refine <= res_refine;
        end
        if (state == M_COMPARE && res_valid && res_last) begin
            record_x <= res_better ? res_x : best_x;
            record_id <= res_better ? res_id : best_id;
        end
    end

    // Take the entry of a new symbol for the feature table
    always @(posedge feature_clk) begin
        if (header_push && record_kind == KIND_NEW) begin
            feature_number <= next_number;
            feature_entry <= feature;
        end
    end

    // Stream the bitmap of a refinement or a new symbol, and write a new symbol into its bank
    wire stream_read;

    assign stream_read = stream_active && !stream_issued[4] && packer_room;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_active <= 1'b0;
            stream_dict <= 1'b0;
            stream_half <= 1'b0;
            stream_kind <= KIND_INSTANCE;
            stream_number <= 9'd0;
            stream_issued <= 5'd0;
            word_valid <= 1'b0;
            word_index <= 4'd0;
            half_free <= 2'b00;
        end else begin
            half_free <= 2'b00;
            word_valid <= stream_read;
            if (stream_read) begin
                word_index <= stream_issued[3:0];
                stream_issued <= stream_issued + 5'd1;
            end
            if (generic_push) begin
                half_free[compare_ptr] <= 1'b1;
            end
            if (header_push) begin
                if (record_kind == KIND_INSTANCE) begin
                    half_free[compare_ptr] <= 1'b1;
                end else begin
                    stream_active <= 1'b1;
                    stream_dict <= (record_kind == KIND_NEW);
                    stream_half <= compare_ptr;
                    stream_kind <= record_kind;
                    stream_number <= next_number;
                    stream_issued <= 5'd0;
                end
            end
            if (word_valid && word_index == 4'd15) begin
                stream_active <= 1'b0;
                stream_dict <= 1'b0;
                half_free[stream_half] <= 1'b1;
            end
        end
    end

    assign rec_read = stream_read;
    assign rec_half = stream_half;
    assign rec_index = stream_issued[3:0];

    assign dw_valid = word_valid && stream_dict;
    assign dw_bank = stream_number[3:0];
    assign dw_addr = {stream_number[8:4], word_index};
    assign dw_data = rec_word;

    // Select the word for the packer
    wire [63:0] instance_header;
    wire [63:0] symbol_header;

    assign instance_header = {6'd0, record_x, record_id, feature[9:5], feature[4:0], header[24:0]};
    // Symbol 511 is written in this cycle
    assign dictionary_fill = (state == M_RECORD) && header_push && (record_kind == KIND_NEW) &&
        (next_number == 9'd511) && !dictionary_full;

    assign symbol_header = {9'd0, dictionary_full, feature[19:10], next_number, feature[9:5], feature[4:0], header[24:0]};

    assign push = generic_push || header_push || word_valid;
    assign push_data = word_valid ? rec_word
                     : generic_push ? {2'b00, header}
                     : (record_kind == KIND_NEW) ? symbol_header
                     : instance_header;
    assign push_last = generic_push || (header_push && record_kind == KIND_INSTANCE)
                    || (word_valid && word_index == 4'd15);
    assign push_kind = word_valid ? stream_kind
                     : generic_push ? KIND_GENERIC
                     : record_kind;

    // Check the decision loop, from the last row read to the first record word in the packer
    reg [4:0] loop_cycles;
    reg       loop_armed;
    reg       loop_stalled;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_cycles <= 5'd0;
            loop_armed <= 1'b0;
            loop_stalled <= 1'b0;
        end else if (last_read) begin
            loop_cycles <= 5'd1;
            loop_armed <= 1'b1;
            loop_stalled <= 1'b0;
        end else if (loop_armed) begin
            if (loop_cycles != 5'd31) begin
                loop_cycles <= loop_cycles + 5'd1;
            end
            if (state == M_RECORD && (!packer_room || stream_active)) begin
                loop_stalled <= 1'b1;
            end
            if (header_push) begin
                loop_armed <= 1'b0;
            end
        end
    end

    // Back-pressure on the record stream may stretch the loop, directly or through the bitmap words of the record before,
    // so a record that waited in M_RECORD is not checked.
    always @(posedge clk) begin
        if (loop_armed && header_push && !loop_stalled) begin
            assert (loop_cycles <= 5'd11);
        end
    end

    assign idle = (state == M_WAIT) && !stream_active && !feature_write && !start;

endmodule
