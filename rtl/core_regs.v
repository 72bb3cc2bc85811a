// Core counters and flags

module core_regs #(
    parameter REVISION = 1
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        counter_clear,
    input  wire [4:0]  flag_clear,
    input  wire [4:0]  events,

    input  wire        event_component,
    input  wire        event_match,
    input  wire        event_refine,
    input  wire        event_new,
    input  wire        event_generic,
    input  wire        lane_start,
    input  wire [8:0]  next_number,
    input  wire        dictionary_full,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        dictionary_fill,
    input  wire        full_clear,
    input  wire        full_select,
    /* verilator lint_on UNUSEDSIGNAL */

    output reg  [4:0]  flags,
    input  wire [2:0]  reg_addr,
    output reg  [31:0] reg_rdata
);

    reg        counter_clear_seen;
    reg [4:0]  flag_clear_seen;
    reg [31:0] components;
    reg [31:0] instances;
    reg [31:0] refines;
    reg [31:0] new_symbols;
    reg [31:0] generics;
    reg [31:0] perf_running;
    reg [31:0] perf_cycles;
    reg        perf_on;

    wire       clear;
    wire [4:0] flag_clear_edge;
    wire       decided;

    // Act on the rising edges of the slow-domain requests, which last two cycles
    assign clear = counter_clear && !counter_clear_seen;
    assign flag_clear_edge = flag_clear & ~flag_clear_seen;
    assign decided = event_match || event_refine || event_new;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counter_clear_seen <= 1'b0;
            flag_clear_seen <= 5'd0;
            flags <= 5'd0;
        end else begin
            counter_clear_seen <= counter_clear;
            flag_clear_seen <= flag_clear;
            flags <= (flags & ~flag_clear_edge) | events;
        end
    end

    // Count records
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            components <= 32'd0;
            instances <= 32'd0;
            refines <= 32'd0;
            new_symbols <= 32'd0;
            generics <= 32'd0;
        end else if (clear) begin
            components <= 32'd0;
            instances <= 32'd0;
            refines <= 32'd0;
            new_symbols <= 32'd0;
            generics <= 32'd0;
        end else begin
            if (event_component) begin
                components <= components + 32'd1;
            end
            if (event_match) begin
                instances <= instances + 32'd1;
            end
            if (event_refine) begin
                refines <= refines + 32'd1;
            end
            if (event_new) begin
                new_symbols <= new_symbols + 32'd1;
            end
            if (event_generic) begin
                generics <= generics + 32'd1;
            end
        end
    end

    // Count cycles from the first lane start to the latest decision, that cycle included
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            perf_on <= 1'b0;
            perf_running <= 32'd0;
            perf_cycles <= 32'd0;
        end else if (clear) begin
            perf_on <= 1'b0;
            perf_running <= 32'd0;
            perf_cycles <= 32'd0;
        end else begin
            if (perf_on || lane_start) begin
                perf_on <= 1'b1;
                perf_running <= perf_running + 32'd1;
            end
            // The decision events arrive one cycle after the decision
            if (perf_on && decided) begin
                perf_cycles <= perf_running;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_rdata <= 32'd0;
        end else begin
            case (reg_addr)
                3'd0: reg_rdata <= components;
                3'd1: reg_rdata <= instances;
                3'd2: reg_rdata <= refines;
                3'd3: reg_rdata <= new_symbols;
                3'd4: reg_rdata <= generics;
                3'd5: reg_rdata <= perf_cycles;
                3'd6: reg_rdata <= {22'd0, dictionary_full, next_number};
                default: reg_rdata <= 32'd0;
            endcase
            // FLAGS.FULL rides on bit 5 while the top reads FLAGS
            if (REVISION >= 1 && full_select) begin
                reg_rdata[5] <= full_flag;
            end
        end
    end

    // Dictionary-full flag of metal revision 1
    // It is built from spare cells, so it stays outside the scan chains.
    wire full_flag;

    generate
        if (REVISION >= 1) begin : gen_full
            reg flag;
            reg flag_before;
            reg clear_seen;

            // Clear only a flag that was set before the write's handshake edge, one edge before the clear acts
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    flag <= 1'b0;
                    flag_before <= 1'b0;
                    clear_seen <= 1'b0;
                end else begin
                    clear_seen <= full_clear;
                    flag_before <= flag;
                    flag <= dictionary_fill | (flag & ~(full_clear & ~clear_seen & flag_before));
                end
            end

            assign full_flag = flag;
        end else begin : gen_no_full
            assign full_flag = 1'b0;
        end
    endgenerate

endmodule
