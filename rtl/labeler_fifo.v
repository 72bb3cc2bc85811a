// Labeler FIFO

module labeler_fifo #(
    parameter WIDTH = 32,
    parameter DEPTH_LOG2 = 2
) (
    input  wire             clk,
    input  wire             scan_en,
    input  wire             rst_n,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire             not_empty,
    output wire             full,
    output wire [WIDTH-1:0] head
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    wire [WIDTH-1:0]     entries [0:DEPTH-1];
    reg [DEPTH_LOG2-1:0] read_pointer;
    reg [DEPTH_LOG2-1:0] write_pointer;
    reg [DEPTH_LOG2:0]   level;

    assign not_empty = level != 0;
    assign full = level == DEPTH;
    assign head = entries[read_pointer];

    // Store entries, one gate an entry
    genvar index;

    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : gen_entry
            wire             entry_clk;
            wire             entry_write = push && write_pointer == index;
            reg  [WIDTH-1:0] data;

            clock_gate u_gate_entry (
                .clk(clk),
                .enable(entry_write),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                if (entry_write) begin
                    data <= push_data;
                end
            end

            assign entries[index] = data;
        end
    endgenerate

    // Track pointers and level
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= 0;
            write_pointer <= 0;
            level <= 0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 1'b1;
            end
            if (push && !pop) begin
                level <= level + 1'b1;
            end else if (pop && !push) begin
                level <= level - 1'b1;
            end
        end
    end

endmodule
