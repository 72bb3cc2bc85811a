// Lowest set bit, as a balanced tree

module labeler_lowest #(
    parameter WIDTH_LOG2 = 8
) (
    input  wire [(1 << WIDTH_LOG2)-1:0] bits,
    output wire                         found,
    output wire [WIDTH_LOG2-1:0]        index
);

    localparam LEAVES = 1 << WIDTH_LOG2;

    function integer node_height;
        input integer node;
        integer depth;
        integer rest;
        begin
            depth = 0;
            rest = node;
            while (rest > 1) begin
                rest = rest / 2;
                depth = depth + 1;
            end
            node_height = WIDTH_LOG2 - depth;
        end
    endfunction

    // Heap order: node k has children 2k and 2k+1, leaves from LEAVES up
    wire [2*LEAVES-1:1]       valid;
    wire [WIDTH_LOG2-1:0]     position [1:2*LEAVES-1];

    genvar node;
    generate
        for (node = LEAVES; node < 2 * LEAVES; node = node + 1) begin : gen_leaf
            assign valid[node] = bits[node - LEAVES];
            assign position[node] = {WIDTH_LOG2{1'b0}};
        end
        for (node = LEAVES - 1; node >= 1; node = node - 1) begin : gen_node
            localparam HEIGHT = node_height(node);
            assign valid[node] = valid[2 * node] | valid[2 * node + 1];
            assign position[node] = valid[2 * node] ? position[2 * node] : (position[2 * node + 1] | ({{(WIDTH_LOG2-1){1'b0}}, 1'b1} << (HEIGHT - 1)));
        end
    endgenerate

    assign found = valid[1];
    assign index = position[1];

endmodule
