// Candidate compare-select

module lane_select (
    input  wire [34:0] first,
    input  wire [34:0] second,
    output wire [34:0] best
);

    // A candidate is {valid, weighted XOR, Hamming distance, symbol}, so one compare orders all three keys.
    wire first_wins;

    assign first_wins = first[34] & (~second[34] | (first[33:0] <= second[33:0]));
    assign best = first_wins ? first : second;

endmodule
