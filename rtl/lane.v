// Symbol comparison lane

module lane #(
    parameter LANE = 0,
    parameter BANKS = 1
) (
    input  wire                clk,
    input  wire                scan_en,
    input  wire                rst_n,
    input  wire                start,
    input  wire [32*BANKS-1:0] start_mask,
    input  wire                pick,
    input  wire                issue,
    input  wire [3:0]          word,
    output wire [BANKS-1:0]    read_enable,
    output wire [8:0]          read_address,
    input  wire [64*BANKS-1:0] symbol_words,
    input  wire [63:0]         component_word,
    output reg                 remaining,
    output wire [34:0]         result
);

    localparam MASK_BITS = 32 * BANKS;
    localparam INDEX_BITS = (BANKS == 2) ? 6 : 5;
    localparam [3:0] FIRST_BANK = LANE;

    // Pick the lowest remaining candidate
    reg  [MASK_BITS-1:0]  mask;
    reg                   current_valid;
    reg  [INDEX_BITS-1:0] current_index;
    reg                   clear_pending;
    wire                  lowest_any;
    wire [INDEX_BITS-1:0] lowest_index;
    wire [MASK_BITS-1:0]  picked;

    lane_first_set #(
        .WIDTH(MASK_BITS),
        .INDEX_BITS(INDEX_BITS)
    ) u_first_set (
        .bits(mask),
        .any(lowest_any),
        .index(lowest_index)
    );

    // Clear the picked bit a cycle later, from the registered index, to keep the pick path short
    assign picked = {{(MASK_BITS - 1){1'b0}}, 1'b1} << current_index;

    // Gate the candidate registers
    wire candidate_open;
    wire candidate_clk;

    assign candidate_open = start | pick | clear_pending | (issue & (word == 4'd15));

    clock_gate u_gate_candidate (
        .clk(clk),
        .enable(candidate_open),
        .test_enable(scan_en),
        .gated_clk(candidate_clk)
    );

    always @(posedge candidate_clk or negedge rst_n) begin
        if (!rst_n) begin
            mask <= {MASK_BITS{1'b0}};
            current_valid <= 1'b0;
            current_index <= {INDEX_BITS{1'b0}};
            clear_pending <= 1'b0;
        end else begin
            if (start) begin
                mask <= start_mask;
            end else if (clear_pending) begin
                mask <= mask & ~picked;
            end
            if (pick) begin
                current_valid <= lowest_any;
                current_index <= lowest_index;
            end
            clear_pending <= pick;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remaining <= 1'b0;
        end else begin
            remaining <= |mask;
        end
    end

    // Read the candidate's words
    wire [BANKS-1:0] half_select;

    generate
        if (BANKS == 2) begin : gen_two_banks
            assign half_select = {current_index[5], ~current_index[5]};
        end else begin : gen_one_bank
            assign half_select = 1'b1;
        end
    endgenerate

    assign read_enable = {BANKS{issue & current_valid}} & half_select;
    assign read_address = {current_index[4:0], word};

    // Gate the comparison datapath while it carries a candidate of this lane
    // A word read in cycle c reaches previous_row and the partial counts at the end of c + 2 and the totals at the
    // end of c + 4. Outside that window the result is invalid, and the reduction passes over its totals.
    reg [2:0] read_delay;
    reg       compare_open;
    wire      compare_clk;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_delay <= 3'b000;
            compare_open <= 1'b0;
        end else begin
            read_delay <= {read_delay[1:0], issue & current_valid};
            compare_open <= |read_delay;
        end
    end

    clock_gate u_gate_compare (
        .clk(clk),
        .enable(compare_open),
        .test_enable(scan_en),
        .gated_clk(compare_clk)
    );

    // Track the word through the SRAM latency
    reg [1:0] first_delay;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_delay <= 2'b00;
        end else begin
            first_delay <= {first_delay[0], word == 4'd0};
        end
    end

    // Form the mismatch rows
    wire [63:0] symbol_word;
    wire [63:0] mismatch;
    wire [31:0] lower_row;
    wire [31:0] upper_row;
    wire [31:0] row_above;
    reg  [31:0] previous_row;

    generate
        if (BANKS == 2) begin : gen_two_words
            reg [1:0] half_delay;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    half_delay <= 2'b00;
                end else begin
                    half_delay <= {half_delay[0], current_index[5]};
                end
            end

            assign symbol_word = half_delay[1] ? symbol_words[127:64] : symbol_words[63:0];
        end else begin : gen_one_word
            assign symbol_word = symbol_words[63:0];
        end
    endgenerate

    assign mismatch = symbol_word ^ component_word;
    assign lower_row = mismatch[31:0];
    assign upper_row = mismatch[63:32];

    // Nothing lies above row 0 of a candidate
    assign row_above = previous_row & {32{~first_delay[1]}};

    always @(posedge compare_clk) begin
        previous_row <= upper_row;
    end

    // Find adjacent mismatch pairs
    wire [30:0] lower_horizontal;
    wire [30:0] upper_horizontal;
    wire [31:0] inner_vertical;
    wire [30:0] inner_falling;
    wire [30:0] inner_rising;
    wire [31:0] outer_vertical;
    wire [30:0] outer_falling;
    wire [30:0] outer_rising;

    assign lower_horizontal = lower_row[30:0] & lower_row[31:1];
    assign upper_horizontal = upper_row[30:0] & upper_row[31:1];
    assign inner_vertical = lower_row & upper_row;
    assign inner_falling = lower_row[30:0] & upper_row[31:1];
    assign inner_rising = lower_row[31:1] & upper_row[30:0];
    assign outer_vertical = row_above & lower_row;
    assign outer_falling = row_above[30:0] & lower_row[31:1];
    assign outer_rising = row_above[31:1] & lower_row[30:0];

    // Count each pair direction
    wire [4:0] count_lower_horizontal;
    wire [4:0] count_upper_horizontal;
    wire [5:0] count_inner_vertical;
    wire [4:0] count_inner_falling;
    wire [4:0] count_inner_rising;
    wire [5:0] count_outer_vertical;
    wire [4:0] count_outer_falling;
    wire [4:0] count_outer_rising;
    wire [5:0] count_lower;
    wire [5:0] count_upper;

    lane_popcount #(.WIDTH(31), .COUNT_BITS(5)) u_count_lower_horizontal (.bits(lower_horizontal), .count(count_lower_horizontal));
    lane_popcount #(.WIDTH(31), .COUNT_BITS(5)) u_count_upper_horizontal (.bits(upper_horizontal), .count(count_upper_horizontal));
    lane_popcount #(.WIDTH(32), .COUNT_BITS(6)) u_count_inner_vertical (.bits(inner_vertical), .count(count_inner_vertical));
    lane_popcount #(.WIDTH(31), .COUNT_BITS(5)) u_count_inner_falling (.bits(inner_falling), .count(count_inner_falling));
    lane_popcount #(.WIDTH(31), .COUNT_BITS(5)) u_count_inner_rising (.bits(inner_rising), .count(count_inner_rising));
    lane_popcount #(.WIDTH(32), .COUNT_BITS(6)) u_count_outer_vertical (.bits(outer_vertical), .count(count_outer_vertical));
    lane_popcount #(.WIDTH(31), .COUNT_BITS(5)) u_count_outer_falling (.bits(outer_falling), .count(count_outer_falling));
    lane_popcount #(.WIDTH(31), .COUNT_BITS(5)) u_count_outer_rising (.bits(outer_rising), .count(count_outer_rising));
    lane_popcount #(.WIDTH(32), .COUNT_BITS(6)) u_count_lower (.bits(lower_row), .count(count_lower));
    lane_popcount #(.WIDTH(32), .COUNT_BITS(6)) u_count_upper (.bits(upper_row), .count(count_upper));

    reg [4:0] partial_lower_horizontal;
    reg [4:0] partial_upper_horizontal;
    reg [5:0] partial_inner_vertical;
    reg [4:0] partial_inner_falling;
    reg [4:0] partial_inner_rising;
    reg [5:0] partial_outer_vertical;
    reg [4:0] partial_outer_falling;
    reg [4:0] partial_outer_rising;
    reg [5:0] partial_lower;
    reg [5:0] partial_upper;

    always @(posedge compare_clk) begin
        partial_lower_horizontal <= count_lower_horizontal;
        partial_upper_horizontal <= count_upper_horizontal;
        partial_inner_vertical <= count_inner_vertical;
        partial_inner_falling <= count_inner_falling;
        partial_inner_rising <= count_inner_rising;
        partial_outer_vertical <= count_outer_vertical;
        partial_outer_falling <= count_outer_falling;
        partial_outer_rising <= count_outer_rising;
        partial_lower <= count_lower;
        partial_upper <= count_upper;
    end

    // Weight the word
    // Every mismatch counts itself and each adjacent mismatch, so X = H + 2 x pairs.
    wire [6:0] sum_row_pairs;
    wire [6:0] sum_inner_diagonal;
    wire [6:0] sum_outer;
    wire [7:0] sum_pairs;
    wire [6:0] sum_mismatch;
    reg  [9:0] word_weighted;
    reg  [6:0] word_hamming;

    assign sum_row_pairs = {2'b00, partial_lower_horizontal} + {2'b00, partial_upper_horizontal} + {1'b0, partial_inner_vertical};
    assign sum_inner_diagonal = {2'b00, partial_inner_falling} + {2'b00, partial_inner_rising};
    assign sum_outer = {1'b0, partial_outer_vertical} + {2'b00, partial_outer_falling} + {2'b00, partial_outer_rising};
    assign sum_pairs = sum_row_pairs + sum_inner_diagonal + sum_outer;
    assign sum_mismatch = partial_lower + partial_upper;

    always @(posedge compare_clk) begin
        word_weighted <= {1'b0, sum_pairs, 1'b0} + {3'b000, sum_mismatch};
        word_hamming <= sum_mismatch;
    end

    // Accumulate over the candidate
    reg [1:0]  first_sum;
    reg [13:0] total_weighted;
    reg [10:0] total_hamming;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_sum <= 2'b00;
        end else begin
            first_sum <= {first_sum[0], first_delay[1]};
        end
    end

    always @(posedge compare_clk) begin
        if (first_sum[1]) begin
            total_weighted <= {4'd0, word_weighted};
            total_hamming <= {4'd0, word_hamming};
        end else begin
            total_weighted <= total_weighted + {4'd0, word_weighted};
            total_hamming <= total_hamming + {4'd0, word_hamming};
        end
    end

    // Hold the symbol number until the totals are complete
    reg       result_valid;
    reg [8:0] result_symbol;
    wire [3:0] bank;

    generate
        if (BANKS == 2) begin : gen_two_numbers
            assign bank = FIRST_BANK | {current_index[5], 3'b000};
        end else begin : gen_one_number
            assign bank = FIRST_BANK;
        end
    endgenerate

    always @(posedge candidate_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
            result_symbol <= 9'd0;
        end else if (issue && word == 4'd15) begin
            result_valid <= current_valid;
            result_symbol <= {current_index[4:0], bank};
        end
    end

    assign result = {result_valid, total_weighted, total_hamming, result_symbol};

endmodule
