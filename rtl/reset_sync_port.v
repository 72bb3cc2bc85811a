// Port reset synchronizer

module reset_sync_port (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire sync_rst_n
);

    reg stage1;
    reg stage2;

    // Take the port as data so that assertion and release both wait for an edge
    always @(posedge clk) begin
        stage1 <= rst_n;
        stage2 <= stage1;
    end

    // Take the reset straight from the port in test mode so that scan controls every flop
    assign sync_rst_n = test_mode ? rst_n : stage2;

endmodule
