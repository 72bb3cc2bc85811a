// Dictionary banks and comparison lanes

module lane_array #(
    parameter NUM_LANES = 16
) (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         start,
    input  wire [511:0] start_mask,
    output reg          busy,
    output wire         bc_read,
    output wire [3:0]   bc_index,
    input  wire [63:0]  bc_word,
    output reg          res_valid,
    output reg          res_any,
    output reg  [13:0]  res_x,
    output reg  [10:0]  res_h,
    output reg  [8:0]   res_id,
    output reg          res_last,
    output reg          last_read,
    input  wire         dw_valid,
    input  wire [3:0]   dw_bank,
    input  wire [8:0]   dw_addr,
    input  wire [63:0]  dw_data
);

    localparam BANKS_PER_LANE = 16 / NUM_LANES;
    localparam CHANNELS = NUM_LANES / 8;

    // Release the array control and each lane from its own synchronizer
    // One reset net across the whole array could not meet recovery in a cycle.
    wire array_rst_n;

    reset_sync u_reset (
        .clk(clk),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .sync_rst_n(array_rst_n)
    );

    genvar lane_index;
    genvar bank_index;
    genvar channel;
    genvar pair;
    genvar group;

    // Sequence the rounds for the west lane groups
    reg        issue;
    reg  [3:0] word;
    reg        more;
    reg        launch;
    reg        next_round;
    wire       start_any;
    wire       round_end;
    wire       pick;

    assign start_any = |start_mask;
    assign round_end = issue & (word == 4'd15);

    // Pick the first candidates from the loaded masks a cycle after the start
    // The start mask crosses the partition, so it only reaches flops in the start cycle.
    assign pick = launch | next_round;

    always @(posedge clk or negedge array_rst_n) begin
        if (!array_rst_n) begin
            issue <= 1'b0;
            word <= 4'd0;
            launch <= 1'b0;
            next_round <= 1'b0;
            last_read <= 1'b0;
        end else begin
            launch <= start & start_any;

            // Decide on the next round a cycle early to keep logic off the pick fan-out
            next_round <= issue & (word == 4'd14) & more;

            if (launch) begin
                issue <= 1'b1;
                word <= 4'd0;
            end else if (issue) begin
                word <= word + 4'd1;
                if (round_end && !next_round) begin
                    issue <= 1'b0;
                end
            end
            last_read <= round_end & ~next_round;
        end
    end

    assign bc_read = issue;
    assign bc_index = word;

    // Collect the lanes' remaining candidates
    wire [NUM_LANES-1:0] lane_remaining;

    always @(posedge clk or negedge array_rst_n) begin
        if (!array_rst_n) begin
            more <= 1'b0;
        end else begin
            more <= |lane_remaining;
        end
    end

    // Pipeline the broadcast east, one register per lane group and channel
    // Dictionary writes share the broadcast registers because they only come while the lanes are idle.
    wire [127:0] near_words;
    wire [127:0] far_words;
    wire [15:0]  bank_write;
    wire [17:0]  near_addresses;
    wire [17:0]  far_addresses;
    wire [CHANNELS-1:0]   late_pick;
    wire [CHANNELS-1:0]   late_issue;
    wire [4*CHANNELS-1:0] late_word;

    generate
        for (channel = 0; channel < 2; channel = channel + 1) begin : gen_channel
            reg [63:0] near_word;
            reg [63:0] far_word;
            reg [7:0]  near_write;
            reg [3:0]  far_write;
            reg [8:0]  near_address;
            reg [8:0]  far_address;
            wire       channel_issue;
            wire       near_open;
            reg        far_open;
            wire       near_clk;
            wire       far_clk;

            // Gate the row registers outside rounds and dictionary writes
            // The broadcast word of index w arrives a cycle after its read, so the near registers load while the issue
            // of a cycle ago or a write is on, and the far registers a cycle after them.
            assign near_open = dw_valid | channel_issue;

            always @(posedge clk or negedge array_rst_n) begin
                if (!array_rst_n) begin
                    far_open <= 1'b0;
                end else begin
                    far_open <= near_open;
                end
            end

            clock_gate u_gate_near_word (
                .clk(clk),
                .enable(near_open),
                .test_enable(scan_en),
                .gated_clk(near_clk)
            );

            clock_gate u_gate_far_word (
                .clk(clk),
                .enable(far_open),
                .test_enable(scan_en),
                .gated_clk(far_clk)
            );

            always @(posedge near_clk) begin
                near_word <= dw_valid ? dw_data : bc_word;
                near_address <= dw_addr;
            end

            always @(posedge far_clk) begin
                far_word <= near_word;
                far_address <= near_address;
            end

            always @(posedge clk or negedge array_rst_n) begin
                if (!array_rst_n) begin
                    near_write <= 8'd0;
                    far_write <= 4'd0;
                end else begin
                    near_write <= {7'd0, dw_valid && (dw_bank[3] == (channel != 0))} << dw_bank[2:0];
                    far_write <= near_write[7:4];
                end
            end

            // Carry the lane control east with the words
            if (channel < CHANNELS) begin : gen_control
                reg       far_pick;
                reg       far_issue;
                reg [3:0] far_word_index;

                always @(posedge clk or negedge array_rst_n) begin
                    if (!array_rst_n) begin
                        far_pick <= 1'b0;
                        far_issue <= 1'b0;
                        far_word_index <= 4'd0;
                    end else begin
                        far_pick <= pick;
                        far_issue <= issue;
                        far_word_index <= word;
                    end
                end

                assign late_pick[channel] = far_pick;
                assign late_issue[channel] = far_issue;
                assign late_word[4*channel +: 4] = far_word_index;
                assign channel_issue = far_issue;
            end else begin : gen_no_control
                assign channel_issue = 1'b0;
            end

            assign near_words[64*channel +: 64] = near_word;
            assign far_words[64*channel +: 64] = far_word;
            assign bank_write[8*channel +: 8] = {far_write, near_write[3:0]};
            assign near_addresses[9*channel +: 9] = near_address;
            assign far_addresses[9*channel +: 9] = far_address;
        end
    endgenerate

    // Connect the dictionary banks
    wire [NUM_LANES*BANKS_PER_LANE-1:0] lane_read_enable;
    wire [NUM_LANES*9-1:0]              lane_read_address;
    wire [1023:0]                       bank_data;

    generate
        for (bank_index = 0; bank_index < 16; bank_index = bank_index + 1) begin : gen_bank
            localparam BANK_CHANNEL = bank_index / 8;
            localparam BANK_FAR = (bank_index % 8) / 4;
            localparam BANK_LANE = bank_index % NUM_LANES;
            localparam BANK_HALF = bank_index / NUM_LANES;

            wire        write_now;
            wire        enable;
            wire [8:0]  address;
            wire [63:0] write_data;
            wire [8:0]  write_address;

            assign write_now = bank_write[bank_index];

            if (BANK_FAR != 0) begin : gen_far
                assign write_data = far_words[64*BANK_CHANNEL +: 64];
                assign write_address = far_addresses[9*BANK_CHANNEL +: 9];
            end else begin : gen_near
                assign write_data = near_words[64*BANK_CHANNEL +: 64];
                assign write_address = near_addresses[9*BANK_CHANNEL +: 9];
            end

            assign enable = write_now | lane_read_enable[BANK_LANE*BANKS_PER_LANE + BANK_HALF];
            assign address = write_now ? write_address : lane_read_address[9*BANK_LANE +: 9];

            sram_sp #(
                .WORDS(512),
                .BITS(64)
            ) u_sram (
                .clk(clk),
                .scan_en(scan_en),
                .enable(enable),
                .write(write_now),
                .address(address),
                .write_data(write_data),
                .write_mask({64{1'b1}}),
                .read_data(bank_data[64*bank_index +: 64])
            );
        end
    endgenerate

    // Connect the lanes
    wire [35*NUM_LANES-1:0] lane_result;

    generate
        for (lane_index = 0; lane_index < NUM_LANES; lane_index = lane_index + 1) begin : gen_lane
            localparam LANE_CHANNEL = lane_index / 8;
            localparam LANE_FAR = (lane_index % 8) / 4;

            wire [32*BANKS_PER_LANE-1:0] lane_mask;
            wire [64*BANKS_PER_LANE-1:0] symbol_words;
            wire [63:0]                  component_word;
            wire                         lane_pick;
            wire                         lane_issue;
            wire [3:0]                   lane_word;
            wire                         lane_rst_n;

            reset_sync u_reset (
                .clk(clk),
                .rst_n(rst_n),
                .test_mode(test_mode),
                .sync_rst_n(lane_rst_n)
            );

            if (BANKS_PER_LANE == 2) begin : gen_two_banks
                assign lane_mask = {start_mask[32*(lane_index + 8) +: 32], start_mask[32*lane_index +: 32]};
                assign symbol_words = {bank_data[64*(lane_index + 8) +: 64], bank_data[64*lane_index +: 64]};
            end else begin : gen_one_bank
                assign lane_mask = start_mask[32*lane_index +: 32];
                assign symbol_words = bank_data[64*lane_index +: 64];
            end

            if (LANE_FAR != 0) begin : gen_far
                assign component_word = far_words[64*LANE_CHANNEL +: 64];
                assign lane_pick = late_pick[LANE_CHANNEL];
                assign lane_issue = late_issue[LANE_CHANNEL];
                assign lane_word = late_word[4*LANE_CHANNEL +: 4];
            end else begin : gen_near
                assign component_word = near_words[64*LANE_CHANNEL +: 64];
                assign lane_pick = pick;
                assign lane_issue = issue;
                assign lane_word = word;
            end

            lane #(
                .LANE(lane_index),
                .BANKS(BANKS_PER_LANE)
            ) u_lane (
                .clk(clk),
                .scan_en(scan_en),
                .rst_n(lane_rst_n),
                .start(start),
                .start_mask(lane_mask),
                .pick(lane_pick),
                .issue(lane_issue),
                .word(lane_word),
                .read_enable(lane_read_enable[BANKS_PER_LANE*lane_index +: BANKS_PER_LANE]),
                .read_address(lane_read_address[9*lane_index +: 9]),
                .symbol_words(symbol_words),
                .component_word(component_word),
                .remaining(lane_remaining[lane_index]),
                .result(lane_result[35*lane_index +: 35])
            );
        end
    endgenerate

    // Reduce west along each channel in three stages
    // The west group finishes a cycle before the east group, so its best waits one cycle.
    wire [35*CHANNELS-1:0] channel_result;
    wire                   tree_open;

    generate
        for (channel = 0; channel < CHANNELS; channel = channel + 1) begin : gen_tree
            wire [34:0] pair_select [0:3];
            wire [34:0] group_select [0:1];
            wire [34:0] channel_select;
            reg  [34:0] pair_best [0:3];
            reg  [34:0] group_best [0:1];
            reg  [34:0] near_best;
            reg  [34:0] channel_best;
            wire        tree_clk;

            clock_gate u_gate_tree (
                .clk(clk),
                .enable(tree_open),
                .test_enable(scan_en),
                .gated_clk(tree_clk)
            );

            for (pair = 0; pair < 4; pair = pair + 1) begin : gen_pair
                lane_select u_select (
                    .first(lane_result[35*(8*channel + 2*pair) +: 35]),
                    .second(lane_result[35*(8*channel + 2*pair + 1) +: 35]),
                    .best(pair_select[pair])
                );
            end

            for (group = 0; group < 2; group = group + 1) begin : gen_group
                lane_select u_select (
                    .first(pair_best[2*group]),
                    .second(pair_best[2*group + 1]),
                    .best(group_select[group])
                );
            end

            lane_select u_channel_select (
                .first(near_best),
                .second(group_best[1]),
                .best(channel_select)
            );

            always @(posedge tree_clk) begin
                pair_best[0] <= pair_select[0];
                pair_best[1] <= pair_select[1];
                pair_best[2] <= pair_select[2];
                pair_best[3] <= pair_select[3];
                group_best[0] <= group_select[0];
                group_best[1] <= group_select[1];
                near_best <= group_best[0];
                channel_best <= channel_select;
            end

            assign channel_result[35*channel +: 35] = channel_best;
        end
    endgenerate

    // Merge the channels
    wire [34:0] final_best;

    generate
        if (CHANNELS == 2) begin : gen_merge
            lane_select u_merge_select (
                .first(channel_result[34:0]),
                .second(channel_result[69:35]),
                .best(final_best)
            );
        end else begin : gen_single
            assign final_best = channel_result[34:0];
        end
    endgenerate

    // Time the round's result through the lane pipeline
    reg       result_pending;
    reg [3:0] result_timer;
    reg       result_final;
    wire      result_load;

    assign result_load = result_pending & (result_timer == 4'd0);

    // Open the reduction only while a round's totals pass through it
    // The west totals are final 20 cycles after the round's first read and the channel best is taken at the result
    // load, so the tree registers load at timer values 4 down to 1 and hold otherwise.
    assign tree_open = result_pending & (result_timer != 4'd0) & (result_timer <= 4'd4);

    always @(posedge clk or negedge array_rst_n) begin
        if (!array_rst_n) begin
            result_pending <= 1'b0;
            result_timer <= 4'd0;
            result_final <= 1'b0;
        end else if (round_end) begin
            result_pending <= 1'b1;
            result_timer <= 4'd8;
            result_final <= ~next_round;
        end else if (result_pending) begin
            result_timer <= result_timer - 4'd1;
            if (result_timer == 4'd0) begin
                result_pending <= 1'b0;
            end
        end
    end

    // Give the result
    always @(posedge clk or negedge array_rst_n) begin
        if (!array_rst_n) begin
            res_valid <= 1'b0;
            res_any <= 1'b0;
            res_last <= 1'b0;
            busy <= 1'b0;
        end else begin
            res_valid <= result_load | (start & ~start_any);
            if (result_load) begin
                res_any <= final_best[34];
                res_last <= result_final;
            end else if (start && !start_any) begin
                res_any <= 1'b0;
                res_last <= 1'b1;
            end
            if (start) begin
                busy <= 1'b1;
            end else if (res_valid && res_last) begin
                busy <= 1'b0;
            end
        end
    end

    // Gate the result fields
    wire result_clk;

    clock_gate u_gate_result (
        .clk(clk),
        .enable(result_load),
        .test_enable(scan_en),
        .gated_clk(result_clk)
    );

    always @(posedge result_clk) begin
        if (result_load) begin
            res_x <= final_best[33:20];
            res_h <= final_best[19:9];
            res_id <= final_best[8:0];
        end
    end

endmodule
