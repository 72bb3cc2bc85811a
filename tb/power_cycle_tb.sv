// Power-cycle gate-level testbench

`timescale 1ns/1ps

module power_cycle_tb;

  localparam string TAG = "POWER";
  localparam int STALL_LIMIT = 200000;
  localparam int MAX_BEATS = 40000;
  localparam int MAX_WORDS = 20000;
  localparam longint WATCHDOG_CYCLES = 150000;

  `include "gls_bench.svh"

  // Switch VDD_CLS as the board does, off from the start
  bit supply_on = 1'b0;
  int ack_delay_min = 3;
  int ack_delay_max = 20;
  int ack_delay = 0;
  int ack_count = 0;
  int supply_offs = 0;

  // Set the flops to x once the forced nets have reached their pins, so that no held reset keeps them at 0
  task automatic switch_off();
    supply_on = 1'b0;
    core_force_unknown();
    #0;
    core_state_unknown();
    supply_offs++;
  endtask

  task automatic switch_on();
    int unknown;
    int known;
    core_release();
    supply_on = 1'b1;
    #0;
    unknown = 0;
    known = 0;
    count_unknown_core_flops(unknown);
    count_known_srams(known);
    note($sformatf("VDD_CLS on, forces released, %0d of %0d core flops and %0d of %0d SRAMs start unknown",
                   unknown, CORE_FLOPS, CORE_SRAMS - known, CORE_SRAMS));
  endtask

  initial begin
    switch_off();
    note($sformatf("VDD_CLS off: %0d core nets forced to x, %0d flops and %0d SRAMs set to x",
                   CORE_FORCED_NETS, CORE_FLOPS, CORE_SRAMS));
  end

  always @(posedge axil_clk) begin
    if ((pwr_req === 1'b1) == pwr_ack) begin
      ack_count <= 0;
    end else if (ack_count == 0) begin
      ack_delay <= $urandom_range(ack_delay_max, ack_delay_min);
      ack_count <= 1;
    end else if (ack_count < ack_delay) begin
      ack_count <= ack_count + 1;
    end else begin
      ack_count <= 0;
      if (pwr_req === 1'b1) begin
        switch_on();
        pwr_ack <= 1'b1;
      end else begin
        switch_off();
        pwr_ack <= 1'b0;
        note($sformatf("VDD_CLS off, pwr_ack low, %0d core nets forced to x", CORE_FORCED_NETS));
      end
    end
  end

  // Check the isolation at each settled half period once the first resets have ended
  bit armed = 1'b0;
  int clamped_samples = 0;
  int off_samples = 0;
  int core_clock_edges = 0;
  bit irq_allowed = 1'b0;
  logic [TOP_FLOPS_BITS-1:0] flops_known = '0;

  task automatic sample_checks();
    if ($isunknown(clamps_set)) error("clamp enable unknown");

    // Check every output port while the clamps are set
    if (clamps_set === 1'b1) begin
      clamped_samples++;
      if ($isunknown(top_outputs))
        for (int bit_index = 0; bit_index < TOP_OUTPUTS_BITS; bit_index++)
          if ($isunknown(top_outputs[bit_index]))
            error($sformatf("output %s is %b while the clamps are set", top_outputs_name(bit_index),
                            top_outputs[bit_index]));
    end
    check_control_outputs("");
    if (irq === 1'b1 && !irq_allowed) error("irq high without an enabled cause");
    if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tuser, m_axis_tlast, m_axis_tdata}))
      error("record word unknown while m_axis_tvalid is high");

    // Check that no always-on flop goes from a known value to x
    if ($isunknown(top_flops))
      for (int bit_index = 0; bit_index < TOP_FLOPS_BITS; bit_index++)
        if ($isunknown(top_flops[bit_index]) && flops_known[bit_index])
          error($sformatf("top flop %s took %b", top_flops_name(bit_index), top_flops[bit_index]));
    for (int bit_index = 0; bit_index < TOP_FLOPS_BITS; bit_index++)
      flops_known[bit_index] = !$isunknown(top_flops[bit_index]);

    // Check that every core input is low while VDD_CLS is off
    if (!supply_on) begin
      off_samples++;
      if (core_inputs !== '0)
        for (int bit_index = 0; bit_index < CORE_INPUTS_BITS; bit_index++)
          if (core_inputs[bit_index] !== 1'b0)
            error($sformatf("core input %s is %b while VDD_CLS is off", core_inputs_name(bit_index),
                            core_inputs[bit_index]));
      if (s_axis_tvalid && s_axis_tready === 1'b1) error("raster beat accepted while VDD_CLS is off");
    end
  endtask

  initial forever begin
    @(clk);
    settle();
    if (armed) sample_checks();
  end

  always @(dut.u_core.clk) begin
    if (armed && !supply_on) begin
      core_clock_edges++;
      error($sformatf("core clock changed to %b while VDD_CLS is off", dut.u_core.clk));
    end
  end

  // Toggle the raster and record ready inputs while VDD_CLS is off
  bit noise = 1'b0;

  initial forever begin
    @(clk_point);
    if (noise) begin
      s_axis_tdata = $urandom;
      s_axis_tvalid = $urandom_range(1);
      s_axis_tlast = $urandom_range(1);
      s_axis_tuser = $urandom_range(1);
      m_axis_tready = $urandom_range(1);
    end
  end

  task automatic start_noise();
    noise = 1'b1;
  endtask

  task automatic stop_noise();
    noise = 1'b0;
    @(clk_point);
    s_axis_tvalid = 1'b0;
    s_axis_tuser = 1'b0;
    s_axis_tlast = 1'b0;
    m_axis_tready = 1'b1;
  endtask

  // Compare record words
  logic [66:0] expected_words [0:MAX_WORDS-1];
  int expect_count = 0;
  int expect_index = 0;

  wire [66:0] m_word = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

  always @(posedge clk) begin
    if (armed && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (expect_index >= expect_count)
        error($sformatf("unexpected record word 0x%017h after %0d words", m_word, expect_count));
      else if (m_word !== expected_words[expect_index])
        error($sformatf("record word %0d: tuser %0d tlast %b 0x%016h, expected tuser %0d tlast %b 0x%016h",
                        expect_index, m_word[66:65], m_word[64], m_word[63:0],
                        expected_words[expect_index][66:65], expected_words[expect_index][64],
                        expected_words[expect_index][63:0]));
      expect_index <= expect_index + 1;
    end
  end

  task automatic wait_words(input string what);
    int stalled;
    int last_index;
    int next_report;
    stalled = 0;
    last_index = expect_index;
    next_report = expect_count >= 100 ? expect_count / 4 : expect_count;
    while (expect_index < expect_count) begin
      @(posedge clk);
      if (expect_index != last_index) begin
        last_index = expect_index;
        stalled = 0;
        if (expect_index >= next_report && expect_index < expect_count) begin
          note($sformatf("%s: %0d of %0d record words match", what, expect_index, expect_count));
          next_report += expect_count / 4;
        end
      end else if (++stalled > STALL_LIMIT) begin
        finish_fail($sformatf("%s: records stalled at word %0d of %0d", what, expect_index, expect_count));
      end
    end
    if (errors == 0) note($sformatf("%s: all %0d record words match", what, expect_count));
  endtask

  // Drive raster beats
  task automatic send_beat(input logic [33:0] beat);
    int stalled;
    @(clk_point);
    s_axis_tdata = beat[31:0];
    s_axis_tlast = beat[32];
    s_axis_tuser = beat[33];
    s_axis_tvalid = 1'b1;
    stalled = 0;
    forever begin
      settle();
      if (s_axis_tready === 1'b1) break;
      if (++stalled > STALL_LIMIT) finish_fail("raster stalled");
      @(clk_point);
    end
  endtask

  task automatic end_beats();
    @(clk_point);
    s_axis_tvalid = 1'b0;
  endtask

  // Read and write registers while VDD_CLS is off and the inputs toggle
  task automatic off_period(input string what, input logic [31:0] setup [0:16]);
    note($sformatf("%s: raster, record ready and registers active while VDD_CLS is off", what));
    start_noise();
    read_expect(REG_ID, ID_VALUE, "ID while off");
    read_expect(REG_CONFIG, 32'd16, "CONFIG while off");
    read_expect(REG_STATUS, 32'h0, "STATUS while off");
    foreach (CORE_REGISTERS[index]) read_expect(CORE_REGISTERS[index], 32'h0, "core register while off");
    axil_write(REG_FLAGS, 32'h3F);
    axil_write(REG_CONTROL, 32'h2);
    read_expect(REG_FLAGS, 32'h0, "FLAGS written while off");
    axil_write(REG_IRQ_ENABLE, 32'h7);
    read_expect(REG_IRQ_ENABLE, 32'h7, "IRQ_ENABLE while off");
    axil_write(REG_IRQ_ENABLE, 32'h0);
    axil_write(REG_WIDTH, setup[0]);
    axil_write(REG_HEIGHT, setup[1]);
    axil_write(REG_TOLERANCE, setup[2]);
    axil_write(REG_THRESHOLD, setup[3]);
    read_expect(REG_WIDTH, setup[0], "WIDTH written while off");
    read_expect(REG_HEIGHT, setup[1], "HEIGHT written while off");
    read_expect(REG_TOLERANCE, setup[2], "TOLERANCE written while off");
    read_expect(REG_THRESHOLD, setup[3], "THRESHOLD written while off");
    repeat (200) @(posedge axil_clk);
    stop_noise();
  endtask

  // Send a short strip of three dots, whose records are made here
  localparam int DOT_COLUMNS [3] = '{2, 10, 21};

  int dot_words;

  task automatic dot_strip();
    expect_count = 0;
    expect_index = 0;
    expected_words[expect_count++] = {2'd2, 1'b0, 64'(DOT_COLUMNS[0])};
    expected_words[expect_count++] = {2'd2, 1'b0, 64'h1};
    for (int word = 1; word < 16; word++) expected_words[expect_count++] = {2'd2, word == 15, 64'h0};
    for (int dot = 1; dot < 3; dot++) expected_words[expect_count++] = {2'd0, 1'b1, 64'(DOT_COLUMNS[dot])};
    dot_words = expect_count;

    note("short strip: 4 lines of one beat, three dots");
    axil_write(REG_WIDTH, 32'd1);
    axil_write(REG_HEIGHT, 32'd4);
    send_beat({1'b1, 1'b1, (32'h1 << DOT_COLUMNS[0]) | (32'h1 << DOT_COLUMNS[1]) | (32'h1 << DOT_COLUMNS[2])});
    repeat (3) send_beat({1'b0, 1'b1, 32'h0});
    end_beats();
    wait_words("short strip");
    wait_status(STATUS_ON_IDLE, "short strip");
    read_expect(REG_COMPONENTS, 32'd3, "COMPONENTS after the short strip");
    read_expect(REG_MATCHES, 32'd2, "MATCHES after the short strip");
    read_expect(REG_NEW_SYMBOLS, 32'd1, "NEW_SYMBOLS after the short strip");
    read_expect(REG_DICTIONARY, 32'd1, "DICTIONARY after the short strip");
    read_expect(REG_FLAGS, 32'h1, "FLAGS after the short strip");
  endtask

  // Load and send the pages of the reference model
  localparam int STRIP = 0;
  localparam int FILL = 1;
  localparam int SPILL = 2;
  localparam string PAGE_NAMES [3] = '{"dense strip", "fill page", "spill page"};

  logic [31:0] setup_words [3][0:16];
  logic [33:0] raster [3][0:MAX_BEATS-1];
  logic [66:0] page_words [3][0:MAX_WORDS-1];
  longint unsigned page_cycles [3];

  task automatic load_page(input int page, input string folder);
    int beats;
    for (int index = 0; index <= 16; index++) setup_words[page][index] = 'x;
    for (int index = 0; index < MAX_WORDS; index++) page_words[page][index] = 'x;
    $readmemh({folder, "/setup.hex"}, setup_words[page]);
    $readmemh({folder, "/raster.hex"}, raster[page]);
    $readmemh({folder, "/records.hex"}, page_words[page]);
    if ($isunknown(setup_words[page][16])) finish_fail($sformatf("%s/setup.hex is incomplete", folder));
    beats = int'(setup_words[page][4]);
    if (beats < 1 || beats > MAX_BEATS || $isunknown(raster[page][beats - 1]) || setup_words[page][14] != 0)
      finish_fail($sformatf("%s/raster.hex does not hold %0d beats without warm-up", folder, beats));
    if ($isunknown(page_words[page][setup_words[page][5] - 1]))
      finish_fail($sformatf("%s/records.hex does not hold %0d words", folder, setup_words[page][5]));
    note($sformatf("%s %s: %0d beats, %0d record words, %0d components", PAGE_NAMES[page], folder, beats,
                   setup_words[page][5], setup_words[page][6]));
  endtask

  task automatic configure(input int page);
    axil_write(REG_WIDTH, setup_words[page][0]);
    axil_write(REG_HEIGHT, setup_words[page][1]);
    axil_write(REG_TOLERANCE, setup_words[page][2]);
    axil_write(REG_THRESHOLD, setup_words[page][3]);
  endtask

  task automatic send_page(input int page);
    string what;
    longint unsigned start;
    what = PAGE_NAMES[page];
    expect_count = int'(setup_words[page][5]);
    expect_index = 0;
    for (int word = 0; word < expect_count; word++) expected_words[word] = page_words[page][word];
    note($sformatf("%s: raster", what));
    start = clk_count;
    fork
      begin
        for (int beat = 0; beat < int'(setup_words[page][4]); beat++) send_beat(raster[page][beat]);
        end_beats();
        note($sformatf("%s: %0d beats sent", what, setup_words[page][4]));
      end
      wait_words(what);
    join
    page_cycles[page] = clk_count - start;
    wait_status(STATUS_ON_IDLE, what);
    note($sformatf("%s: %0d clk cycles from the first beat to the last record word", what, page_cycles[page]));
    read_expect(REG_COMPONENTS, setup_words[page][6], {"COMPONENTS after the ", what});
    read_expect(REG_MATCHES, setup_words[page][7], {"MATCHES after the ", what});
    read_expect(REG_REFINEMENTS, setup_words[page][8], {"REFINEMENTS after the ", what});
    read_expect(REG_NEW_SYMBOLS, setup_words[page][9], {"NEW_SYMBOLS after the ", what});
    read_expect(REG_GENERIC_REGIONS, setup_words[page][10], {"GENERIC_REGIONS after the ", what});
    read_expect(REG_FLAGS, setup_words[page][11], {"FLAGS after the ", what});
    read_expect(REG_DICTIONARY, setup_words[page][12], {"DICTIONARY after the ", what});
  endtask

  // Fill the dictionary: FULL is set, raises no interrupt and goes only on a write of 1 to it
  task automatic fill_page();
    axil_write(REG_FLAGS, 32'h1F);
    axil_write(REG_CONTROL, 32'h3);
    configure(FILL);
    axil_write(REG_IRQ_ENABLE, IRQ_ERROR);
    send_page(FILL);
    read_expect(REG_IRQ_STATUS, IRQ_PAGE, "IRQ_STATUS with FULL set");
    axil_write(REG_FLAGS, 32'h1F);
    read_expect(REG_FLAGS, FLAG_FULL, "FLAGS after a write of 1 to bits 4:0");
    axil_write(REG_FLAGS, FLAG_FULL);
    read_expect(REG_FLAGS, 32'h0, "FLAGS after a write of 1 to FULL");
    read_expect(REG_DICTIONARY, 32'h200, "DICTIONARY after FULL was cleared");
    read_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after FULL was cleared");
  endtask

  // Leave the last dot of a line without a slot: SPILL raises the error interrupt
  task automatic spill_page();
    axil_write(REG_CONTROL, 32'h3);
    configure(SPILL);
    irq_allowed = 1'b1;
    send_page(SPILL);
    read_expect(REG_IRQ_STATUS, IRQ_ERROR | IRQ_PAGE, "IRQ_STATUS after the spill");
    if (irq !== 1'b1) error($sformatf("irq is %b after the spill with IRQ_ENABLE.ERROR set", irq));
    axil_write(REG_FLAGS, FLAG_SPILL);
    read_expect(REG_IRQ_STATUS, IRQ_PAGE, "IRQ_STATUS after SPILL was cleared");
    irq_allowed = 1'b0;
    repeat (2) @(posedge axil_clk);
    settle();
    if (irq !== 1'b0) error($sformatf("irq is %b after SPILL was cleared", irq));
    read_expect(REG_FLAGS, FLAG_PAGE, "FLAGS after SPILL was cleared");
  endtask

  // Pulse rst_n for its minimum length with the core on, FLAGS.PAGE and DICTIONARY.full set
  task automatic reset_core();
    note("rst_n asserted with VDD_CLS on");
    @(clk_point);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    @(clk_point);
    rst_n = 1'b1;
    note("rst_n released");
    wait_status(STATUS_ON_IDLE, "ON after rst_n");
    foreach (CORE_REGISTERS[index]) read_expect(CORE_REGISTERS[index], 32'h0, "core register after rst_n");
    read_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after rst_n");
  endtask

  // Main sequence
  initial begin
    string folder;
    string pages;
    int seed;

    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    folder = "tests/cases/strip";
    pages = "tests/gls";
    void'($value$plusargs("strip=%s", folder));
    void'($value$plusargs("pages=%s", pages));
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    $display("POWER test: seed %0d, strip %s, pages %s, clk period %0.4f ns", seed, folder, pages, PERIOD_NS);
    load_page(STRIP, folder);
    load_page(FILL, {pages, "/fill"});
    load_page(SPILL, {pages, "/spill"});
    if (setup_words[FILL][11] != (FLAG_FULL | FLAG_PAGE) || setup_words[FILL][12] != 32'h200 ||
        setup_words[SPILL][11] != (FLAG_SPILL | FLAG_PAGE))
      finish_fail($sformatf("%s: the pages do not fill the dictionary and spill a slot", pages));

    // Hold both resets for their minimum lengths from the start
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        @(clk_point);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge axil_clk);
        @(axil_point);
        axil_rst_n = 1'b1;
      end
    join
    note($sformatf("rst_n and axil_rst_n released after %0d cycles of their clocks", RESET_CYCLES));
    repeat (4) @(posedge axil_clk);
    armed = 1'b1;
    note($sformatf("checks armed: %0d output ports while the clamps are set, 9 control outputs, %0d top flops",
                   TOP_OUTPUTS_BITS, TOP_FLOPS_BITS));
    note($sformatf("checks armed: %0d core inputs and the core clock while VDD_CLS is off, record words, irq",
                   CORE_INPUTS_BITS));
    wait_status(32'h0, "OFF after the resets");
    read_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after axil_rst_n");
    off_period("first OFF", '{32'd32, 32'd64, 32'h0002_2040, 32'h0078_0028, 32'd0, 32'd0, 32'd0, 32'd0,
                              32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0});
    check_errors("first OFF");

    // Power up and send the short strip
    power_up("first power-up");
    if (!supply_on) error("ON while VDD_CLS is off");
    dot_strip();
    check_errors("short strip");
    power_down("first power-down");
    if (supply_on || supply_offs != 2) error("OFF while VDD_CLS is on");

    // Configure the dense strip while VDD_CLS is off
    off_period("second OFF", setup_words[STRIP]);
    check_errors("second OFF");

    // Power up again and send the dense strip
    power_up("second power-up");
    if (!supply_on) error("ON while VDD_CLS is off");
    foreach (CORE_REGISTERS[index]) read_expect(CORE_REGISTERS[index], 32'h0, "core register after power-up");
    send_page(STRIP);
    check_errors("dense strip");

    // Fill the dictionary, spill a slot and reset the core
    fill_page();
    check_errors("fill page");
    spill_page();
    check_errors("spill page");
    reset_core();
    check_errors("rst_n");
    power_down("last power-down");
    repeat (50) @(posedge axil_clk);
    check_errors("last OFF");

    note($sformatf("%0d samples with the clamps set, %0d with VDD_CLS off, %0d core clock edges while off",
                   clamped_samples, off_samples, core_clock_edges));
    note($sformatf("fill page %0d clk cycles, dense strip %0d, spill page %0d", page_cycles[FILL],
                   page_cycles[STRIP], page_cycles[SPILL]));
    $display("POWER PASS: two power cycles, %0d, %0d, %0d and %0d record words match, %0d clk cycles",
             dot_words, setup_words[STRIP][5], setup_words[FILL][5], setup_words[SPILL][5], clk_count);
    $finish;
  end

endmodule
