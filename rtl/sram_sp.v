// Single-port SRAM wrapper

module sram_sp #(
    parameter WORDS = 512,
    parameter BITS = 64
) (
    input  wire                     clk,
    input  wire                     scan_en,
    input  wire                     enable,
    input  wire                     write,
    input  wire [$clog2(WORDS)-1:0] address,
    input  wire [BITS-1:0]          write_data,
    input  wire [BITS-1:0]          write_mask,
    output reg  [BITS-1:0]          read_data
);

    wire [BITS-1:0] macro_data;

    // Select the kit macro by size
    generate
        if (WORDS == 512 && BITS == 64) begin : gen_512x64
            RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
                .A_CLK(clk),
                .A_MEN(enable),
                .A_WEN(write),
                .A_REN(~write),
                .A_ADDR(address),
                .A_DIN(write_data),
                .A_DLY(1'b1),
                .A_DOUT(macro_data),
                .A_BM(write_mask),
                .A_BIST_CLK(1'b0),
                .A_BIST_EN(1'b0),
                .A_BIST_MEN(1'b0),
                .A_BIST_WEN(1'b0),
                .A_BIST_REN(1'b0),
                .A_BIST_ADDR(9'd0),
                .A_BIST_DIN(64'd0),
                .A_BIST_BM(64'd0)
            );
        end else if (WORDS == 256 && BITS == 64) begin : gen_256x64
            RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
                .A_CLK(clk),
                .A_MEN(enable),
                .A_WEN(write),
                .A_REN(~write),
                .A_ADDR(address),
                .A_DIN(write_data),
                .A_DLY(1'b1),
                .A_DOUT(macro_data),
                .A_BM(write_mask),
                .A_BIST_CLK(1'b0),
                .A_BIST_EN(1'b0),
                .A_BIST_MEN(1'b0),
                .A_BIST_WEN(1'b0),
                .A_BIST_REN(1'b0),
                .A_BIST_ADDR(8'd0),
                .A_BIST_DIN(64'd0),
                .A_BIST_BM(64'd0)
            );
        end else if (WORDS == 512 && BITS == 32) begin : gen_512x32
            RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
                .A_CLK(clk),
                .A_MEN(enable),
                .A_WEN(write),
                .A_REN(~write),
                .A_ADDR(address),
                .A_DIN(write_data),
                .A_DLY(1'b1),
                .A_DOUT(macro_data),
                .A_BM(write_mask),
                .A_BIST_CLK(1'b0),
                .A_BIST_EN(1'b0),
                .A_BIST_MEN(1'b0),
                .A_BIST_WEN(1'b0),
                .A_BIST_REN(1'b0),
                .A_BIST_ADDR(9'd0),
                .A_BIST_DIN(32'd0),
                .A_BIST_BM(32'd0)
            );
        end
    endgenerate

    // Clock the read data only in the cycle after a read
    // The macro output changes only on a read (A_REN is low on a write), so the register already holds it otherwise.
    reg  read_last;
    wire read_clk;

    always @(posedge clk) begin
        read_last <= enable & ~write;
    end

    clock_gate u_gate_read_data (
        .clk(clk),
        .enable(read_last),
        .test_enable(scan_en),
        .gated_clk(read_clk)
    );

    // Register the read data beside the macro
    // The macro's clock-to-output takes most of the period, so nothing may stand in front of this flop.
    always @(posedge read_clk) begin
        read_data <= macro_data;
    end

endmodule
