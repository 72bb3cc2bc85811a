// Lowest set bit

module lane_first_set #(
    parameter WIDTH = 32,
    parameter INDEX_BITS = 5
) (
    input  wire [WIDTH-1:0]      bits,
    output wire                  any,
    output wire [INDEX_BITS-1:0] index
);

    wire                  node_any [1:2*WIDTH-1];
    wire [INDEX_BITS-1:0] node_index [1:2*WIDTH-1];

    genvar depth;
    genvar position;
    generate
        for (position = 0; position < WIDTH; position = position + 1) begin : gen_leaf
            assign node_any[WIDTH + position] = bits[position];
            assign node_index[WIDTH + position] = {INDEX_BITS{1'b0}};
        end

        // Prefer the lower half at every level of a balanced tree
        for (depth = 0; depth < INDEX_BITS; depth = depth + 1) begin : gen_level
            for (position = 0; position < (1 << depth); position = position + 1) begin : gen_node
                localparam NODE = (1 << depth) + position;
                localparam [INDEX_BITS-1:0] UPPER = 1 << (INDEX_BITS - 1 - depth);

                assign node_any[NODE] = node_any[2*NODE] | node_any[2*NODE + 1];
                assign node_index[NODE] = node_any[2*NODE] ? node_index[2*NODE] : (node_index[2*NODE + 1] | UPPER);
            end
        end
    endgenerate

    assign any = node_any[1];
    assign index = node_index[1];

endmodule
