// Feature distances of one dictionary entry

module pruner_screen (
    input  wire [31:0] entry,
    input  wire [31:0] component,
    output wire [4:0]  size_width,
    output wire [4:0]  size_height,
    output wire [9:0]  count,
    output wire [5:0]  centroid_x,
    output wire [5:0]  centroid_y
);

    wire [5:0]  diff_width;
    wire [5:0]  diff_height;
    wire [10:0] diff_count;
    wire [6:0]  diff_x;
    wire [6:0]  diff_y;

    // Subtract with a borrow bit, then take the magnitude
    assign diff_width = {1'b0, entry[4:0]} - {1'b0, component[4:0]};
    assign diff_height = {1'b0, entry[9:5]} - {1'b0, component[9:5]};
    assign diff_count = {1'b0, entry[19:10]} - {1'b0, component[19:10]};
    assign diff_x = {1'b0, entry[25:20]} - {1'b0, component[25:20]};
    assign diff_y = {1'b0, entry[31:26]} - {1'b0, component[31:26]};

    assign size_width = diff_width[5] ? 5'd0 - diff_width[4:0] : diff_width[4:0];
    assign size_height = diff_height[5] ? 5'd0 - diff_height[4:0] : diff_height[4:0];
    assign count = diff_count[10] ? 10'd0 - diff_count[9:0] : diff_count[9:0];
    assign centroid_x = diff_x[6] ? 6'd0 - diff_x[5:0] : diff_x[5:0];
    assign centroid_y = diff_y[6] ? 6'd0 - diff_y[5:0] : diff_y[5:0];

endmodule
