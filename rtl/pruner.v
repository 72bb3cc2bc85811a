// Dictionary pruner and feature table

module pruner (
    input  wire         clk,
    input  wire         rst_n,

    input  wire [1:0]   half_full,
    input  wire [1:0]   half_generic,
    input  wire [31:0]  half0_feature,
    input  wire [31:0]  half1_feature,
    input  wire [1:0]   half_free,
    output reg  [1:0]   half_pruned,

    input  wire [20:0]  cfg_tolerance,
    input  wire [27:0]  cfg_threshold,

    output reg          mask_valid,
    output reg  [511:0] mask,
    output reg  [27:0]  threshold,
    input  wire         mask_take,

    input  wire         feature_write,
    input  wire [8:0]   feature_number,
    input  wire [31:0]  feature_entry,
    output reg          feature_pending,

    output wire         idle
);

    localparam S_IDLE   = 3'd0;
    localparam S_RUN    = 3'd1;
    localparam S_DRAIN  = 3'd2;
    localparam S_WRITE  = 3'd3;
    localparam S_REREAD = 3'd4;
    localparam S_SETTLE = 3'd5;

    reg [2:0]   state;
    reg         prune_ptr;
    reg         resume;
    reg [7:0]   next_addr;
    reg [511:0] valid;

    reg [31:0]  component;
    reg [4:0]   tol_size;
    reg [9:0]   tol_count;
    reg [5:0]   tol_centroid;

    reg [8:0]   write_number;
    reg [31:0]  write_entry;

    reg         read_enable;
    reg         write_enable;
    reg [6:0]   sram_addr;

    reg         tag1;
    reg         tag2;
    reg         tag3;
    reg [6:0]   addr1;
    reg [6:0]   addr2;
    reg [6:0]   addr3;

    wire        drained;
    wire        start_half;
    wire [31:0] next_feature;
    wire        reread;

    assign drained = !read_enable && !tag1 && !tag2 && !tag3;
    assign next_feature = prune_ptr ? half1_feature : half0_feature;
    assign start_half = half_full[prune_ptr] && !half_pruned[prune_ptr];
    assign reread = mask_valid || (resume && ({1'b0, write_number[8:2]} < next_addr));

    // Sequence the screen and the feature writes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_IDLE;
            prune_ptr <= 1'b0;
            resume <= 1'b0;
            next_addr <= 8'd0;
            half_pruned <= 2'b00;
            mask_valid <= 1'b0;
            feature_pending <= 1'b0;
            read_enable <= 1'b0;
            write_enable <= 1'b0;
            sram_addr <= 7'd0;
            valid <= 512'd0;
        end else begin
            if (half_free[0]) begin
                half_pruned[0] <= 1'b0;
            end
            if (half_free[1]) begin
                half_pruned[1] <= 1'b0;
            end
            if (mask_take) begin
                mask_valid <= 1'b0;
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
                    end else if (start_half && half_generic[prune_ptr]) begin
                        half_pruned[prune_ptr] <= 1'b1;
                        prune_ptr <= ~prune_ptr;
                    end else if (start_half && !mask_valid) begin
                        half_pruned[prune_ptr] <= 1'b1;
                        prune_ptr <= ~prune_ptr;
                        next_addr <= 8'd0;
                        state <= S_RUN;
                    end
                end
                S_RUN: begin
                    if (feature_pending) begin
                        resume <= 1'b1;
                        state <= S_DRAIN;
                    end else if (!next_addr[7]) begin
                        read_enable <= 1'b1;
                        sram_addr <= next_addr[6:0];
                        next_addr <= next_addr + 8'd1;
                    end else if (drained) begin
                        mask_valid <= 1'b1;
                        state <= S_IDLE;
                    end
                end
                S_DRAIN: begin
                    if (drained) begin
                        write_enable <= 1'b1;
                        sram_addr <= write_number[8:2];
                        valid[write_number] <= 1'b1;
                        state <= S_WRITE;
                    end
                end
                S_WRITE: begin
                    state <= S_REREAD;
                end
                S_REREAD: begin
                    read_enable <= reread;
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

    // Sample the component and its settings as it enters
    always @(posedge clk) begin
        if (state == S_IDLE && !feature_pending && start_half && !half_generic[prune_ptr] && !mask_valid) begin
            component <= next_feature;
            tol_count <= cfg_tolerance[9:0];
            tol_centroid <= cfg_tolerance[15:10];
            tol_size <= cfg_tolerance[20:16];
            threshold <= cfg_threshold;
        end
        if (feature_write) begin
            write_number <= feature_number;
            write_entry <= feature_entry;
        end
    end

    // Feature SRAMs, entries 4a to 4a + 3 at word a
    wire [127:0] read_data;

    genvar f;
    generate
        for (f = 0; f < 2; f = f + 1) begin : gen_feature
            sram_sp #(
                .WORDS(256),
                .BITS(64)
            ) u_sram (
                .clk(clk),
                .enable(read_enable || (write_enable && (write_number[1] == f))),
                .write(write_enable),
                .address({1'b0, sram_addr}),
                .write_data({write_entry, write_entry}),
                .write_mask(write_number[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}}),
                .read_data(read_data[64*f+63:64*f])
            );
        end
    endgenerate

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
    end

    // Distances of the four entries of a word
    reg [19:0] dist_size_width;
    reg [19:0] dist_size_height;
    reg [39:0] dist_count;
    reg [23:0] dist_x;
    reg [23:0] dist_y;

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
                .component(component),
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

            // Compare with the tolerances and place the bit at bank s mod 16, entry s div 16
            wire candidate;
            assign candidate = valid[{addr3, ENTRY_INDEX}]
                            && (dist_size_width[5*j+4:5*j] <= tol_size)
                            && (dist_size_height[5*j+4:5*j] <= tol_size)
                            && (dist_count[10*j+9:10*j] <= tol_count)
                            && (dist_x[6*j+5:6*j] <= tol_centroid)
                            && (dist_y[6*j+5:6*j] <= tol_centroid);

            always @(posedge clk) begin
                if (tag3) begin
                    mask[{addr3[1:0], ENTRY_INDEX, addr3[6:2]}] <= candidate;
                end
            end
        end
    endgenerate

    assign idle = (state == S_IDLE) && !mask_valid && !feature_pending;

endmodule
