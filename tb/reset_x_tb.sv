// Reset-from-x gate-level testbench

`timescale 1ns/1ps

module reset_x_tb;

  localparam string TAG = "RESET";
  localparam longint WATCHDOG_CYCLES = 100000;

  `include "gls_bench.svh"

  // Answer pwr_req as the board switch of VDD_CLS does
  always @(posedge axil_clk) begin
    if ((pwr_req === 1'b1) != pwr_ack) begin
      repeat (5) @(posedge axil_clk);
      pwr_ack <= (pwr_req === 1'b1);
    end
  end

  // Check the control outputs from the end of each reset
  bit watching = 1'b0;
  string window = "";
  int samples = 0;

  initial forever begin
    @(clk);
    settle();
    if (watching) begin
      samples++;
      check_control_outputs(window);
    end
  end

  // Count what is unknown in both levels
  task automatic count_unknown(output int core_flops, output int top_flops_unknown, output int srams_known);
    core_flops = 0;
    srams_known = 0;
    count_unknown_core_flops(core_flops);
    count_known_srams(srams_known);
    top_flops_unknown = 0;
    for (int bit_index = 0; bit_index < TOP_FLOPS_BITS; bit_index++)
      if ($isunknown(top_flops[bit_index])) top_flops_unknown++;
  endtask

  int core_cycles = RESET_CYCLES;
  int axil_cycles = RESET_CYCLES;

  // Hold the reset ports low for their minimum lengths, starting together at a falling edge of clk
  task automatic apply_resets(input bit core, input bit registers, input string what);
    int core_unknown;
    int top_unknown;
    int srams_known;
    watching = 1'b0;
    @(axil_point);
    if (core) rst_n = 1'b0;
    if (registers) axil_rst_n = 1'b0;

    // Set the flops and SRAMs that the reset must restore to x
    if (core) core_state_unknown();
    if (core && !registers) top_state_unknown_clk();
    if (registers) top_state_unknown();
    settle();
    count_unknown(core_unknown, top_unknown, srams_known);
    note($sformatf("%s: asserted with %0d core flops and %0d top flops at x", what, core_unknown, top_unknown));
    fork
      if (core) begin
        repeat (core_cycles) @(posedge clk);
        @(clk_point);
        rst_n = 1'b1;
      end
      if (registers) begin
        repeat (axil_cycles) @(posedge axil_clk);
        @(axil_point);
        axil_rst_n = 1'b1;
      end
    join
    window = $sformatf("after %s", what);
    watching = 1'b1;
    note($sformatf("%s: released%s%s", what, core ? $sformatf(", rst_n low for %0d clk cycles", core_cycles) : "",
                   registers ? $sformatf(", axil_rst_n low for %0d axil_clk cycles", axil_cycles) : ""));
  endtask

  // Check that every flop of the top is known once a reset has ended
  task automatic check_top_flops(input string what);
    int core_unknown;
    int top_unknown;
    int srams_known;
    count_unknown(core_unknown, top_unknown, srams_known);
    if (top_unknown != 0)
      for (int bit_index = 0; bit_index < TOP_FLOPS_BITS; bit_index++)
        if ($isunknown(top_flops[bit_index]))
          error($sformatf("top flop %s unknown %s", top_flops_name(bit_index), what));
    note($sformatf("%s: %0d top flops and %0d core flops unknown", what, top_unknown, core_unknown));
  endtask

  // Read ID, FLAGS and IRQ_STATUS at once after a reset
  // FLAGS.FULL and IRQ_STATUS.ERROR must read 0 whether the core is powered or not.
  task automatic first_accesses(input string what, input bit core_powered);
    string core;
    core = core_powered ? "core on" : "core off";
    read_expect(REG_ID, ID_VALUE, $sformatf("ID, first access after %s", what));
    read_expect(REG_FLAGS, 32'h0, $sformatf("FLAGS with the %s after %s", core, what));
    read_expect(REG_IRQ_STATUS, 32'h0, $sformatf("IRQ_STATUS with the %s after %s", core, what));
    note($sformatf("%s: ID, then FLAGS and IRQ_STATUS with the %s, read", what, core));
  endtask

  // Main sequence
  initial begin
    int core_unknown;
    int top_unknown;
    int srams_known;

    void'($value$plusargs("rst_cycles=%d", core_cycles));
    void'($value$plusargs("axil_rst_cycles=%d", axil_cycles));
    $display("RESET test: rst_n %0d clk cycles, axil_rst_n %0d axil_clk cycles, clk period %0.4f ns",
             core_cycles, axil_cycles, PERIOD_NS);

    // Check that the simulator starts every flop and SRAM at x
    #(PERIOD_NS / 4.0);
    count_unknown(core_unknown, top_unknown, srams_known);
    note($sformatf("start: %0d of %0d core flops, %0d of %0d top flops unknown, %0d of %0d SRAMs hold a known bit",
                   core_unknown, CORE_FLOPS, top_unknown, TOP_FLOPS_BITS, srams_known, CORE_SRAMS));
    if (core_unknown != CORE_FLOPS || top_unknown != TOP_FLOPS_BITS || srams_known != 0)
      finish_fail("the simulation did not start from x");

    // Apply axil_rst_n alone from x, with the core unpowered
    apply_resets(1'b0, 1'b1, "axil_rst_n alone from x");
    first_accesses("axil_rst_n alone from x", 1'b0);
    check_top_flops("after axil_rst_n alone from x");
    wait_status(32'h0, "OFF after axil_rst_n");
    check_errors("axil_rst_n alone from x");

    // Power up, the core reset coming from the sequencer alone
    power_up("power-up from x");
    foreach (CORE_REGISTERS[index]) read_expect(CORE_REGISTERS[index], 32'h0, "core register after power-up");
    check_errors("power-up from x");

    // Apply rst_n alone with every core flop, every SRAM and the cells of the top on clk at x
    apply_resets(1'b1, 1'b0, "rst_n alone");
    first_accesses("rst_n alone", 1'b1);
    check_top_flops("after rst_n alone");
    wait_status(STATUS_ON_IDLE, "ON after rst_n");
    foreach (CORE_REGISTERS[index]) read_expect(CORE_REGISTERS[index], 32'h0, "core register after rst_n");
    check_errors("rst_n alone");

    // Apply both resets together with every flop and SRAM of both levels at x
    apply_resets(1'b1, 1'b1, "both resets");
    first_accesses("both resets", 1'b0);
    check_top_flops("after both resets");
    wait_status(32'h0, "OFF after both resets");
    read_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after both resets");
    power_up("power-up after both resets");
    foreach (CORE_REGISTERS[index]) read_expect(CORE_REGISTERS[index], 32'h0, "core register after both resets");
    check_errors("both resets");

    note($sformatf("%0d samples of the control outputs after the resets", samples));
    $display("RESET PASS: axil_rst_n alone, rst_n alone and both together, %0d clk cycles", clk_count);
    $finish;
  end

endmodule
