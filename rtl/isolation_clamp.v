// Isolation clamp

module isolation_clamp #(
    parameter WIDTH = 1
) (
    input  wire [WIDTH-1:0] in,
    input  wire             clamp,
    output wire [WIDTH-1:0] out
);

    assign out = in & ~{WIDTH{clamp}};

endmodule
