// Population count of 32 bits

module loader_popcount (
    input  wire [31:0] bits,
    output wire [5:0]  count
);

    wire [31:0] level1;
    wire [23:0] level2;
    wire [15:0] level3;
    wire [9:0]  level4;

    genvar i;

    // Add in a balanced tree to keep the depth at five adders
    generate
        for (i = 0; i < 16; i = i + 1) begin : gen_level1
            assign level1[2*i+1:2*i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
        end
        for (i = 0; i < 8; i = i + 1) begin : gen_level2
            assign level2[3*i+2:3*i] = {1'b0, level1[4*i+1:4*i]} + {1'b0, level1[4*i+3:4*i+2]};
        end
        for (i = 0; i < 4; i = i + 1) begin : gen_level3
            assign level3[4*i+3:4*i] = {1'b0, level2[6*i+2:6*i]} + {1'b0, level2[6*i+5:6*i+3]};
        end
        for (i = 0; i < 2; i = i + 1) begin : gen_level4
            assign level4[5*i+4:5*i] = {1'b0, level3[8*i+3:8*i]} + {1'b0, level3[8*i+7:8*i+4]};
        end
    endgenerate

    assign count = {1'b0, level4[4:0]} + {1'b0, level4[9:5]};

endmodule
