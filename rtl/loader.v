// Component loader and broadcast buffer

module loader (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        rst_n,

    input  wire        cq_valid,
    output wire        cq_ready,
    input  wire [68:0] cq_header,

    output reg         slot_req,
    output reg         slot_we,
    output reg  [9:0]  slot_addr,
    input  wire [63:0] slot_rdata,
    input  wire        slot_yield,
    output reg         slot_release,
    output reg  [5:0]  slot_release_id,

    output wire        stage_ready,
    output wire [31:0] stage_feature_out,
    input  wire        stage_take,

    input  wire         mask_valid,
    input  wire         table_free,
    output wire         park_claim,
    output reg          park_enable,
    output reg          park_write,
    output reg  [1:0]   park_select,
    output reg  [7:0]   park_address,
    output wire [127:0] park_data,
    input  wire [127:0] table_data,

    output reg  [1:0]  half_full,
    output reg  [1:0]  half_generic,
    output wire [61:0] half0_header,
    output wire [61:0] half1_header,
    output wire [31:0] half0_feature,
    output wire [31:0] half1_feature,
    input  wire [1:0]  half_free,

    input  wire        bc_read,
    input  wire        bc_half,
    input  wire [3:0]  bc_index,
    output reg  [63:0] bc_word,

    input  wire        rec_read,
    input  wire        rec_half,
    input  wire [3:0]  rec_index,
    output reg  [63:0] rec_word,

    output wire        idle
);

    localparam [7:0] RING_WORDS = 8'd128;

    localparam F_IDLE  = 3'd0;
    localparam F_SCAN  = 3'd1;
    localparam F_HOLD  = 3'd2;
    localparam F_FILL  = 3'd3;
    localparam F_CLEAR = 3'd4;
    localparam F_INFO  = 3'd5;

    localparam B_IDLE  = 2'd0;
    localparam B_INFO  = 2'd1;
    localparam B_STAGE = 2'd2;
    localparam B_MOVE  = 2'd3;

    reg [2:0]  front;
    reg [1:0]  back;
    reg [3:0]  step;
    reg [3:0]  move_step;
    reg [7:0]  used;
    reg [7:0]  ready;
    reg [6:0]  write_word;
    reg [6:0]  read_word;
    reg [6:0]  front_word;
    reg        front_park;
    reg        front_generic;
    reg        front_scanned;
    reg        info_written;
    reg        park_info;
    reg [1:0]  half_used;
    reg        load_ptr;

    reg        cur_half;
    reg [5:0]  cur_slot;
    reg [3:0]  cur_first;
    reg        cur_odd;
    reg [4:0]  cur_shift;
    reg [4:0]  cur_wlast;
    reg [4:0]  cur_hlast;

    wire [31:0] front_feature;
    reg        stage_generic;
    reg        stage_pruned;
    reg        stage_held;
    reg [61:0] stage_header;
    reg [31:0] stage_feature;

    reg        tail;
    reg        tail_fill;
    reg        fill_tag2;
    reg [2:0]  back_index;
    reg [63:0] pair_low;
    reg [61:0] header_store [0:1];
    reg [31:0] feature_store [0:1];
    wire [63:0] buffer [0:31];

    wire       accept;
    wire       pop;
    wire       park;
    wire       move;
    wire       moved;
    wire       features_done;
    wire       emit;
    wire       emit_fill;
    wire [3:0] emit_index;
    wire       pair_claim;
    wire       info_claim;
    wire       back_claim;
    wire       held_stage;
    wire       held_pair;
    wire       info_back;
    wire       pair_back;
    wire       move_read;
    wire       move_zero;
    wire       back_step;
    wire       head_generic;
    wire [5:0] head_slot;
    wire [4:0] head_left;
    wire [4:0] head_top;
    wire [4:0] head_right;
    wire [4:0] head_bottom;

    assign head_slot = cq_header[68:63];
    assign head_generic = cq_header[62];
    assign head_bottom = cq_header[41:37];
    assign head_right = cq_header[29:25];
    assign head_top = cq_header[16:12];
    assign head_left = cq_header[4:0];

    // Park or hold each component from the queue
    // A parked component leaves its slot for the ring of spare words 128 to 255 of the feature table, so that a
    // dense row frees its slots long before the lanes reach it. It takes the header and feature entry in its first
    // word and then one word for each four rows of its height (even bitmap words in table 0, odd ones in table 1),
    // a generic region the first word alone. Parking takes table cycles from the pruner, so it is used only while
    // the next mask has waited 16 cycles for the lanes, which never happens while the lanes wait for the pruner.
    // Otherwise a component is held in its slot and filled into a half from there, once the ring is empty.
    reg [4:0] mask_wait;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mask_wait <= 5'd0;
        end else if (!mask_valid) begin
            mask_wait <= 5'd0;
        end else if (!mask_wait[4]) begin
            mask_wait <= mask_wait + 5'd1;
        end
    end

    // Count the ring words of the head of the queue and of the stage, which wrap from 255 to 128
    wire [4:0] head_hlast;
    wire [3:0] head_words;
    wire [3:0] stage_words;
    wire [2:0] stage_last_pair;

    assign head_hlast = head_bottom - head_top;
    assign head_words = head_generic ? 4'd1 : {1'b0, head_hlast[4:2]} + 4'd2;
    assign stage_last_pair = stage_feature[9:7];
    assign stage_words = stage_generic ? 4'd1 : {1'b0, stage_last_pair} + 4'd2;

    assign park = mask_wait[4] && ({1'b0, used} + {5'd0, head_words} <= {1'b0, RING_WORDS});
    assign accept = (front == F_IDLE) && cq_valid && (park || (used == 8'd0));

    // Leave the header at the head of the queue until the component is parked or in a half
    assign pop = ((front == F_HOLD) && front_generic && info_written)
              || ((front == F_CLEAR) && !front_park && !slot_yield && (step == 4'd15))
              || ((front == F_INFO) && info_written);
    assign cq_ready = pop;

    // Claim the table for the next cycle, bitmap writes first
    // The bitmap writes follow the slot reads at a fixed distance, so they never wait, and they alone may claim
    // while the pruner writes a feature entry. Each word goes to one table, even words to the first, and only the
    // pairs of words that hold rows of the box are written.
    assign pair_claim = emit && !emit_fill && front_park && (emit_index[3:1] <= cur_hlast[4:2]);
    assign info_claim = front_park && (front != F_IDLE) && front_scanned && !info_written && table_free && !pair_claim;
    assign move_read = (back == B_MOVE) && !move_step[3] && (move_step[2:0] <= stage_last_pair);
    assign move_zero = (back == B_MOVE) && !move_step[3] && (move_step[2:0] > stage_last_pair);
    assign back_claim = table_free && !pair_claim && !info_claim && (((back == B_IDLE) && (ready != 8'd0)) || move_read);
    assign back_step = back_claim || move_zero;
    assign park_claim = pair_claim || info_claim || back_claim;
    assign park_data = park_info ? {32'd0, front_feature, 1'b0, front_generic, cq_header[61:0]} : {pair_low, pair_low};

    // Hand the components on in order
    assign held_stage = (front == F_HOLD) && front_scanned && !info_written && (back == B_IDLE);
    assign held_pair = emit && emit_index[0] && emit_fill;
    assign stage_ready = (back == B_STAGE) && !stage_generic && !stage_pruned;
    assign stage_feature_out = stage_feature;
    assign move = (back == B_STAGE) && (stage_generic || stage_pruned) && !half_used[load_ptr];
    assign moved = !stage_held && ((move && stage_generic) || (pair_back && (back_index == 3'd7)));

    // Scan the slot, then park and clear it, or hold it until a half is free and fill the half from it
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front <= F_IDLE;
            step <= 4'd0;
            slot_req <= 1'b0;
            slot_we <= 1'b0;
            slot_addr <= 10'd0;
            slot_release <= 1'b0;
            slot_release_id <= 6'd0;
            write_word <= 7'd0;
            front_word <= 7'd0;
            front_park <= 1'b0;
            front_generic <= 1'b0;
            front_scanned <= 1'b0;
            info_written <= 1'b0;
        end else begin
            slot_release <= 1'b0;
            if (features_done) begin
                front_scanned <= 1'b1;
            end
            if (info_claim || held_stage) begin
                info_written <= 1'b1;
            end
            case (front)
                F_IDLE: begin
                    if (accept) begin
                        front_word <= write_word;
                        if (park) begin
                            write_word <= write_word + {3'd0, head_words};
                        end
                        front_park <= park;
                        front_generic <= head_generic;
                        front_scanned <= head_generic;
                        info_written <= 1'b0;
                        if (head_generic) begin
                            front <= park ? F_INFO : F_HOLD;
                        end else begin
                            front <= F_SCAN;
                            step <= 4'd0;
                            slot_req <= 1'b1;
                            slot_we <= 1'b0;
                            slot_addr <= {head_slot, head_top[4:1]};
                        end
                    end
                end
                F_SCAN: begin
                    step <= step + 4'd1;
                    if (step == 4'd15) begin
                        if (front_park) begin
                            front <= F_CLEAR;
                            slot_we <= 1'b1;
                            slot_addr <= {cur_slot, 4'd0};
                        end else begin
                            front <= F_HOLD;
                            slot_req <= 1'b0;
                        end
                    end else begin
                        slot_addr <= {cur_slot, cur_first + step + 4'd1};
                    end
                end
                F_HOLD: begin
                    if (front_generic && info_written) begin
                        front <= F_IDLE;
                    end else if (move && stage_held && !stage_generic) begin
                        front <= F_FILL;
                        step <= 4'd0;
                        slot_req <= 1'b1;
                        slot_addr <= {cur_slot, cur_first};
                    end
                end
                F_FILL: begin
                    step <= step + 4'd1;
                    if (step == 4'd15) begin
                        front <= F_CLEAR;
                        slot_we <= 1'b1;
                        slot_addr <= {cur_slot, 4'd0};
                    end else begin
                        slot_addr <= {cur_slot, cur_first + step + 4'd1};
                    end
                end
                F_CLEAR: begin
                    if (!slot_yield) begin
                        step <= step + 4'd1;
                        if (step == 4'd15) begin
                            front <= front_park ? F_INFO : F_IDLE;
                            slot_req <= 1'b0;
                            slot_we <= 1'b0;
                            slot_release <= 1'b1;
                            slot_release_id <= cur_slot;
                        end else begin
                            slot_addr <= {cur_slot, step + 4'd1};
                        end
                    end
                end
                default: begin
                    if (info_written) begin
                        front <= F_IDLE;
                    end
                end
            endcase
        end
    end

    // Take the head of the ring, or the held component, into the stage and move it into a half
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            back <= B_IDLE;
            move_step <= 4'd0;
            read_word <= 7'd0;
            load_ptr <= 1'b0;
            cur_half <= 1'b0;
            stage_generic <= 1'b0;
            stage_pruned <= 1'b0;
            stage_held <= 1'b0;
        end else begin
            if (stage_take) begin
                stage_pruned <= 1'b1;
            end
            case (back)
                B_IDLE: begin
                    if (held_stage) begin
                        back <= B_STAGE;
                        stage_generic <= front_generic;
                        stage_pruned <= 1'b0;
                        stage_held <= 1'b1;
                    end else if (back_claim) begin
                        back <= B_INFO;
                    end
                end
                B_INFO: begin
                    if (info_back) begin
                        back <= B_STAGE;
                        stage_generic <= table_data[62];
                        stage_pruned <= 1'b0;
                        stage_held <= 1'b0;
                    end
                end
                B_STAGE: begin
                    if (move) begin
                        load_ptr <= ~load_ptr;
                        cur_half <= load_ptr;
                        move_step <= 4'd0;
                        back <= (stage_generic || stage_held) ? B_IDLE : B_MOVE;
                    end
                end
                default: begin
                    if (back_step) begin
                        move_step <= move_step + 4'd1;
                    end
                    if (moved) begin
                        back <= B_IDLE;
                    end
                end
            endcase
            if (moved) begin
                read_word <= read_word + {3'd0, stage_words};
            end
        end
    end

    // Count the ring words in use and the parked components with their first word written
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            used <= 8'd0;
            ready <= 8'd0;
        end else begin
            used <= used + ((accept && park) ? {4'd0, head_words} : 8'd0) - (moved ? {4'd0, stage_words} : 8'd0);
            ready <= ready + {7'd0, info_claim} - {7'd0, back_claim && (back == B_IDLE)};
        end
    end

    // Drive the table one cycle after the claim
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            park_enable <= 1'b0;
            park_write <= 1'b0;
            park_select <= 2'b00;
            park_info <= 1'b0;
            park_address <= 8'd0;
        end else begin
            park_enable <= park_claim;
            park_write <= pair_claim || info_claim;
            park_select <= pair_claim ? {emit_index[0], !emit_index[0]} : 2'b11;
            park_info <= info_claim;
            if (pair_claim) begin
                park_address <= {1'b1, front_word + {4'd0, emit_index[3:1]} + 7'd1};
            end else if (info_claim) begin
                park_address <= {1'b1, front_word};
            end else if (back == B_IDLE) begin
                park_address <= {1'b1, read_word};
            end else begin
                park_address <= {1'b1, read_word + {4'd0, move_step[2:0]} + 7'd1};
            end
        end
    end

    // Follow the table reads to their data
    reg        back_tag1;
    reg        back_tag2;
    reg        back_tag3;
    reg        info_tag1;
    reg        info_tag2;
    reg        info_tag3;
    reg        zero_tag1;
    reg        zero_tag2;
    reg        zero_tag3;
    reg [2:0]  back_index1;
    reg [2:0]  back_index2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            back_tag1 <= 1'b0;
            back_tag2 <= 1'b0;
            back_tag3 <= 1'b0;
            info_tag1 <= 1'b0;
            info_tag2 <= 1'b0;
            info_tag3 <= 1'b0;
            zero_tag1 <= 1'b0;
            zero_tag2 <= 1'b0;
            zero_tag3 <= 1'b0;
        end else begin
            back_tag1 <= back_step;
            back_tag2 <= back_tag1;
            back_tag3 <= back_tag2;
            info_tag1 <= back_claim && (back == B_IDLE);
            info_tag2 <= info_tag1;
            info_tag3 <= info_tag2;
            zero_tag1 <= move_zero;
            zero_tag2 <= zero_tag1;
            zero_tag3 <= zero_tag2;
        end
    end

    always @(posedge clk) begin
        back_index1 <= move_step[2:0];
        back_index2 <= back_index1;
        back_index <= back_index2;
    end

    assign info_back = back_tag3 && info_tag3;
    assign pair_back = back_tag3 && !info_tag3;

    // Keep the box of the symbol being scanned
    wire header_clk;

    clock_gate u_gate_front_header (
        .clk(clk),
        .enable(accept),
        .test_enable(scan_en),
        .gated_clk(header_clk)
    );

    always @(posedge header_clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_slot <= 6'd0;
            cur_first <= 4'd0;
            cur_odd <= 1'b0;
            cur_shift <= 5'd0;
            cur_wlast <= 5'd0;
            cur_hlast <= 5'd0;
        end else if (accept && !head_generic) begin
            cur_slot <= head_slot;
            cur_first <= head_top[4:1];
            cur_odd <= head_top[0];
            cur_shift <= head_left;
            cur_wlast <= head_right - head_left;
            cur_hlast <= head_bottom - head_top;
        end
    end

    // Take the header and feature entry of the head of the ring
    wire stage_clk;

    clock_gate u_gate_stage (
        .clk(clk),
        .enable(info_back || held_stage),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
    );

    always @(posedge stage_clk) begin
        if (held_stage) begin
            stage_header <= cq_header[61:0];
            stage_feature <= front_feature;
        end else if (info_back) begin
            stage_header <= table_data[61:0];
            stage_feature <= table_data[95:64];
        end
    end

    // Track read data two cycles behind the request
    reg        read_tag1;
    reg        read_tag2;
    reg        fill_tag1;
    reg [3:0]  received;
    reg [63:0] previous;
    reg [31:0] first_low;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_tag1 <= 1'b0;
            read_tag2 <= 1'b0;
            fill_tag1 <= 1'b0;
            fill_tag2 <= 1'b0;
            tail_fill <= 1'b0;
            received <= 4'd0;
            tail <= 1'b0;
        end else begin
            read_tag1 <= slot_req && !slot_we;
            read_tag2 <= read_tag1;
            fill_tag1 <= (front == F_FILL);
            fill_tag2 <= fill_tag1;
            tail_fill <= fill_tag2;
            tail <= read_tag2 && (received == 4'd15);
            if (read_tag2) begin
                received <= received + 4'd1;
            end
        end
    end

    wire previous_clk;
    wire first_low_clk;

    clock_gate u_gate_previous (
        .clk(clk),
        .enable(read_tag2),
        .test_enable(scan_en),
        .gated_clk(previous_clk)
    );

    clock_gate u_gate_first_low (
        .clk(clk),
        .enable(read_tag2 && (received == 4'd0)),
        .test_enable(scan_en),
        .gated_clk(first_low_clk)
    );

    always @(posedge previous_clk) begin
        if (read_tag2) begin
            previous <= slot_rdata;
        end
    end

    always @(posedge first_low_clk) begin
        if (read_tag2 && (received == 4'd0)) begin
            first_low <= slot_rdata[31:0];
        end
    end

    // Pair rows across words when the top line is odd
    wire [31:0] next_low;
    wire [63:0] pair;

    assign emit = (read_tag2 && (received != 4'd0)) || tail;
    assign emit_fill = tail ? tail_fill : fill_tag2;
    assign emit_index = tail ? 4'd15 : received - 4'd1;
    assign next_low = tail ? first_low : slot_rdata[31:0];
    assign pair = cur_odd ? {next_low, previous[63:32]} : previous;

    // Rotate to column 0 and clear outside the box
    wire [31:0] rotated_low;
    wire [31:0] rotated_high;
    wire [31:0] column_mask;
    wire        row_low_inside;
    wire        row_high_inside;
    wire [63:0] normalised;

    assign rotated_low = (pair[31:0] >> cur_shift) | (pair[31:0] << (6'd32 - {1'b0, cur_shift}));
    assign rotated_high = (pair[63:32] >> cur_shift) | (pair[63:32] << (6'd32 - {1'b0, cur_shift}));
    assign column_mask = 32'hFFFF_FFFF >> (5'd31 - cur_wlast);
    assign row_low_inside = {emit_index, 1'b0} <= cur_hlast;
    assign row_high_inside = {emit_index, 1'b1} <= cur_hlast;
    assign normalised = {rotated_high & column_mask & {32{row_high_inside}},
                         rotated_low & column_mask & {32{row_low_inside}}};

    // Hold each word for its table write, or the even word of a pair for the half
    wire        pair_low_clk;

    clock_gate u_gate_pair_low (
        .clk(clk),
        .enable(emit && (front_park || !emit_index[0])),
        .test_enable(scan_en),
        .gated_clk(pair_low_clk)
    );

    always @(posedge pair_low_clk) begin
        if (emit && (front_park || !emit_index[0])) begin
            pair_low <= normalised;
        end
    end

    // Write the halves two entries at a time, from the table or straight from the slot
    // Pairs below the height are not in the ring, so they are written as zeros without a table read.
    wire [127:0] fill_data;
    wire [3:0]   fill_pair;

    assign fill_data = emit_fill ? {normalised, pair_low} : (zero_tag3 ? 128'd0 : table_data);
    assign fill_pair = {cur_half, emit_fill ? emit_index[3:1] : back_index};

    genvar k;
    generate
        for (k = 0; k < 32; k = k + 1) begin : gen_buffer
            localparam [4:0] ENTRY = k;

            wire       entry_clk;
            reg [63:0] word;

            clock_gate u_gate_buffer (
                .clk(clk),
                .enable((pair_back || held_pair) && (fill_pair == ENTRY[4:1])),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                if ((pair_back || held_pair) && (fill_pair == ENTRY[4:1])) begin
                    word <= ENTRY[0] ? fill_data[127:64] : fill_data[63:0];
                end
            end

            assign buffer[k] = word;
        end
    endgenerate

    // Serve both read ports
    wire bc_clk;
    wire rec_clk;

    clock_gate u_gate_bc_word (
        .clk(clk),
        .enable(bc_read),
        .test_enable(scan_en),
        .gated_clk(bc_clk)
    );

    clock_gate u_gate_rec_word (
        .clk(clk),
        .enable(rec_read),
        .test_enable(scan_en),
        .gated_clk(rec_clk)
    );

    always @(posedge bc_clk) begin
        if (bc_read) begin
            bc_word <= buffer[{bc_half, bc_index}];
        end
    end

    always @(posedge rec_clk) begin
        if (rec_read) begin
            rec_word <= buffer[{rec_half, rec_index}];
        end
    end

    // Count pixels per word
    reg        count_valid;
    reg [3:0]  count_index;
    reg [63:0] count_word;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_valid <= 1'b0;
        end else begin
            count_valid <= emit && !emit_fill;
        end
    end

    wire count_clk;

    clock_gate u_gate_count_word (
        .clk(clk),
        .enable(emit && !emit_fill),
        .test_enable(scan_en),
        .gated_clk(count_clk)
    );

    always @(posedge count_clk) begin
        if (emit && !emit_fill) begin
            count_index <= emit_index;
            count_word <= normalised;
        end
    end

    wire [5:0]  pop_low;
    wire [5:0]  pop_high;
    wire [29:0] pop_weight;

    loader_popcount u_pop_low (
        .bits(count_word[31:0]),
        .count(pop_low)
    );

    loader_popcount u_pop_high (
        .bits(count_word[63:32]),
        .count(pop_high)
    );

    // Count once for each bit of the column index
    genvar p;
    genvar m;
    generate
        for (p = 0; p < 5; p = p + 1) begin : gen_weight
            wire [31:0] picked;
            for (m = 0; m < 16; m = m + 1) begin : gen_pick
                localparam integer COLUMN = ((m >> p) << (p + 1)) | (1 << p) | (m & ((1 << p) - 1));
                assign picked[m] = count_word[COLUMN];
                assign picked[m+16] = count_word[COLUMN+32];
            end
            loader_popcount u_pop (
                .bits(picked),
                .count(pop_weight[6*p+5:6*p])
            );
        end
    endgenerate

    reg        sum_valid;
    reg        sum_last;
    reg [3:0]  sum_index;
    reg [5:0]  sum_low;
    reg [5:0]  sum_high;
    reg [29:0] sum_weight;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
            sum_last <= 1'b0;
        end else begin
            sum_valid <= count_valid;
            sum_last <= count_valid && (count_index == 4'd15);
        end
    end

    wire sum_clk;

    clock_gate u_gate_sum (
        .clk(clk),
        .enable(count_valid || sum_valid),
        .test_enable(scan_en),
        .gated_clk(sum_clk)
    );

    always @(posedge sum_clk) begin
        if (count_valid) begin
            sum_index <= count_index;
            sum_low <= pop_low;
            sum_high <= pop_high;
            sum_weight <= pop_weight;
        end
    end

    // Form the word's increments of n, sum x and sum y
    wire [6:0]  pair_count;
    wire [9:0]  column_sum;
    wire [10:0] row_sum;

    assign pair_count = {1'b0, sum_low} + {1'b0, sum_high};
    assign column_sum = {4'd0, sum_weight[5:0]}
                      + {3'd0, sum_weight[11:6], 1'b0}
                      + {2'd0, sum_weight[17:12], 2'd0}
                      + {1'd0, sum_weight[23:18], 3'd0}
                      + {sum_weight[29:24], 4'd0};
    assign row_sum = {sum_index, 1'b0} * pair_count + {5'd0, sum_high};

    reg        add_valid;
    reg        add_last;
    reg [6:0]  add_count;
    reg [9:0]  add_column;
    reg [10:0] add_row;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            add_valid <= 1'b0;
            add_last <= 1'b0;
        end else begin
            add_valid <= sum_valid;
            add_last <= sum_last;
        end
    end

    always @(posedge sum_clk) begin
        if (sum_valid) begin
            add_count <= pair_count;
            add_column <= column_sum;
            add_row <= row_sum;
        end
    end

    // Accumulate and divide for the centroid
    reg [10:0] pixels;
    reg [14:0] column_total;
    reg [14:0] row_total;
    reg [2:0]  divide_step;
    reg [15:0] divisor;
    reg [15:0] remainder_x;
    reg [15:0] remainder_y;
    reg [5:0]  quotient_x;
    reg [5:0]  quotient_y;

    wire [16:0] trial_x;
    wire [16:0] trial_y;

    assign trial_x = {1'b0, remainder_x} - {1'b0, divisor};
    assign trial_y = {1'b0, remainder_y} - {1'b0, divisor};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divide_step <= 3'd0;
        end else if (add_last) begin
            divide_step <= 3'd6;
        end else if (divide_step != 3'd0) begin
            divide_step <= divide_step - 3'd1;
        end
    end

    wire totals_clk;
    wire divider_clk;

    clock_gate u_gate_totals (
        .clk(clk),
        .enable(accept || add_valid),
        .test_enable(scan_en),
        .gated_clk(totals_clk)
    );

    clock_gate u_gate_divider (
        .clk(clk),
        .enable(add_last || (divide_step != 3'd0)),
        .test_enable(scan_en),
        .gated_clk(divider_clk)
    );

    always @(posedge totals_clk) begin
        if (accept) begin
            pixels <= 11'd0;
            column_total <= 15'd0;
            row_total <= 15'd0;
        end else if (add_valid) begin
            pixels <= pixels + {4'd0, add_count};
            column_total <= column_total + {5'd0, add_column};
            row_total <= row_total + {4'd0, add_row};
        end
    end

    always @(posedge divider_clk) begin
        if (add_last) begin
            divisor <= {pixels + {4'd0, add_count}, 5'd0};
            remainder_x <= {column_total + {5'd0, add_column}, 1'b0};
            remainder_y <= {row_total + {4'd0, add_row}, 1'b0};
        end else if (divide_step != 3'd0) begin
            divisor <= {1'b0, divisor[15:1]};
            quotient_x <= {quotient_x[4:0], ~trial_x[16]};
            quotient_y <= {quotient_y[4:0], ~trial_y[16]};
            if (!trial_x[16]) begin
                remainder_x <= trial_x[15:0];
            end
            if (!trial_y[16]) begin
                remainder_y <= trial_y[15:0];
            end
        end
    end

    // Track the halves
    wire [9:0]  pixels_minus_one;

    assign pixels_minus_one = pixels[9:0] - 10'd1;
    assign features_done = (divide_step == 3'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_used <= 2'b00;
            half_full <= 2'b00;
            half_generic <= 2'b00;
        end else begin
            if (half_free[0]) begin
                half_used[0] <= 1'b0;
                half_full[0] <= 1'b0;
            end
            if (half_free[1]) begin
                half_used[1] <= 1'b0;
                half_full[1] <= 1'b0;
            end
            if (move) begin
                half_used[load_ptr] <= 1'b1;
                half_generic[load_ptr] <= stage_generic;
                if (stage_generic) begin
                    half_full[load_ptr] <= 1'b1;
                end
            end
            if ((pair_back && (back_index == 3'd7)) || (held_pair && (emit_index[3:1] == 3'd7))) begin
                half_full[cur_half] <= 1'b1;
            end
        end
    end

    wire store_clk;

    clock_gate u_gate_half_store (
        .clk(clk),
        .enable(move),
        .test_enable(scan_en),
        .gated_clk(store_clk)
    );

    // Read the feature entry from the divider, which holds it until the next component's scan
    assign front_feature = {quotient_y, quotient_x, pixels_minus_one, cur_hlast, cur_wlast};

    always @(posedge store_clk) begin
        if (move) begin
            header_store[load_ptr] <= stage_header;
            feature_store[load_ptr] <= stage_feature;
        end
    end

    assign half0_header = header_store[0];
    assign half1_header = header_store[1];
    assign half0_feature = feature_store[0];
    assign half1_feature = feature_store[1];

    assign idle = (front == F_IDLE) && (back == B_IDLE) && (used == 8'd0) && (half_used == 2'b00);

endmodule
