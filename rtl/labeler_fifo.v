// Labeler FIFO

module labeler_fifo #(
    parameter WIDTH = 32,
    parameter DEPTH_LOG2 = 2
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             push,
    input  wire [WIDTH-1:0] push_data,
    input  wire             pop,
    output wire             not_empty,
    output wire             full,
    output wire [WIDTH-1:0] head
);

    localparam DEPTH = 1 << DEPTH_LOG2;

    reg [WIDTH-1:0]      entries [0:DEPTH-1];
    reg [DEPTH_LOG2-1:0] read_pointer;
    reg [DEPTH_LOG2-1:0] write_pointer;
    reg [DEPTH_LOG2:0]   level;

    assign not_empty = level != 0;
    assign full = level == DEPTH;
    assign head = entries[read_pointer];

    // Store entries
    always @(posedge clk) begin
        if (push) begin
            entries[write_pointer] <= push_data;
        end
    end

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
