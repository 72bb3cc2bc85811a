// Clock enable probe

`timescale 1ns/1ps

module enable_probe #(
    parameter string  NAME = "",
    parameter integer WIDTH = 1,
    parameter integer FLOPS = 1
) (
    input wire             clk,
    input wire [WIDTH-1:0] enable
);

    longint unsigned cycles;
    longint unsigned open_total;
    longint unsigned any_open;

    initial begin
        cycles = 0;
        open_total = 0;
        any_open = 0;
    end

    // Count the cycles in which each enable is high
    always @(posedge clk) begin
        cycles++;
        open_total += $countones(enable);
        if (|enable) any_open++;
    end

    // Print the open share per enable and of any enable, with the flops behind the group
    final begin
        $display("enable probe: %s width %0d flops %0d cycles %0d open %0.4f any %0.4f", NAME, WIDTH, FLOPS, cycles,
                 cycles == 0 ? 0.0 : real'(open_total) / (real'(cycles) * WIDTH),
                 cycles == 0 ? 0.0 : real'(any_open) / real'(cycles));
    end

endmodule
