// Core clock probe

`timescale 1ns/1ps

module clock_probe (
    input wire       clk,
    input wire       axil_clk,
    input wire       axil_rst_n,
    input wire       core_clk,
    input wire       test_mode,
    input wire       pwr_req,
    input wire       pwr_ack,
    input wire [3:0] sequencer_state
);

    // Sequencer states, as encoded in power_sequencer
    localparam [3:0] ON         = 4'b1000;
    localparam [3:0] DOWN_POWER = 4'b1111;

    // Power-down step 4 stops the clock an axil_clk cycle before step 5 lowers pwr_req
    localparam int MIN_STOPPED_CYCLES = 2;

    // Count axil_clk edges in reset until the two-flop synchronizer has passed the reset to the sequencer
    int reset_edges = 0;

    always @(posedge axil_clk)
        if (axil_rst_n === 1'b0 && reset_edges < 2) reset_edges++;

    // Conditions from the last sample, which rule the clk edge that follows it
    bit stop_required = 1'b0;
    bit run_required = 1'b0;
    bit request_high = 1'b0;
    bit mode_high = 1'b0;

    longint unsigned core_edges = 0;
    longint unsigned sampled_edges = 0;
    longint unsigned cycle = 0;
    longint unsigned last_edge_cycle = 0;

    // Counts for the report
    longint unsigned off_cycles = 0;
    longint unsigned off_edges = 0;
    longint unsigned on_cycles = 0;
    longint unsigned on_edges = 0;
    longint unsigned power_downs = 0;
    longint unsigned shortest_stop = 0;

    // Fail through the bench, so the run ends with BENCH FAIL, and raise $error for the exit code
    task automatic violation(input string message);
        $error("clock probe: %s", message);
        jbig2_cls_tb.fail($sformatf("clock probe: %s", message));
    endtask

    always @(posedge core_clk) begin
        core_edges++;
        if (stop_required) violation("core clock rose without pwr_req and pwr_ack");
    end

    // Sample where the bench samples, a quarter period after the falling edge of clk
    initial forever begin
        longint unsigned edges;
        longint unsigned stopped;

        @(jbig2_cls_tb.clk_point);
        jbig2_cls_tb.settle();
        cycle++;

        // Count the core clock edges since the last sample
        edges = core_edges - sampled_edges;
        sampled_edges = core_edges;
        if (edges > 0) last_edge_cycle = cycle;
        if (edges > 1) violation($sformatf("%0d core clock edges in one clk cycle", edges));
        if (stop_required) begin
            off_cycles++;
            off_edges += edges;
        end
        if (run_required) begin
            on_cycles++;
            on_edges += edges;
            if (edges == 0) violation("core clock stopped while the sequencer is ON");
        end

        // Check a power-down that lowered pwr_req, leaving out register resets and test mode
        if (request_high && pwr_req === 1'b0 && !mode_high && test_mode === 1'b0 &&
            sequencer_state == DOWN_POWER) begin
            stopped = cycle - last_edge_cycle;
            if (power_downs == 0 || stopped < shortest_stop) shortest_stop = stopped;
            power_downs++;
            if (stopped < MIN_STOPPED_CYCLES)
                violation($sformatf("core clock ran %0d clk cycles before pwr_req fell", stopped));
        end

        // Check nothing before the first register reset, which leaves the gate enable unknown until then
        // An unknown test_mode counts as test mode, because the bench checks it on its own.
        request_high = (pwr_req === 1'b1);
        mode_high = (test_mode !== 1'b0);
        stop_required = reset_edges == 2 && !mode_high && !(pwr_req === 1'b1 && pwr_ack === 1'b1);
        run_required = reset_edges == 2 && !mode_high && sequencer_state == ON;
    end

    final begin
        $display("clock probe: %0d clk cycles without pwr_req and pwr_ack, %0d core clock edges in them",
                 off_cycles, off_edges);
        $display("clock probe: %0d clk cycles ON, %0d core clock edges in them", on_cycles, on_edges);
        if (power_downs > 0)
            $display("clock probe: %0d power-down%s, the core clock stopped at least %0d clk cycles before pwr_req fell",
                     power_downs, power_downs == 1 ? "" : "s", shortest_stop);
        else
            $display("clock probe: no power-down lowered pwr_req");
    end

endmodule

bind jbig2_cls clock_probe u_clock_probe (
    .clk(clk),
    .axil_clk(axil_clk),
    .axil_rst_n(axil_rst_n),
    .core_clk(u_core.clk),
    .test_mode(test_mode),
    .pwr_req(pwr_req),
    .pwr_ack(pwr_ack),
    .sequencer_state(u_sequencer.state)
);
