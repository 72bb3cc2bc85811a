// Dictionary pruner and feature table

module pruner (
    input  wire         clk,
    input  wire         scan_en,
    input  wire         rst_n,

    input  wire         stage_ready,
    input  wire [31:0]  stage_feature,
    output wire         stage_take,

    input  wire [20:0]  cfg_tolerance,
    input  wire [27:0]  cfg_threshold,

    output wire         mask_valid,
    output wire [511:0] mask,
    output wire [27:0]  threshold,
    input  wire         mask_take,

    input  wire         feature_write,
    input  wire [8:0]   feature_number,
    input  wire [31:0]  feature_entry,
    output reg          feature_pending,

    output wire         table_free,
    input  wire         park_claim,
    input  wire         park_enable,
    input  wire         park_write,
    input  wire [1:0]   park_select,
    input  wire [7:0]   park_address,
    input  wire [127:0] park_data,
    output wire [127:0] table_data,

    output wire         idle
);

    localparam S_IDLE    = 3'd0;
    localparam S_RUN     = 3'd1;
    localparam S_DRAIN   = 3'd2;
    localparam S_WRITE   = 3'd3;
    localparam S_REREAD0 = 3'd4;
    localparam S_REREAD1 = 3'd5;
    localparam S_SETTLE  = 3'd6;

    reg [2:0]   state;
    reg         resume;
    reg [7:0]   next_addr;
    wire [511:0] valid;

    // Two mask buffers, so that the next component can be screened while a mask waits for the lanes
    reg [1:0]   done;
    reg         build_sel;
    reg         out_sel;
    wire [511:0] mask0;
    wire [511:0] mask1;
    reg [31:0]  component [0:1];
    reg [4:0]   tol_size [0:1];
    reg [9:0]   tol_count [0:1];
    reg [5:0]   tol_centroid [0:1];
    reg [27:0]  threshold_store [0:1];

    reg [8:0]   write_number;
    reg [31:0]  write_entry;

    reg         read_enable;
    reg         read_sel;
    reg         write_enable;
    reg [6:0]   sram_addr;

    reg         tag1;
    reg         tag2;
    reg         tag3;
    reg         sel1;
    reg         sel2;
    reg         sel3;
    reg [6:0]   addr1;
    reg [6:0]   addr2;
    reg [6:0]   addr3;

    wire        drained;
    wire        reread0;
    wire        reread1;
    wire        word_screened;

    assign drained = !read_enable && !tag1 && !tag2 && !tag3;
    assign stage_take = (state == S_IDLE) && !feature_pending && stage_ready && !done[build_sel] && !park_claim;
    assign table_free = ((state == S_IDLE) || (state == S_RUN)) && !feature_pending;
    assign word_screened = resume && ({1'b0, write_number[8:2]} < next_addr);
    assign reread0 = done[0] || (word_screened && !build_sel);
    assign reread1 = done[1] || (word_screened && build_sel);

    assign mask_valid = done[out_sel];
    assign mask = out_sel ? mask1 : mask0;
    assign threshold = threshold_store[out_sel];

    // Sequence the screen and the feature writes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_IDLE;
            resume <= 1'b0;
            next_addr <= 8'd0;
            done <= 2'b00;
            build_sel <= 1'b0;
            out_sel <= 1'b0;
            feature_pending <= 1'b0;
            read_enable <= 1'b0;
            read_sel <= 1'b0;
            write_enable <= 1'b0;
            sram_addr <= 7'd0;
        end else begin
            if (mask_take) begin
                done[out_sel] <= 1'b0;
                out_sel <= ~out_sel;
            end
            if (feature_write) begin
                feature_pending <= 1'b1;
            end
            read_enable <= 1'b0;
            write_enable <= 1'b0;

            case (state)
                S_IDLE: begin
                    if (feature_pending) begin
                        resume <= 1'b0;
                        state <= S_DRAIN;
                    end else if (stage_take) begin
                        read_enable <= 1'b1;
                        read_sel <= build_sel;
                        sram_addr <= 7'd0;
                        next_addr <= 8'd1;
                        state <= S_RUN;
                    end
                end
                S_RUN: begin
                    if (feature_pending) begin
                        resume <= 1'b1;
                        state <= S_DRAIN;
                    end else if (!next_addr[7]) begin
                        if (!park_claim) begin
                            read_enable <= 1'b1;
                            read_sel <= build_sel;
                            sram_addr <= next_addr[6:0];
                            next_addr <= next_addr + 8'd1;
                        end
                    end else if (!read_enable && !tag1 && !tag2) begin
                        done[build_sel] <= 1'b1;
                        build_sel <= ~build_sel;
                        state <= S_IDLE;
                    end
                end
                S_DRAIN: begin
                    if (drained && !park_claim) begin
                        write_enable <= 1'b1;
                        sram_addr <= write_number[8:2];
                        state <= S_WRITE;
                    end
                end
                S_WRITE: begin
                    if (!park_claim) begin
                        read_enable <= reread0;
                        read_sel <= 1'b0;
                        state <= S_REREAD0;
                    end
                end
                S_REREAD0: begin
                    if (!park_claim) begin
                        read_enable <= reread1;
                        read_sel <= 1'b1;
                        state <= S_REREAD1;
                    end
                end
                S_REREAD1: begin
                    state <= S_SETTLE;
                end
                S_SETTLE: begin
                    if (drained) begin
                        feature_pending <= 1'b0;
                        state <= resume ? S_RUN : S_IDLE;
                    end
                end
                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // Mark an entry valid as its feature word is written
    wire valid_write;

    assign valid_write = (state == S_DRAIN) && drained && !park_claim;

    genvar g;
    generate
        for (g = 0; g < 8; g = g + 1) begin : gen_valid
            localparam [2:0] GROUP = g;

            wire       valid_clk;
            reg [63:0] entries;

            clock_gate u_gate_valid (
                .clk(clk),
                .enable(valid_write && (write_number[8:6] == GROUP)),
                .test_enable(scan_en),
                .gated_clk(valid_clk)
            );

            always @(posedge valid_clk or negedge rst_n) begin
                if (!rst_n) begin
                    entries <= 64'd0;
                end else if (valid_write && (write_number[8:6] == GROUP)) begin
                    entries[write_number[5:0]] <= 1'b1;
                end
            end

            assign valid[64*g+63:64*g] = entries;
        end
    endgenerate

    // Sample the component and its settings as it enters
    wire settings_clk;
    wire write_clk;

    clock_gate u_gate_settings (
        .clk(clk),
        .enable(stage_take),
        .test_enable(scan_en),
        .gated_clk(settings_clk)
    );

    clock_gate u_gate_write_entry (
        .clk(clk),
        .enable(feature_write),
        .test_enable(scan_en),
        .gated_clk(write_clk)
    );

    always @(posedge settings_clk) begin
        if (stage_take) begin
            component[build_sel] <= stage_feature;
            tol_count[build_sel] <= cfg_tolerance[9:0];
            tol_centroid[build_sel] <= cfg_tolerance[15:10];
            tol_size[build_sel] <= cfg_tolerance[20:16];
            threshold_store[build_sel] <= cfg_threshold;
        end
    end

    // Hold the feature write until the table is free
    always @(posedge write_clk) begin
        if (feature_write) begin
            write_number <= feature_number;
            write_entry <= feature_entry;
        end
    end

    // Read entries 4a to 4a + 3 at word a
    // The loader's park ring takes words 128 to 255 in the cycles that it claims a cycle ahead. Its bitmap
    // writes follow its slot reads at a fixed distance, so every access of the pruner, feature writes included, gives
    // way to a claim.
    wire [127:0] read_data;

    genvar f;
    generate
        for (f = 0; f < 2; f = f + 1) begin : gen_feature
            sram_sp #(
                .WORDS(256),
                .BITS(64)
            ) u_sram (
                .clk(clk),
                .scan_en(scan_en),
                .enable((park_enable && park_select[f]) || read_enable || (write_enable && (write_number[1] == f))),
                .write(park_enable ? park_write : write_enable),
                .address(park_enable ? park_address : {1'b0, sram_addr}),
                .write_data(park_enable ? park_data[64*f+63:64*f] : {write_entry, write_entry}),
                .write_mask(park_enable ? {64{1'b1}} : write_number[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}}),
                .read_data(read_data[64*f+63:64*f])
            );
        end
    endgenerate

    assign table_data = read_data;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag1 <= 1'b0;
            tag2 <= 1'b0;
            tag3 <= 1'b0;
        end else begin
            tag1 <= read_enable;
            tag2 <= tag1;
            tag3 <= tag2;
        end
    end

    always @(posedge clk) begin
        addr1 <= sram_addr;
        addr2 <= addr1;
        addr3 <= addr2;
        sel1 <= read_sel;
        sel2 <= sel1;
        sel3 <= sel2;
    end

    // Measure the distances of the four entries
    reg [19:0] dist_size_width;
    reg [19:0] dist_size_height;
    reg [39:0] dist_count;
    reg [23:0] dist_x;
    reg [23:0] dist_y;

    wire [3:0]  candidates;
    wire [31:0] screened;
    wire [4:0]  size_limit;
    wire [9:0]  count_limit;
    wire [5:0]  centroid_limit;

    assign screened = component[sel2];
    assign size_limit = tol_size[sel3];
    assign count_limit = tol_count[sel3];
    assign centroid_limit = tol_centroid[sel3];

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : gen_entry
            localparam [1:0] ENTRY_INDEX = j;

            wire [4:0] size_width;
            wire [4:0] size_height;
            wire [9:0] count;
            wire [5:0] centroid_x;
            wire [5:0] centroid_y;

            pruner_screen u_screen (
                .entry(read_data[32*j+31:32*j]),
                .component(screened),
                .size_width(size_width),
                .size_height(size_height),
                .count(count),
                .centroid_x(centroid_x),
                .centroid_y(centroid_y)
            );

            always @(posedge clk) begin
                if (tag2) begin
                    dist_size_width[5*j+4:5*j] <= size_width;
                    dist_size_height[5*j+4:5*j] <= size_height;
                    dist_count[10*j+9:10*j] <= count;
                    dist_x[6*j+5:6*j] <= centroid_x;
                    dist_y[6*j+5:6*j] <= centroid_y;
                end
            end

            // Compare with the tolerances
            assign candidates[j] = valid[{addr3, ENTRY_INDEX}]
                                && (dist_size_width[5*j+4:5*j] <= size_limit)
                                && (dist_size_height[5*j+4:5*j] <= size_limit)
                                && (dist_count[10*j+9:10*j] <= count_limit)
                                && (dist_x[6*j+5:6*j] <= centroid_limit)
                                && (dist_y[6*j+5:6*j] <= centroid_limit);
        end
    endgenerate

    // Gate each mask in eight groups of 16 words
    wire [7:0] mask0_clk;
    wire [7:0] mask1_clk;

    generate
        for (g = 0; g < 8; g = g + 1) begin : gen_mask_gate
            localparam [2:0] GROUP = g;

            clock_gate u_gate_mask0 (
                .clk(clk),
                .enable(tag3 && !sel3 && (addr3[6:4] == GROUP)),
                .test_enable(scan_en),
                .gated_clk(mask0_clk[g])
            );

            clock_gate u_gate_mask1 (
                .clk(clk),
                .enable(tag3 && sel3 && (addr3[6:4] == GROUP)),
                .test_enable(scan_en),
                .gated_clk(mask1_clk[g])
            );
        end
    endgenerate

    // Place symbol s at bit 32 (s mod 16) + s div 16 of the mask being built
    genvar s;
    generate
        for (s = 0; s < 512; s = s + 1) begin : gen_mask
            localparam integer WORD = s / 4;
            localparam integer BIT = 32 * (s % 16) + s / 16;

            reg mask0_bit;
            reg mask1_bit;

            always @(posedge mask0_clk[s / 64]) begin
                if (tag3 && !sel3 && (addr3 == WORD[6:0])) begin
                    mask0_bit <= candidates[s % 4];
                end
            end

            always @(posedge mask1_clk[s / 64]) begin
                if (tag3 && sel3 && (addr3 == WORD[6:0])) begin
                    mask1_bit <= candidates[s % 4];
                end
            end

            assign mask0[BIT] = mask0_bit;
            assign mask1[BIT] = mask1_bit;
        end
    endgenerate

    assign idle = (state == S_IDLE) && (done == 2'b00) && !feature_pending;

endmodule
