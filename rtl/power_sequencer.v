// Power sequencer

module power_sequencer (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       power_wanted,
    input  wire       pwr_ack,
    input  wire       raster_stopped,
    input  wire       idle,
    input  wire       init_done,
    output wire       pwr_req,
    output reg        clock_enable,
    output wire       clamp_enable,
    output wire       core_rst_n,
    output reg        raster_stop,
    output reg        raster_open,
    output reg  [1:0] power_state,
    output reg        power_event
);

    // Upper two bits give the power state except for RESET_POWER
    localparam [3:0] OFF           = 4'b0000;
    localparam [3:0] RESET_POWER   = 4'b0001;
    localparam [3:0] UP_POWER      = 4'b0100;
    localparam [3:0] UP_CLOCK      = 4'b0101;
    localparam [3:0] UP_RELEASE    = 4'b0110;
    localparam [3:0] UP_INIT       = 4'b0111;
    localparam [3:0] ON            = 4'b1000;
    localparam [3:0] DOWN_STOP     = 4'b1100;
    localparam [3:0] DOWN_DRAIN    = 4'b1101;
    localparam [3:0] DOWN_ISOLATED = 4'b1110;
    localparam [3:0] DOWN_POWER    = 4'b1111;

    reg [3:0] state;
    reg [1:0] clock_count;
    reg       pwr_req_reg;
    reg       iso_enable;
    reg       core_reset;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= RESET_POWER;
            clock_count <= 2'd0;
            pwr_req_reg <= 1'b0;
            clock_enable <= 1'b0;
            iso_enable <= 1'b1;
            core_reset <= 1'b1;
            raster_stop <= 1'b0;
            raster_open <= 1'b0;
            power_event <= 1'b0;
        end else begin
            power_event <= 1'b0;
            case (state)
                OFF: begin
                    if (power_wanted) begin
                        pwr_req_reg <= 1'b1;
                        state <= UP_POWER;
                    end
                end

                UP_POWER: begin
                    if (pwr_ack) begin
                        clock_enable <= 1'b1;
                        state <= UP_CLOCK;
                    end
                end

                // Run the core clock for four cycles with core reset held
                UP_CLOCK: begin
                    clock_count <= clock_count + 2'd1;
                    if (clock_count == 2'd3) begin
                        iso_enable <= 1'b0;
                        state <= UP_RELEASE;
                    end
                end

                UP_RELEASE: begin
                    core_reset <= 1'b0;
                    state <= UP_INIT;
                end

                UP_INIT: begin
                    if (init_done) begin
                        raster_open <= 1'b1;
                        power_event <= 1'b1;
                        state <= ON;
                    end
                end

                ON: begin
                    if (!power_wanted) begin
                        raster_stop <= 1'b1;
                        state <= DOWN_STOP;
                    end
                end

                DOWN_STOP: begin
                    if (raster_stopped) begin
                        raster_open <= 1'b0;
                        state <= DOWN_DRAIN;
                    end
                end

                DOWN_DRAIN: begin
                    if (idle) begin
                        iso_enable <= 1'b1;
                        clock_enable <= 1'b0;
                        core_reset <= 1'b1;
                        raster_stop <= 1'b0;
                        state <= DOWN_ISOLATED;
                    end
                end

                // Lower the supply request a cycle after the clamps are set
                DOWN_ISOLATED: begin
                    pwr_req_reg <= 1'b0;
                    state <= DOWN_POWER;
                end

                // Test mode holds pwr_req high and the chip keeps VDD_CLS on, so pwr_ack never falls there
                DOWN_POWER: begin
                    if (!pwr_ack || test_mode) begin
                        power_event <= 1'b1;
                        state <= OFF;
                    end
                end

                // After a register reset OFF is reached without an interrupt
                default: begin
                    if (!pwr_ack || test_mode) begin
                        state <= OFF;
                    end
                end
            endcase
        end
    end

    always @(*) begin
        if (state == RESET_POWER) begin
            power_state = 2'd3;
        end else begin
            power_state = state[3:2];
        end
    end

    // Test mode overrides
    assign pwr_req = pwr_req_reg | test_mode;
    assign clamp_enable = iso_enable & ~test_mode;
    assign core_rst_n = ~core_reset | test_mode;

endmodule
