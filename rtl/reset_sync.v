// Reset release synchronizer

module reset_sync (
    input  wire clk,
    input  wire rst_n,
    input  wire test_mode,
    output wire sync_rst_n
);

    reg stage1;
    reg stage2;

    // Assert at once, release after two edges
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Take the reset straight from the port in test mode so that scan controls every flop
    assign sync_rst_n = test_mode ? rst_n : stage2;

endmodule
