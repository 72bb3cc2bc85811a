// Lane population count

module lane_popcount #(
    parameter WIDTH = 32,
    parameter COUNT_BITS = 6
) (
    input  wire [WIDTH-1:0]      bits,
    output wire [COUNT_BITS-1:0] count
);

    localparam GROUPS = (WIDTH + 2) / 3;
    localparam LEAVES = 1 << $clog2(GROUPS);
    localparam PADDED = 3 * LEAVES;

    wire [PADDED-1:0]     padded;
    wire [COUNT_BITS-1:0] node [1:2*LEAVES-1];

    assign padded = {{(PADDED - WIDTH){1'b0}}, bits};

    genvar i;
    generate
        // Count bit triples with full adders
        for (i = 0; i < LEAVES; i = i + 1) begin : gen_leaf
            wire [2:0] triple;
            wire       carry;
            wire       sum;

            assign triple = padded[3*i +: 3];
            assign carry = (triple[0] & triple[1]) | (triple[2] & (triple[0] ^ triple[1]));
            assign sum = ^triple;
            assign node[LEAVES + i] = {{(COUNT_BITS - 2){1'b0}}, carry, sum};
        end

        // Add pairwise up a balanced tree
        for (i = 1; i < LEAVES; i = i + 1) begin : gen_node
            assign node[i] = node[2*i] + node[2*i + 1];
        end
    endgenerate

    assign count = node[1];

endmodule
