// Output packer

module packer (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        rst_n,

    input  wire        push,
    input  wire [63:0] push_data,
    input  wire        push_last,
    input  wire [1:0]  push_kind,
    output wire        room,

    output wire [63:0] m_axis_tdata,
    output wire        m_axis_tvalid,
    input  wire        m_axis_tready,
    output wire        m_axis_tlast,
    output wire [1:0]  m_axis_tuser,

    output wire        empty
);

    localparam DEPTH = 4;

    wire [66:0]     entry [0:DEPTH-1];
    reg [DEPTH-1:0] filled;

    wire            pop;
    wire [66:0]     push_word;
    wire [DEPTH-1:0] filled_behind;
    wire [DEPTH-1:0] filled_below;

    assign pop = filled[0] && m_axis_tready;
    assign push_word = {push_kind, push_last, push_data};
    assign filled_behind = {1'b0, filled[DEPTH-1:1]};
    assign filled_below = {filled[DEPTH-2:0], 1'b1};

    // Shift towards the head on a pop, append behind the last word
    genvar i;
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : gen_entry
            wire       take_push;
            wire       entry_clk;
            reg [66:0] word;

            assign take_push = push && (pop ? (filled[i] && !filled_behind[i])
                                            : (!filled[i] && filled_below[i]));

            // Open on a push or while a word stands behind, to keep the output ready off the enable
            clock_gate u_gate_entry (
                .clk(clk),
                .enable(push || filled_behind[i]),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            if (i < DEPTH - 1) begin : gen_shift
                always @(posedge entry_clk) begin
                    if (pop && filled[i+1]) begin
                        word <= entry[i+1];
                    end else if (take_push) begin
                        word <= push_word;
                    end
                end
            end else begin : gen_last
                always @(posedge entry_clk) begin
                    if (take_push) begin
                        word <= push_word;
                    end
                end
            end

            assign entry[i] = word;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filled <= {DEPTH{1'b0}};
        end else if (push && !pop) begin
            filled <= {filled[DEPTH-2:0], 1'b1};
        end else if (pop && !push) begin
            filled <= {1'b0, filled[DEPTH-1:1]};
        end
    end

    // Leave room for the word already on its way from the broadcast buffer
    assign room = !filled[DEPTH-2];
    assign empty = !filled[0];

    assign m_axis_tvalid = filled[0];
    assign m_axis_tdata = entry[0][63:0];
    assign m_axis_tlast = entry[0][64];
    assign m_axis_tuser = entry[0][66:65];

endmodule
