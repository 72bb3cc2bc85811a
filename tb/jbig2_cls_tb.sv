// JBIG2 symbol classifier testbench

`timescale 1ns/1ps

module jbig2_cls_tb;

  // Register map
  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_CONFIG          = 12'h004;
  localparam logic [11:0] REG_CONTROL         = 12'h008;
  localparam logic [11:0] REG_STATUS          = 12'h00C;
  localparam logic [11:0] REG_WIDTH           = 12'h010;
  localparam logic [11:0] REG_HEIGHT          = 12'h014;
  localparam logic [11:0] REG_TOLERANCE       = 12'h018;
  localparam logic [11:0] REG_THRESHOLD       = 12'h01C;
  localparam logic [11:0] REG_IRQ_ENABLE      = 12'h020;
  localparam logic [11:0] REG_IRQ_STATUS      = 12'h024;
  localparam logic [11:0] REG_FLAGS           = 12'h028;
  localparam logic [11:0] REG_COMPONENTS      = 12'h030;
  localparam logic [11:0] REG_MATCHES         = 12'h034;
  localparam logic [11:0] REG_REFINEMENTS     = 12'h038;
  localparam logic [11:0] REG_NEW_SYMBOLS     = 12'h03C;
  localparam logic [11:0] REG_GENERIC_REGIONS = 12'h040;
  localparam logic [11:0] REG_PERF_CYCLES     = 12'h044;
  localparam logic [11:0] REG_DICTIONARY      = 12'h048;

  localparam logic [31:0] ID_VALUE        = 32'h4A42_0101;
  localparam logic [31:0] WIDTH_RESET     = 32'd32;
  localparam logic [31:0] HEIGHT_RESET    = 32'd64;
  localparam logic [31:0] TOLERANCE_RESET = (32'd2 << 16) | (32'd8 << 10) | 32'd64;
  localparam logic [31:0] THRESHOLD_RESET = (32'd120 << 16) | 32'd40;

  localparam logic [31:0] STATUS_ON_IDLE = 32'h16;

  localparam int FLAG_PAGE     = 0;
  localparam int FLAG_DROP     = 1;
  localparam int FLAG_FRAME    = 2;
  localparam int FLAG_OVERFLOW = 3;
  localparam int FLAG_SPILL    = 4;
  localparam int FLAG_FULL     = 5;

  localparam int LAST_SYMBOL = 511;

  localparam int MAX_BEATS = 40000;
  localparam int MAX_WORDS = 20000;
  localparam int MAX_CAPTURE = 1024;

  localparam int AXIL_TIMEOUT = 2000;
  localparam int STALL_LIMIT = 400000;

  localparam logic [33:0] BEAT_EMPTY = '1;
  localparam logic [66:0] WORD_EMPTY = '1;

  // Clocks, resets and ports
  real period_ns = 7.8125;
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  longint unsigned clk_count = 0;
  longint unsigned axil_count = 0;

  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;

  wire  [63:0] m_axis_tdata;
  wire         m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  wire         m_axis_tlast;
  wire  [1:0]  m_axis_tuser;

  logic [11:0] s_axil_awaddr = '0;
  logic        s_axil_awvalid = 1'b0;
  wire         s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = '0;
  logic        s_axil_wvalid = 1'b0;
  wire         s_axil_wready;
  wire  [1:0]  s_axil_bresp;
  wire         s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic        s_axil_arvalid = 1'b0;
  wire         s_axil_arready;
  wire  [31:0] s_axil_rdata;
  wire  [1:0]  s_axil_rresp;
  wire         s_axil_rvalid;
  logic        s_axil_rready = 1'b0;

  wire         pwr_req;
  logic        pwr_ack = 1'b0;
  wire         irq;

  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [16:0] scan_in = '0;
  wire  [16:0] scan_out;

  jbig2_cls dut (
    .clk            (clk),
    .axil_clk       (axil_clk),
    .rst_n          (rst_n),
    .axil_rst_n     (axil_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tuser   (m_axis_tuser),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .pwr_req        (pwr_req),
    .pwr_ack        (pwr_ack),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Generate both clocks from one process
  event clk_point;
  event axil_point;

  // Drive inputs at the falling edge of clk and sample outputs a quarter period later, never at an active edge
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk_count = clk_count + 1;
      axil_clk = ~axil_clk;
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      -> clk_point;
      if (!axil_clk) -> axil_point;
    end
  end

  task automatic settle();
    #(period_ns / 4.0);
  endtask

  always @(posedge axil_clk) axil_count <= axil_count + 1;

  // Random numbers
  logic [31:0] random_state = 32'h2545_F491;

  function automatic logic [31:0] next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // Failure and progress
  task automatic fail(input string message);
    $display("BENCH FAIL: %s (time %0t, clk cycle %0d)", message, $time, clk_count);
    $finish;
  endtask

  task automatic note(input string message);
    $display("[%0d] %s", clk_count, message);
  endtask

  int watchdog_cycles = 1500000;

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (clk_count >= longint'(watchdog_cycles));
    fail("watchdog expired");
  end

  // Case files
  string case_dir = "tests/cases";
  string case_name = "";
  logic [31:0] setup_words [0:21];
  logic [33:0] raster [0:MAX_BEATS-1];
  logic [66:0] records [0:MAX_WORDS-1];

  int case_beats;
  int case_words;
  int warm_beats;
  int warm_words;
  int case_pages;
  int last_page_start;

  function automatic int record_length(input logic [1:0] kind);
    return (kind == 2'd1 || kind == 2'd2) ? 17 : 1;
  endfunction

  function automatic bit warmup_registers();
    return setup_words[18] !== 32'hDEAD_BEEF;
  endfunction

  task automatic clear_arrays();
    for (int i = 0; i < MAX_BEATS; i++) raster[i] = BEAT_EMPTY;
    for (int i = 0; i < MAX_WORDS; i++) records[i] = WORD_EMPTY;
  endtask

  task automatic load_case(input string name);
    string path;
    int kind_count [0:3];
    int position;
    int length;

    path = {case_dir, "/", name};
    case_name = name;
    for (int i = 0; i <= 21; i++) setup_words[i] = 32'hDEAD_BEEF;
    clear_arrays();
    $readmemh({path, "/setup.hex"}, setup_words);
    $readmemh({path, "/raster.hex"}, raster);
    $readmemh({path, "/records.hex"}, records);

    // Check that the files are complete and agree
    for (int i = 0; i <= 16; i++)
      if ($isunknown(setup_words[i]) || setup_words[i] == 32'hDEAD_BEEF)
        fail($sformatf("case %s: setup word %0d missing", name, i));
    case_beats = int'(setup_words[4]);
    case_words = int'(setup_words[5]);
    warm_beats = int'(setup_words[14]);
    warm_words = int'(setup_words[15]);
    case_pages = int'(setup_words[16]);
    if (case_beats < 1 || case_beats >= MAX_BEATS || case_words < 1 || case_words >= MAX_WORDS)
      fail($sformatf("case %s: sizes out of range", name));
    if (warm_beats > case_beats || warm_words > case_words)
      fail($sformatf("case %s: warm-up larger than the case", name));

    // Words 18 to 21 hold the warm-up's WIDTH, HEIGHT, TOLERANCE and THRESHOLD when the measured part changes them
    for (int i = 19; i <= 21; i++)
      if ((setup_words[i] === 32'hDEAD_BEEF) != (setup_words[18] === 32'hDEAD_BEEF) || $isunknown(setup_words[i]))
        fail($sformatf("case %s: warm-up registers incomplete", name));
    if (warmup_registers() && warm_beats == 0)
      fail($sformatf("case %s: warm-up registers without a warm-up", name));

    if (raster[case_beats - 1] === BEAT_EMPTY || raster[case_beats] !== BEAT_EMPTY)
      fail($sformatf("case %s: raster.hex does not hold %0d beats", name, case_beats));
    if (records[case_words - 1] === WORD_EMPTY || records[case_words] !== WORD_EMPTY)
      fail($sformatf("case %s: records.hex does not hold %0d words", name, case_words));

    // Count pages and find the last page start
    last_page_start = -1;
    for (int i = 0; i < case_beats; i++) begin
      if ($isunknown(raster[i])) fail($sformatf("case %s: beat %0d unknown", name, i));
      if (raster[i][33]) last_page_start = i;
    end

    // Count the record kinds of the measured part
    for (int k = 0; k < 4; k++) kind_count[k] = 0;
    position = 0;
    while (position < case_words) begin
      length = record_length(records[position][66:65]);
      if (position + length > case_words) fail($sformatf("case %s: record at word %0d cut", name, position));
      for (int i = 0; i < length; i++) begin
        if (records[position + i][66:65] != records[position][66:65] ||
            records[position + i][64] != (i == length - 1))
          fail($sformatf("case %s: record at word %0d malformed", name, position));
      end
      if (position >= warm_words) kind_count[records[position][66:65]]++;
      else if (position + length > warm_words) fail($sformatf("case %s: warm-up ends inside a record", name));
      position += length;
    end
    if (kind_count[0] != int'(setup_words[7]) || kind_count[1] != int'(setup_words[8]) ||
        kind_count[2] != int'(setup_words[9]) || kind_count[3] != int'(setup_words[10]) ||
        kind_count[0] + kind_count[1] + kind_count[2] + kind_count[3] != int'(setup_words[6]))
      fail($sformatf("case %s: record kinds disagree with the counters in setup.hex", name));

    note($sformatf("case %s: %0d beats, %0d words, %0d pages, warm-up %0d beats %0d words",
                   name, case_beats, case_words, case_pages, warm_beats, warm_words));
  endtask

  // AXI4-Lite master
  bit axil_random = 1'b0;
  bit axil_write_busy = 1'b0;
  bit axil_read_busy = 1'b0;
  bit write_outstanding = 1'b0;
  bit read_outstanding = 1'b0;
  longint unsigned write_accept_cycle;
  longint unsigned read_accept_cycle;
  longint unsigned write_accept_clk;
  longint unsigned read_accept_clk;

  // The channels run in their own processes, so each call in a test stays small
  bit          write_go = 1'b0;
  bit          write_done = 1'b0;
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;

  bit          read_go = 1'b0;
  bit          read_done = 1'b0;
  logic [11:0] read_address;
  logic [31:0] read_result;
  bit          read_check = 1'b0;
  logic [31:0] read_expected;
  logic [31:0] read_mask;
  string       read_what;

  initial forever begin
    int waited;

    wait (write_go);
    @(axil_point);
    if (axil_random) repeat (random_below(4)) @(axil_point);
    s_axil_awaddr  = write_address;
    s_axil_wdata   = write_data;
    s_axil_wstrb   = write_strobe;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    waited = 0;
    forever begin
      settle();
      if (s_axil_awready !== s_axil_wready)
        fail($sformatf("write 0x%03h: awready and wready differ", write_address));
      if (s_axil_awready === 1'b1) break;
      if (++waited > AXIL_TIMEOUT) fail($sformatf("write 0x%03h: no awready", write_address));
      @(axil_point);
    end
    write_accept_cycle = axil_count;
    write_accept_clk = clk_count;
    write_outstanding = 1'b1;

    @(axil_point);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    waited = 0;
    forever begin
      s_axil_bready = axil_random ? (random_below(3) != 0) : 1'b1;
      settle();
      if (s_axil_bvalid === 1'b1 && s_axil_bready) break;
      if (++waited > AXIL_TIMEOUT) fail($sformatf("write 0x%03h: no response", write_address));
      @(axil_point);
    end
    if (s_axil_bresp !== 2'b00) fail($sformatf("write 0x%03h: bresp %b", write_address, s_axil_bresp));
    @(axil_point);
    s_axil_bready = 1'b0;
    write_outstanding = 1'b0;
    write_go = 1'b0;
    write_done = 1'b1;
  end

  initial forever begin
    int waited;

    wait (read_go);
    @(axil_point);
    if (axil_random) repeat (random_below(4)) @(axil_point);
    s_axil_araddr  = read_address;
    s_axil_arvalid = 1'b1;
    waited = 0;
    forever begin
      settle();
      if (s_axil_arready === 1'b1) break;
      if (++waited > AXIL_TIMEOUT) fail($sformatf("read 0x%03h: no arready", read_address));
      @(axil_point);
    end
    read_accept_cycle = axil_count;
    read_accept_clk = clk_count;
    read_outstanding = 1'b1;

    @(axil_point);
    s_axil_arvalid = 1'b0;
    waited = 0;
    forever begin
      s_axil_rready = axil_random ? (random_below(3) != 0) : 1'b1;
      settle();
      if (s_axil_rvalid === 1'b1 && s_axil_rready) break;
      if (++waited > AXIL_TIMEOUT) fail($sformatf("read 0x%03h: no data", read_address));
      @(axil_point);
    end
    if (s_axil_rresp !== 2'b00) fail($sformatf("read 0x%03h: rresp %b", read_address, s_axil_rresp));
    if ($isunknown(s_axil_rdata)) fail($sformatf("read 0x%03h: unknown data", read_address));
    read_result = s_axil_rdata;
    if (read_check && (read_result & read_mask) !== (read_expected & read_mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)",
                     read_what, read_address, read_result, read_expected, read_mask));
    @(axil_point);
    s_axil_rready = 1'b0;
    read_outstanding = 1'b0;
    read_go = 1'b0;
    read_done = 1'b1;
  end

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data,
                            input logic [3:0] strobe = 4'hF);
    while (axil_write_busy) @(posedge axil_clk);
    axil_write_busy = 1'b1;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_go = 1'b1;
    wait (write_done);
    write_done = 1'b0;
    axil_write_busy = 1'b0;
  endtask

  task automatic start_read(input logic [11:0] address, input bit check, input logic [31:0] expected,
                            input logic [31:0] mask, input string what);
    while (axil_read_busy) @(posedge axil_clk);
    axil_read_busy = 1'b1;
    read_address = address;
    read_check = check;
    read_expected = expected;
    read_mask = mask;
    read_what = what;
    read_go = 1'b1;
    wait (read_done);
    read_done = 1'b0;
    axil_read_busy = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    start_read(address, 1'b0, '0, '0, "");
    data = read_result;
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected,
                             input string what, input logic [31:0] mask = '1);
    start_read(address, 1'b1, expected, mask, what);
  endtask

  // Check AXI4-Lite responses and resets
  bit axil_reset_window = 1'b0;
  logic        last_bvalid = 1'b0;
  logic        last_bready = 1'b0;
  logic        last_rvalid = 1'b0;
  logic        last_rready = 1'b0;
  logic [31:0] last_rdata = '0;

  always @(posedge axil_clk) begin
    if (axil_reset_window) begin
      if (s_axil_awready !== 1'b0 || s_axil_wready !== 1'b0 || s_axil_arready !== 1'b0 ||
          s_axil_bvalid !== 1'b0 || s_axil_rvalid !== 1'b0)
        fail("AXI4-Lite handshake output high while axil_rst_n is held");
      last_bvalid <= 1'b0;
      last_rvalid <= 1'b0;
    end else if (axil_rst_n) begin
      if (s_axil_bvalid === 1'b1 && !write_outstanding) fail("bvalid without a write");
      if (s_axil_rvalid === 1'b1 && !read_outstanding) fail("rvalid without a read");
      if (last_bvalid && !last_bready && s_axil_bvalid !== 1'b1) fail("bvalid dropped before bready");
      if (last_rvalid && !last_rready && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== last_rdata))
        fail("rvalid or rdata changed before rready");
      last_bvalid <= (s_axil_bvalid === 1'b1);
      last_bready <= s_axil_bready;
      last_rvalid <= (s_axil_rvalid === 1'b1);
      last_rready <= s_axil_rready;
      last_rdata  <= s_axil_rdata;
    end
  end

  // Optional trace of the register bus
  bit axil_trace = 1'b0;
  initial axil_trace = $test$plusargs("axil_trace");

  always @(posedge axil_clk)
    if (axil_trace)
      $display("[%0d] axil rst %b aw %b%b w %b%b b %b%b ar %b%b r %b%b 0x%08h addr %03h/%03h",
               clk_count, axil_rst_n, s_axil_awvalid, s_axil_awready, s_axil_wvalid, s_axil_wready,
               s_axil_bvalid, s_axil_bready, s_axil_arvalid, s_axil_arready, s_axil_rvalid, s_axil_rready,
               s_axil_rdata, s_axil_awaddr, s_axil_araddr);

  // Power switch model
  int ack_delay_min = 3;
  int ack_delay_max = 3;
  int ack_delay = 3;
  int ack_count = 0;
  bit ack_fresh = 1'b0;
  bit ack_seen_low = 1'b0;
  bit last_req = 1'b0;
  bit last_ack = 1'b0;
  bit power_check = 1'b0;

  always @(posedge axil_clk) begin
    if ((pwr_req === 1'b1) == pwr_ack) begin
      ack_count <= 0;
    end else if (ack_count >= ack_delay) begin
      pwr_ack <= (pwr_req === 1'b1);
      ack_count <= 0;
      ack_delay <= ack_delay_min + random_below(ack_delay_max - ack_delay_min + 1);
    end else begin
      ack_count <= ack_count + 1;
    end
  end

  // Check that pwr_req rises only after pwr_ack was low and remember a fresh acknowledge
  always @(posedge axil_clk) begin
    if (pwr_req !== 1'b1) begin
      ack_fresh <= 1'b0;
      if (!pwr_ack) ack_seen_low <= 1'b1;
    end else begin
      if (power_check && !test_mode && !last_req && !ack_seen_low)
        fail("pwr_req rose before pwr_ack was seen low");
      ack_seen_low <= 1'b0;
      if (pwr_ack && !last_ack) ack_fresh <= 1'b1;
    end
    if (power_check && test_mode && pwr_req !== 1'b1) fail("pwr_req low in test mode");
    last_req <= (pwr_req === 1'b1);
    last_ack <= pwr_ack;
  end

  // Edges of pwr_ack and irq in axil_clk cycles
  longint unsigned ack_rise_cycle = 0;
  longint unsigned irq_rise_cycle = 0;
  longint unsigned irq_fall_cycle = 0;
  logic last_ack_edge = 1'b0;
  logic last_irq = 1'b0;

  always @(posedge axil_clk) begin
    if (pwr_ack && !last_ack_edge) ack_rise_cycle <= axil_count;
    if (irq === 1'b1 && !last_irq) irq_rise_cycle <= axil_count;
    if (irq === 1'b0 && last_irq) irq_fall_cycle <= axil_count;
    last_ack_edge <= pwr_ack;
    last_irq <= (irq === 1'b1);
  end

  // Record monitor
  localparam int MONITOR_OFF     = 0;
  localparam int MONITOR_COMPARE = 1;
  localparam int MONITOR_CAPTURE = 2;

  int monitor_mode = MONITOR_OFF;
  int expect_index = 0;
  int expect_count = 0;
  int capture_count = 0;
  logic [66:0] captured [0:MAX_CAPTURE-1];
  longint unsigned words_seen = 0;
  longint unsigned beats_seen = 0;

  bit stream_check = 1'b0;
  bit clamp_check = 1'b0;
  bit core_reset_window = 1'b0;

  logic        last_m_valid = 1'b0;
  logic        last_m_ready = 1'b0;
  logic [66:0] last_m_word = '0;

  wire [66:0] m_word = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

  always @(posedge clk) begin
    if (stream_check) begin
      if ($isunknown(m_axis_tvalid) || $isunknown(s_axis_tready))
        fail("unknown value on m_axis_tvalid or s_axis_tready");
      if (m_axis_tvalid && $isunknown(m_word)) fail("unknown record word while valid");
      if (last_m_valid && !last_m_ready && (m_axis_tvalid !== 1'b1 || m_word !== last_m_word))
        fail($sformatf("m_axis word changed while stalled: 0x%017h to 0x%017h (valid %b)",
                       last_m_word, m_word, m_axis_tvalid));
    end

    if (core_reset_window && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
      fail("stream handshake output high while rst_n is held");

    // Clamps are set unless the supply is requested and acknowledged
    if (clamp_check && !test_mode) begin
      if (!(pwr_req === 1'b1 && pwr_ack) &&
          (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || m_axis_tdata !== '0 ||
           m_axis_tlast !== 1'b0 || m_axis_tuser !== 2'b00))
        fail("stream outputs not clamped while VDD_CLS is off");
      if ((s_axis_tready === 1'b1 || m_axis_tvalid === 1'b1) && !ack_fresh)
        fail("stream active without a fresh pwr_ack");
    end

    if (s_axis_tvalid && s_axis_tready === 1'b1) beats_seen <= beats_seen + 1;

    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      words_seen <= words_seen + 1;
      if (monitor_mode == MONITOR_COMPARE) begin
        if (expect_index >= expect_count)
          fail($sformatf("unexpected record word 0x%017h after %0d words", m_word, expect_count));
        else if (m_word !== records[expect_index])
          fail($sformatf("record word %0d: got tuser %0d tlast %b 0x%016h, expected tuser %0d tlast %b 0x%016h",
                         expect_index, m_word[66:65], m_word[64], m_word[63:0],
                         records[expect_index][66:65], records[expect_index][64],
                         records[expect_index][63:0]));
        expect_index <= expect_index + 1;
      end else if (monitor_mode == MONITOR_CAPTURE) begin
        if (capture_count >= MAX_CAPTURE) fail("too many record words captured");
        else captured[capture_count] <= m_word;
        capture_count <= capture_count + 1;
      end
    end

    last_m_valid <= (m_axis_tvalid === 1'b1) && stream_check;
    last_m_ready <= m_axis_tready;
    last_m_word  <= m_word;
  end

  task automatic expect_records(input int count);
    expect_index = 0;
    expect_count = count;
    monitor_mode = MONITOR_COMPARE;
  endtask

  task automatic start_capture();
    capture_count = 0;
    monitor_mode = MONITOR_CAPTURE;
  endtask

  task automatic wait_words(input int count, input bit report = 1'b0);
    int last_index;
    int stalled;
    int next_report;
    last_index = expect_index;
    stalled = 0;
    next_report = (count + 3) / 4;
    while (expect_index < count) begin
      @(posedge clk);
      if (expect_index != last_index) begin
        last_index = expect_index;
        stalled = 0;
        if (report && expect_index >= next_report && expect_index < count) begin
          note($sformatf("%s: %0d of %0d record words", case_name, expect_index, count));
          next_report += (count + 3) / 4;
        end
      end else if (++stalled > STALL_LIMIT) begin
        fail($sformatf("records stalled at word %0d of %0d", expect_index, count));
      end
    end
  endtask

  task automatic wait_captured(input int count);
    int stalled;
    stalled = 0;
    while (capture_count < count) begin
      @(posedge clk);
      if (++stalled > STALL_LIMIT) fail($sformatf("captured %0d of %0d words", capture_count, count));
    end
  endtask

  // Clock cycle in which the header of the new-symbol record of one symbol number leaves
  int watched_symbol = -1;
  longint unsigned watched_cycle = 0;
  bit record_start = 1'b1;

  always @(posedge clk) begin
    if (core_reset_window) begin
      record_start <= 1'b1;
    end else if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (record_start && m_axis_tuser == 2'd2 && int'(m_axis_tdata[43:35]) == watched_symbol)
        watched_cycle <= clk_count;
      record_start <= m_axis_tlast;
    end
  end

  // Record back-pressure, optionally held low for 40 to 120 cycles after the first word of every record
  int ready_percent = 100;
  bit ready_hold = 1'b0;
  bit hold_after_first = 1'b0;
  int first_hold = 0;
  int first_holds = 0;

  always @(posedge clk) begin
    if (first_hold > 0) first_hold--;
    if (hold_after_first && m_axis_tvalid === 1'b1 && m_axis_tready && record_start) begin
      first_hold = 40 + random_below(81);
      first_holds++;
    end
    if (ready_hold || first_hold > 0) m_axis_tready <= 1'b0;
    else if (ready_percent >= 100) m_axis_tready <= 1'b1;
    else m_axis_tready <= (random_below(100) < ready_percent);
  end

  // Raster driver
  int gap_percent = 0;
  int gap_max = 4;
  bit driver_stop = 1'b0;
  int beats_accepted = 0;
  logic [33:0] local_beats [0:255];

  task automatic send_beat(input logic [33:0] beat);
    int stalled;
    if (gap_percent > 0 && random_below(100) < gap_percent) begin
      @(clk_point);
      s_axis_tvalid = 1'b0;
      repeat (random_below(gap_max)) @(clk_point);
    end
    @(clk_point);
    s_axis_tdata  = beat[31:0];
    s_axis_tlast  = beat[32];
    s_axis_tuser  = beat[33];
    s_axis_tvalid = 1'b1;
    stalled = 0;
    forever begin
      settle();
      if (driver_stop) return;
      if (s_axis_tready === 1'b1) break;
      if (++stalled > STALL_LIMIT) fail($sformatf("raster stalled after %0d beats", beats_accepted));
      @(clk_point);
    end
    beats_accepted++;
  endtask

  task automatic drive_beats(input int first, input int count, input bit keep_valid = 1'b0);
    for (int i = first; i < first + count; i++) begin
      send_beat(raster[i]);
      if (driver_stop) begin
        s_axis_tvalid = 1'b0;
        return;
      end
    end
    if (!keep_valid) begin
      @(clk_point);
      s_axis_tvalid = 1'b0;
    end
  endtask

  task automatic drive_local(input int count);
    for (int i = 0; i < count; i++) send_beat(local_beats[i]);
    @(clk_point);
    s_axis_tvalid = 1'b0;
  endtask

  // Register access
  logic [31:0] current_width = WIDTH_RESET;
  logic [31:0] current_height = HEIGHT_RESET;

  task automatic set_size(input int width, input int height);
    axil_write(REG_WIDTH, width);
    axil_write(REG_HEIGHT, height);
    current_width = width;
    current_height = height;
  endtask

  task automatic read_status(output logic [31:0] status);
    axil_read(REG_STATUS, status);
    if (status[31:5] != 0) fail($sformatf("STATUS 0x%08h has reserved bits set", status));
    if (status[1:0] == 2'd2 && !test_mode && !(ack_fresh && pwr_ack))
      fail("STATUS reports ON without a fresh pwr_ack");

    // Test mode opens the clamps, so the core bits show while OFF
    if (status[1:0] == 2'd0 && status[4:2] != 0 && !test_mode)
      fail($sformatf("STATUS 0x%08h: core bits set while OFF", status));
  endtask

  task automatic wait_power_state(input logic [1:0] state, input int limit = 20000);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      if (++polls > limit) fail($sformatf("power state %0d not reached, STATUS 0x%08h", state, status));
    end while (status[1:0] != state);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      if (++polls > 50000) fail($sformatf("core not idle, STATUS 0x%08h", status));
    end while (!status[2] || status[3]);
  endtask

  task automatic clear_power_cause();
    logic [31:0] value;
    axil_write(REG_IRQ_STATUS, 32'h1);
    axil_read(REG_IRQ_STATUS, value);
    if (value[0]) fail("IRQ_STATUS.POWER not cleared by writing 1");
  endtask

  task automatic power_up(input bit use_irq = 1'b0, input bit expect_idle = 1'b1);
    logic [31:0] status;
    logic [31:0] value;
    bit left_off;
    int polls;

    note("power-up");
    if (use_irq) axil_write(REG_IRQ_ENABLE, 32'h1);
    axil_write(REG_CONTROL, 32'h1);
    if (use_irq) begin
      polls = 0;
      while (irq !== 1'b1) begin
        @(posedge axil_clk);
        if (++polls > 100000) fail("no irq at power-up");
      end
    end

    // Walk through powering up to ON
    left_off = 1'b0;
    polls = 0;
    forever begin
      read_status(status);
      if (status[1:0] == 2'd2) break;
      if (status[1:0] == 2'd3) fail("STATUS shows powering down during power-up");
      if (status[1:0] == 2'd0 && left_off) fail("STATUS back to OFF during power-up");
      if (status[1:0] == 2'd1) left_off = 1'b1;
      if (++polls > 20000) fail("power-up did not finish");
    end
    if (expect_idle ? status != STATUS_ON_IDLE : !status[4])
      fail($sformatf("STATUS 0x%08h after power-up", status));
    if (pwr_req !== 1'b1 || pwr_ack !== 1'b1) fail("ON without pwr_req and pwr_ack");

    axil_read(REG_IRQ_STATUS, value);
    if (expect_idle ? value != 32'h1 : !value[0]) fail($sformatf("IRQ_STATUS 0x%08h after power-up", value));
    if (use_irq) begin
      if (irq !== 1'b1) fail("irq low with IRQ_STATUS.POWER enabled");
      clear_power_cause();
      repeat (2) @(posedge axil_clk);
      if (irq !== 1'b0) fail("irq high after IRQ_STATUS.POWER cleared");
      axil_write(REG_IRQ_ENABLE, 32'h0);
    end else begin
      if (irq !== 1'b0) fail("irq high with IRQ_ENABLE 0");
      clear_power_cause();
    end
    note("power ON");
  endtask

  task automatic power_down();
    logic [31:0] status;
    bit left_on;
    int polls;

    note("power-down");
    axil_write(REG_CONTROL, 32'h0);
    left_on = 1'b0;
    polls = 0;
    forever begin
      read_status(status);
      if (status[1:0] == 2'd0) break;
      if (status[1:0] == 2'd1) fail("STATUS shows powering up during power-down");
      if (status[1:0] == 2'd2 && left_on) fail("STATUS back to ON during power-down");
      if (status[1:0] == 2'd3) left_on = 1'b1;
      if (++polls > 20000) fail("power-down did not finish");
    end
    if (status != 32'h0) fail($sformatf("STATUS 0x%08h after power-down", status));
    if (pwr_req !== 1'b0 || pwr_ack !== 1'b0) fail("OFF with pwr_req or pwr_ack high");
    read_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after power-down");
    clear_power_cause();
    note("power OFF");
  endtask

  task automatic check_counters_zero(input string what);
    read_expect(REG_COMPONENTS, 0, what);
    read_expect(REG_MATCHES, 0, what);
    read_expect(REG_REFINEMENTS, 0, what);
    read_expect(REG_NEW_SYMBOLS, 0, what);
    read_expect(REG_GENERIC_REGIONS, 0, what);
    read_expect(REG_PERF_CYCLES, 0, what);
  endtask

  task automatic check_core_registers_zero(input string what);
    check_counters_zero(what);
    read_expect(REG_FLAGS, 0, what);
    read_expect(REG_DICTIONARY, 0, what);
  endtask

  // Resets
  task automatic core_reset(input int cycles = 6);
    note("rst_n pulse");
    stream_check = 1'b0;
    @(clk_point);
    rst_n = 1'b0;
    repeat (3) @(clk_point);
    core_reset_window = 1'b1;
    repeat (cycles - 3) @(clk_point);
    core_reset_window = 1'b0;
    rst_n = 1'b1;
    @(clk_point);
    stream_check = 1'b1;
  endtask

  task automatic register_reset(input int cycles = 5);
    note("axil_rst_n pulse");
    stream_check = 1'b0;
    @(axil_point);
    axil_rst_n = 1'b0;
    repeat (3) @(axil_point);
    axil_reset_window = 1'b1;
    repeat (cycles - 3) @(axil_point);
    axil_reset_window = 1'b0;
    axil_rst_n = 1'b1;
    current_width = WIDTH_RESET;
    current_height = HEIGHT_RESET;
  endtask

  // Test-mode rule: test_mode changes only while both resets are low, each for 4 cycles of its clock before and after
  // Edges are counted at the clocks, because the bench changes resets and test_mode between edges.
  int rst_low_edges = 0;
  int axil_rst_low_edges = 0;
  int mode_edges = 1000;
  int mode_axil_edges = 1000;

  always @(posedge clk) begin
    rst_low_edges = (rst_n === 1'b0) ? rst_low_edges + 1 : 0;
    if (mode_edges < 1000) mode_edges++;
  end

  always @(posedge axil_clk) begin
    axil_rst_low_edges = (axil_rst_n === 1'b0) ? axil_rst_low_edges + 1 : 0;
    if (mode_axil_edges < 1000) mode_axil_edges++;
  end

  // Skip the start value at time 0
  always @(test_mode) begin
    if ($time > 0) begin
      rule_change: assert (rst_n === 1'b0 && axil_rst_n === 1'b0 && rst_low_edges >= 4 && axil_rst_low_edges >= 4)
        else fail($sformatf("test-mode rule: test_mode changed with rst_n %b (%0d edges low), axil_rst_n %b (%0d)",
                            rst_n, rst_low_edges, axil_rst_n, axil_rst_low_edges));
      mode_edges = 0;
      mode_axil_edges = 0;
    end
  end

  always @(posedge rst_n)
    rule_rst_release: assert (mode_edges >= 4)
      else fail($sformatf("test-mode rule: rst_n released %0d clk edges after test_mode changed", mode_edges));

  always @(posedge axil_rst_n)
    rule_axil_rst_release: assert (mode_axil_edges >= 4)
      else fail($sformatf("test-mode rule: axil_rst_n released %0d axil_clk edges after test_mode changed",
                          mode_axil_edges));

  // Control outputs known, and the raster input closed in test mode until the sequencer reaches ON
  bit known_check = 1'b0;
  bit raster_closed_check = 1'b0;
  bit raster_open_watch = 1'b0;
  longint unsigned raster_open_cycle = 0;
  longint unsigned power_irq_cycle = 0;

  initial forever begin
    @(clk_point);
    settle();
    if (known_check && $isunknown({pwr_req, irq, s_axis_tready, m_axis_tvalid, s_axil_awready, s_axil_wready,
                                   s_axil_bvalid, s_axil_arready, s_axil_rvalid}))
      fail("control output unknown");
    if (raster_closed_check && s_axis_tready !== 1'b0) fail("s_axis_tready high in test mode before power-up");
    if (raster_open_watch) begin
      if (raster_open_cycle == 0 && s_axis_tready === 1'b1) raster_open_cycle = clk_count;
      if (power_irq_cycle == 0 && irq === 1'b1) power_irq_cycle = clk_count;
    end
  end

  // Change test_mode by the rule: both resets held for 4 axil_clk cycles before the change and hold cycles after it
  // +break_test_mode_rule=high changes it before the resets fall, =short releases them a cycle after it,
  // and =unknown drives it unknown instead of the value.
  task automatic change_test_mode(input bit value, input int hold = 4);
    string broken;

    broken = "";
    void'($value$plusargs("break_test_mode_rule=%s", broken));
    note($sformatf("test_mode %0d inside both resets", value));
    stream_check = 1'b0;
    @(axil_point);
    if (broken == "high") begin
      test_mode = value;
      @(axil_point);
    end
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (3) @(axil_point);
    core_reset_window = 1'b1;
    axil_reset_window = 1'b1;
    @(axil_point);
    test_mode = (broken == "unknown") ? 1'bx : value;
    repeat ((broken == "short") ? 1 : hold) @(axil_point);
    core_reset_window = 1'b0;
    axil_reset_window = 1'b0;
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    current_width = WIDTH_RESET;
    current_height = HEIGHT_RESET;
    @(clk_point);
    stream_check = 1'b1;
  endtask

  // Wait until the core reports init done and idle through the open clamps of test mode
  task automatic wait_core_initialized();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      if (++polls > 20000) fail($sformatf("core not initialized in test mode, STATUS 0x%08h", status));
    end while (!status[4] || !status[2]);
  endtask

  // Offer the first beat of a single-dot page to a ready core and check that the raster input stays closed
  task automatic expect_raster_closed(input int cycles);
    longint unsigned beats_before;

    wait_core_initialized();
    beats_before = beats_seen;
    raster_closed_check = 1'b1;
    @(clk_point);
    s_axis_tdata  = 32'h1;
    s_axis_tlast  = 1'b1;
    s_axis_tuser  = 1'b1;
    s_axis_tvalid = 1'b1;
    repeat (cycles) @(clk_point);
    s_axis_tvalid = 1'b0;
    raster_closed_check = 1'b0;
    if (beats_seen != beats_before) fail("beat taken in test mode before power-up");
    note($sformatf("raster input closed for %0d cycles in test mode", cycles));
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      read_status(status);
      if (++polls > 20000) fail($sformatf("core not back after rst_n, STATUS 0x%08h", status));
    end while (status != STATUS_ON_IDLE);
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (8) @(axil_point);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (2) @(axil_point);
    power_check = 1'b1;
    wait_power_state(2'd0);
    clamp_check = 1'b1;
    stream_check = 1'b1;
    axil_write(REG_IRQ_STATUS, 32'h1);
    note("reset done");
  endtask

  // Case runs
  task automatic configure_case(input int first = 0);
    set_size(int'(setup_words[first]), int'(setup_words[first + 1]));
    axil_write(REG_TOLERANCE, setup_words[first + 2]);
    axil_write(REG_THRESHOLD, setup_words[first + 3]);
    read_expect(REG_WIDTH, setup_words[first], "WIDTH");
    read_expect(REG_HEIGHT, setup_words[first + 1], "HEIGHT");
    read_expect(REG_TOLERANCE, setup_words[first + 2], "TOLERANCE");
    read_expect(REG_THRESHOLD, setup_words[first + 3], "THRESHOLD");
  endtask

  task automatic check_counters();
    read_expect(REG_COMPONENTS, setup_words[6], "COMPONENTS");
    read_expect(REG_MATCHES, setup_words[7], "MATCHES");
    read_expect(REG_REFINEMENTS, setup_words[8], "REFINEMENTS");
    read_expect(REG_NEW_SYMBOLS, setup_words[9], "NEW_SYMBOLS");
    read_expect(REG_GENERIC_REGIONS, setup_words[10], "GENERIC_REGIONS");
    read_expect(REG_FLAGS, setup_words[11], "FLAGS");
    read_expect(REG_DICTIONARY, setup_words[12], "DICTIONARY");
  endtask

  // Tell whether beat index lies inside a page of the loaded case
  function automatic bit inside_page(input int index);
    int lines;
    lines = 0;
    for (int i = index - 1; i >= 0; i--) begin
      if (raster[i][32]) lines++;
      if (raster[i][33]) return lines < int'(setup_words[1]);
    end
    return 1'b0;
  endfunction

  task automatic check_perf_cycles(input longint unsigned elapsed);
    logic [31:0] perf;
    longint unsigned decisions;
    decisions = longint'(setup_words[7]) + longint'(setup_words[8]) + longint'(setup_words[9]);
    axil_read(REG_PERF_CYCLES, perf);
    if (decisions > 0 && (perf < decisions || perf > elapsed))
      fail($sformatf("PERF_CYCLES %0d for %0d decisions in %0d cycles", perf, decisions, elapsed));
  endtask

  // Measured part of a case, from its CLEAR until the core is idle again
  bit case_measuring = 1'b0;

  task automatic run_loaded_case(input bit check = 1'b1);
    longint unsigned clear_cycle;
    int middle;
    configure_case(warmup_registers() ? 18 : 0);
    expect_records(case_words);
    beats_accepted = 0;
    if (warm_beats > 0) begin
      note($sformatf("%s: warm-up", case_name));
      drive_beats(0, warm_beats);
      wait_words(warm_words);
      wait_idle();
    end

    // registers of the measured part
    if (warmup_registers()) begin
      note($sformatf("%s: registers of the measured part", case_name));
      configure_case();
    end
    axil_write(REG_CONTROL, 32'h3);
    clear_cycle = clk_count;
    case_measuring = 1'b1;
    read_expect(REG_CONTROL, 32'h1, "CONTROL after CLEAR");
    if (warm_beats > 0) check_counters_zero("counters after CLEAR");

    note($sformatf("%s: raster", case_name));
    middle = warm_beats + (case_beats - warm_beats) / 2;
    fork
      drive_beats(warm_beats, case_beats - warm_beats);
      wait_words(case_words, 1'b1);
      if (inside_page(middle)) begin
        logic [31:0] status;
        wait (beats_accepted >= middle);
        read_status(status);
        if (status[1:0] != 2'd2 || !status[3] || status[2] || !status[4])
          fail($sformatf("STATUS 0x%08h inside a page", status));
        note($sformatf("%s: STATUS 0x%08h inside a page", case_name, status));
      end
    join
    wait_idle();
    case_measuring = 1'b0;
    if (check) begin
      check_counters();
      check_perf_cycles(clk_count - clear_cycle);
    end
    note($sformatf("%s: %0d record words match", case_name, case_words));
  endtask

  task automatic run_case(input string name, input bit check = 1'b1);
    load_case(name);
    run_loaded_case(check);
  endtask

  function automatic logic [31:0] rounded_quotient(input longint unsigned value, input longint unsigned divisor);
    return 32'((value + divisor / 2) / divisor);
  endfunction

  // Hand-made records for single-line pages
  function automatic logic [63:0] instance_data(input int left, input int top, input int width, input int height,
                                                input int symbol, input int weighted);
    logic [63:0] data;
    data = '0;
    data[11:0] = 12'(left);
    data[24:12] = 13'(top);
    data[29:25] = 5'(width - 1);
    data[34:30] = 5'(height - 1);
    data[43:35] = 9'(symbol);
    data[57:44] = 14'(weighted);
    return data;
  endfunction

  function automatic logic [66:0] instance_word(input int left, input int top, input int width, input int height,
                                                input int symbol, input int weighted);
    return {2'd0, 1'b1, instance_data(left, top, width, height, symbol, weighted)};
  endfunction

  task automatic push_word(input logic [66:0] word);
    records[expect_count] = word;
    expect_count++;
  endtask

  task automatic push_bitmap_record(input logic [1:0] kind, input logic [63:0] header, input logic [31:0] row0);
    push_word({kind, 1'b0, header});
    push_word({kind, 1'b0, 32'h0, row0});
    for (int k = 1; k < 16; k++) push_word({kind, k == 15, 64'h0});
  endtask

  function automatic logic [63:0] new_symbol_header(input int left, input int width, input int symbol,
                                                    input int pixels);
    logic [63:0] data;
    data = '0;
    data[11:0] = 12'(left);
    data[29:25] = 5'(width - 1);
    data[43:35] = 9'(symbol);
    data[53:44] = 10'(pixels - 1);
    return data;
  endfunction

  function automatic logic [66:0] generic_word(input int left, input int top, input int right, input int bottom,
                                               input bit cause, input int pixels);
    logic [63:0] data;
    data = '0;
    data[11:0] = 12'(left);
    data[24:12] = 13'(top);
    data[36:25] = 12'(right);
    data[49:37] = 13'(bottom);
    data[50] = cause;
    data[61:51] = 11'(pixels > 2047 ? 2047 : pixels);
    return {2'd3, 1'b1, data};
  endfunction

  int dot_symbol = -1;
  int next_symbol = 0;

  // Queue the expected record of a one-pixel component at column x of line 0
  task automatic expect_dot(input int x);
    if (dot_symbol < 0) begin
      push_bitmap_record(2'd2, new_symbol_header(x, 1, next_symbol, 1), 32'h1);
      dot_symbol = next_symbol;
      next_symbol++;
    end else begin
      push_word(instance_word(x, 0, 1, 1, dot_symbol, 0));
    end
  endtask

  task automatic forget_dictionary();
    dot_symbol = -1;
    next_symbol = 0;
  endtask

  // Send a page of WIDTH 1 and HEIGHT 2 with one dot at column x
  task automatic dot_page(input int x, input bit wait_done = 1'b1);
    if (current_width != 1 || current_height != 2) set_size(1, 2);
    if (monitor_mode != MONITOR_COMPARE) fail("single-dot page without record comparison");
    expect_dot(x);
    local_beats[0] = {1'b1, 1'b1, 32'h1 << x};
    local_beats[1] = {1'b0, 1'b1, 32'h0};
    drive_local(2);
    if (wait_done) begin
      wait_words(expect_count);
      wait_idle();
    end
  endtask

  // Cycles per decision of the measured part, from the counters
  task automatic component_cycles(output logic [31:0] perf);
    logic [31:0] match_count;
    logic [31:0] refinements;
    logic [31:0] new_symbols;
    longint unsigned decisions;

    axil_read(REG_PERF_CYCLES, perf);
    axil_read(REG_MATCHES, match_count);
    axil_read(REG_REFINEMENTS, refinements);
    axil_read(REG_NEW_SYMBOLS, new_symbols);
    decisions = longint'(match_count) + longint'(refinements) + longint'(new_symbols);
    if (decisions == 0 || perf == 0) fail("no decisions counted for the figure");
    note($sformatf("PERF_CYCLES %0d over %0d decisions", perf, decisions));
    $display("FIGURE component_cycles %0d", rounded_quotient(perf, decisions));
  endtask

  // Rows of compact characters, with the model's candidates and busiest bank beside the figure
  task automatic glyph_rows(input string name);
    logic [31:0] perf;
    longint unsigned decisions;

    run_case(name);
    component_cycles(perf);
    decisions = longint'(setup_words[7]) + longint'(setup_words[8]) + longint'(setup_words[9]);
    if (longint'(perf) > 200 * decisions)
      fail($sformatf("case %s: %0d cycles for %0d components, over 200 a component", name, perf, decisions));
    if (setup_words[17] === 32'hDEAD_BEEF || decisions == 0)
      fail($sformatf("case %s: no busiest-bank count in setup.hex", name));
    note($sformatf("%s: %0.1f candidates a component, %0.2f in the busiest bank, from the model",
                   name, real'(setup_words[13]) / real'(decisions), real'(setup_words[17]) / real'(decisions)));
  endtask

  // Tests
  task automatic test_workload();
    logic [31:0] perf;

    power_up();
    run_case("workload");
    component_cycles(perf);

    // Print the sustained rate under its own name, or sign-off would take comparisons_per_cycle_x100 from this run
    if (setup_words[13] == 0) fail("no comparisons counted for the figure");
    note($sformatf("PERF_CYCLES %0d for %0d comparisons", perf, setup_words[13]));
    $display("FIGURE workload_comparisons_per_cycle_x100 %0d", rounded_quotient(100 * longint'(setup_words[13]), perf));
    power_down();
  endtask

  task automatic test_saturation();
    logic [31:0] perf;

    power_up();
    run_case("saturation");
    axil_read(REG_PERF_CYCLES, perf);
    if (perf == 0 || setup_words[13] == 0) fail("no comparisons counted for the figure");
    note($sformatf("PERF_CYCLES %0d for %0d comparisons", perf, setup_words[13]));
    $display("FIGURE comparisons_per_cycle_x100 %0d", rounded_quotient(100 * longint'(setup_words[13]), perf));

    // Empty the dictionary with rst_n and run the screen case, whose combs must never match the old bitmaps left in the banks
    core_reset();
    wait_core_ready();
    run_case("screen");

    // Dense strip on a dictionary of 512 compact characters. Sign-off takes the last figure of a name in each run, so
    // the dense figure stands in this run and the workload run keeps its own.
    note("dense strip");
    core_reset();
    wait_core_ready();
    glyph_rows("dense");
  endtask

  task automatic test_capacity();
    longint unsigned last_rise;

    power_up();
    last_rise = irq_rise_cycle;
    run_case("capacity");
    spill_error(last_rise);
    core_reset();
    wait_core_ready();
    check_core_registers_zero("core registers after rst_n");
    note("capacity again with slow raster and record back-pressure");
    axil_write(REG_IRQ_ENABLE, 32'h4);
    last_rise = irq_rise_cycle;
    gap_percent = 60;
    gap_max = 12;
    ready_percent = 35;
    axil_random = 1'b1;
    run_loaded_case();
    gap_percent = 0;
    ready_percent = 100;
    axil_random = 1'b0;
    if (irq_rise_cycle == last_rise || irq !== 1'b1) fail("no irq from the spill with IRQ_ENABLE bit 2 set");
    read_expect(REG_IRQ_STATUS, 32'h6, "IRQ_STATUS after the spill with ERROR enabled");
    axil_write(REG_IRQ_ENABLE, 32'h0);

    // Label merges on an empty dictionary
    core_reset();
    wait_core_ready();
    run_case("merges");

    // Rows of about 56 glyphs with no limit, whose figure stands here because the saturation run keeps the dense one
    note("rows56 strip");
    core_reset();
    wait_core_ready();
    glyph_rows("rows56");
  endtask

  // SPILL alone holds IRQ_STATUS.ERROR, which reaches irq only through IRQ_ENABLE bit 2
  task automatic spill_error(input longint unsigned last_rise);
    note("ERROR from a spill");
    if (irq_rise_cycle != last_rise || irq !== 1'b0) fail("irq rose from the spill with IRQ_ENABLE 0");
    read_expect(REG_IRQ_STATUS, 32'h6, "IRQ_STATUS after a page with a spill");
    axil_write(REG_FLAGS, 32'h1 << FLAG_PAGE);
    read_expect(REG_FLAGS, 32'h1 << FLAG_SPILL, "FLAGS with PAGE cleared after a spill");
    axil_write(REG_IRQ_ENABLE, 32'h3);
    repeat (2) @(posedge axil_clk);
    read_expect(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS with SPILL alone");
    if (irq !== 1'b0) fail("irq high from SPILL with IRQ_ENABLE bit 2 clear");
    axil_write(REG_IRQ_ENABLE, 32'h4);
    repeat (2) @(posedge axil_clk);
    if (irq !== 1'b1) fail("irq low from SPILL with IRQ_ENABLE bit 2 set");
    read_expect(REG_IRQ_STATUS, 32'h4, "IRQ_STATUS with SPILL alone and ERROR enabled");

    // ERROR follows the flag, so clearing SPILL drops irq
    axil_write(REG_FLAGS, 32'h1 << FLAG_SPILL);
    repeat (2) @(posedge axil_clk);
    if (irq !== 1'b0) fail("irq high after SPILL cleared");
    read_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after SPILL cleared");
    read_expect(REG_FLAGS, 32'h0, "FLAGS after SPILL cleared");
    axil_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_rotation();
    power_up();
    run_case("rotation");

    // Refinements on an empty dictionary
    core_reset();
    wait_core_ready();
    run_case("refinements");

    // Rows of about 48 glyphs
    note("rows48 strip");
    core_reset();
    wait_core_ready();
    glyph_rows("rows48");

    // Page of eight rows whose glyphs have strokes rising from a bar, after a warm-up at THRESHOLD 0
    note("rising8, eight rows");
    core_reset();
    wait_core_ready();
    glyph_rows("rising8");
  endtask


  // The bypass case fills the dictionary, so FLAGS.FULL is set at its end
  task automatic test_bypass();
    longint full_seen;
    longint unsigned words_at;

    power_up();
    load_case("bypass");
    fork
      run_loaded_case();

      // Hold the records back with the last three words of symbol 510 queued, so that symbol 511 waits for packer
      // room after its decision; FULL must stay 0 until DICTIONARY.full rises with the record
      begin
        watched_symbol = LAST_SYMBOL - 1;
        watched_cycle = 0;
        wait (watched_cycle != 0);
        words_at = words_seen;
        wait (words_seen >= words_at + 12);
        note("records held back after the bitmap of symbol 510");
        ready_hold = 1'b1;
        fork
          begin
            repeat (1000) @(posedge clk);
            ready_hold = 1'b0;
          end
          poll_full(0, full_seen);
        join
      end
    join

    note("FLAGS.FULL against writes that must leave it set");
    read_expect(REG_FLAGS, 32'h21, "FLAGS after the dictionary filled");
    axil_write(REG_FLAGS, 32'h0);
    read_expect(REG_FLAGS, 32'h21, "FLAGS after a write of 0");
    axil_write(REG_FLAGS, 32'h1 << FLAG_FULL, 4'b1110);
    read_expect(REG_FLAGS, 32'h21, "FLAGS after a write of FULL with byte 0 masked");
    axil_write(REG_IRQ_STATUS, 32'h1 << FLAG_FULL);
    axil_write(12'h02C, 32'hFFFF_FFFF);
    read_expect(REG_FLAGS, 32'h21, "FLAGS after writes of bit 5 to IRQ_STATUS and to an unmapped address");
    axil_write(REG_FLAGS, ~(32'h1 << FLAG_FULL));
    read_expect(REG_FLAGS, 32'h20, "FLAGS after a write of 1 to every bit but FULL");

    // FULL is no interrupt cause
    axil_write(REG_IRQ_ENABLE, 32'h7);
    repeat (2) @(posedge axil_clk);
    read_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS with FULL alone");
    if (irq !== 1'b0) fail("irq high with FULL alone");
    axil_write(REG_IRQ_ENABLE, 32'h0);

    note("power cycle with FLAGS.FULL set");
    power_down();
    check_core_registers_zero("core registers while off after the dictionary filled");
    power_up();
    check_core_registers_zero("core registers after a power cycle");

    // Page of eight rows as rows56, whose seven changes of row weigh more than the strip's one
    note("page8, eight rows");
    glyph_rows("page8");
  endtask

  task automatic hold_first_beat();
    @(clk_point);
    s_axis_tdata  = raster[0][31:0];
    s_axis_tlast  = raster[0][32];
    s_axis_tuser  = raster[0][33];
    s_axis_tvalid = 1'b1;
  endtask

  task automatic test_power();
    logic [31:0] status;
    int stop_at;

    load_case("pages");
    if (last_page_start < 0) fail("pages case has no page start");

    // Hold the first beat before power-up and check the clamps while off
    note("raster valid before power-up");
    check_core_registers_zero("core registers while off");
    hold_first_beat();
    repeat (40) @(posedge clk);
    if (beats_seen != 0) fail("beat taken while off");

    ack_delay_min = 2;
    ack_delay_max = 30;
    configure_case();
    expect_records(case_words);
    stop_at = last_page_start + (case_beats - last_page_start) / 2;
    fork
      begin
        drive_beats(0, case_beats, 1'b1);
        hold_first_beat();
      end
      power_up(1'b1, 1'b0);
      begin
        wait (beats_accepted >= stop_at);
        note("power-down request in mid-page");
        axil_write(REG_CONTROL, 32'h0);
        read_status(status);
        if (status[1:0] != 2'd3 || !status[3])
          fail($sformatf("STATUS 0x%08h after power-down request in a page", status));
      end
    join

    // The page finishes before the core stops
    note("waiting for OFF with the next page held");
    wait_power_state(2'd0);
    if (beats_seen != case_beats) fail($sformatf("%0d beats taken, %0d sent", beats_seen, case_beats));
    if (expect_index != case_words)
      fail($sformatf("OFF after %0d of %0d record words", expect_index, case_words));
    clear_power_cause();
    check_core_registers_zero("core registers while off");
    read_expect(REG_STATUS, 32'h0, "STATUS while off");
    repeat (50) @(posedge clk);
    if (beats_seen != case_beats) fail("beat taken while off");

    // Second pass from the start after the power cycle
    note("second pass after the power cycle");
    configure_case();
    expect_records(case_words);
    beats_accepted = 0;
    fork
      drive_beats(0, case_beats);
      power_up(1'b0, 1'b0);
    join
    wait_words(case_words, 1'b1);
    wait_idle();
    if (beats_seen != 2 * case_beats) fail($sformatf("%0d beats taken in two passes", beats_seen));
    if (warm_beats == 0) check_counters();
    power_down();
    check_core_registers_zero("core registers after power-down");
    ack_delay_min = 3;
    ack_delay_max = 3;
  endtask

  // Apply axil_rst_n for four cycles and ask for power at once
  task automatic reset_and_power_up(input string where);
    note($sformatf("axil_rst_n %s", where));
    register_reset(4);
    axil_write(REG_CONTROL, 32'h1);
    read_expect(REG_WIDTH, WIDTH_RESET, "WIDTH after axil_rst_n");
    wait_power_state(2'd2);
    wait_core_ready();
    clear_power_cause();
    stream_check = 1'b1;
  endtask

  task automatic test_axil_reset();
    int offsets [0:12];
    logic [31:0] status;

    ack_delay_min = 12;
    ack_delay_max = 12;
    offsets = '{0, 1, 5, 11, 12, 13, 14, 15, 16, 18, 22, 60, 200};
    expect_records(0);

    reset_and_power_up("while OFF");

    // Each power-up step
    for (int i = 0; i < 13; i++) begin
      if (i == 7) begin
        ack_delay_min = 4;
        ack_delay_max = 40;
      end
      power_down();
      axil_write(REG_CONTROL, 32'h1);
      wait (pwr_req === 1'b1);
      repeat (offsets[i]) @(posedge axil_clk);
      reset_and_power_up($sformatf("%0d cycles into power-up", offsets[i]));
    end

    reset_and_power_up("while ON");

    // Power-down step 1 with a page open
    set_size(1, 4);
    local_beats[0] = {1'b1, 1'b1, 32'h0000_0100};
    local_beats[1] = {1'b0, 1'b1, 32'h0000_0100};
    drive_local(2);
    axil_write(REG_CONTROL, 32'h0);
    read_status(status);
    if (status[1:0] != 2'd3 || !status[3]) fail($sformatf("STATUS 0x%08h with a page open", status));
    reset_and_power_up("with a page open in power-down");

    // Power-down step 3 with a record held back
    ready_hold = 1'b1;
    forget_dictionary();
    dot_page(3, 1'b0);
    wait (m_axis_tvalid === 1'b1);
    axil_write(REG_CONTROL, 32'h0);
    repeat (20) @(posedge axil_clk);
    read_status(status);
    if (status[1:0] != 2'd3) fail($sformatf("STATUS 0x%08h with a record held back", status));
    reset_and_power_up("with a record held back in power-down");
    expect_records(0);
    ready_hold = 1'b0;

    // Later power-down steps
    ack_delay_min = 12;
    ack_delay_max = 12;
    for (int offset = 0; offset < 10; offset++) begin
      axil_write(REG_CONTROL, 32'h0);
      repeat (offset) @(posedge axil_clk);
      reset_and_power_up($sformatf("%0d cycles into power-down", offset));
    end
    axil_write(REG_CONTROL, 32'h0);
    wait (pwr_req === 1'b0);
    repeat (3) @(posedge axil_clk);
    if (pwr_ack !== 1'b1) fail("pwr_ack fell before the reset in power-down step 5");
    reset_and_power_up("with pwr_ack still high");

    // The core works after all of this
    note("single-dot pages after the resets");
    forget_dictionary();
    dot_page(5);
    dot_page(9);
    ack_delay_min = 3;
    ack_delay_max = 3;
    power_cause_after_reset();
  endtask

  // IRQ_STATUS.POWER set at OFF and at ON, then axil_rst_n, which clears it and reaches OFF without setting it
  task automatic power_cause_after_reset();
    note("axil_rst_n clears IRQ_STATUS.POWER set at OFF");
    axil_write(REG_CONTROL, 32'h0);
    wait_power_state(2'd0);
    read_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS at OFF");
    register_reset(5);
    wait_power_state(2'd0);
    read_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after axil_rst_n at OFF");

    note("axil_rst_n clears IRQ_STATUS.POWER set at ON");
    axil_write(REG_CONTROL, 32'h1);
    wait_power_state(2'd2);
    wait_core_ready();
    read_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS at ON");
    register_reset(5);
    wait_power_state(2'd0);
    repeat (20) @(posedge axil_clk);
    read_expect(REG_IRQ_STATUS, 32'h0, "IRQ_STATUS after axil_rst_n at ON");
    stream_check = 1'b1;

    // Come back ON for the end of the run
    power_up();
    forget_dictionary();
    dot_page(6);
  endtask

  // Poll STATUS in test mode until a power state, for at most 2,400 clk cycles
  task automatic wait_test_mode_state(input logic [1:0] state, input string what);
    logic [31:0] status;
    longint unsigned start;

    start = clk_count;
    do begin
      read_status(status);
      if (clk_count - start > 2400)
        fail($sformatf("%s: STATUS 0x%08h in test mode, power state %0d for %0d clk cycles, expected %0d", what,
                       status, status[1:0], clk_count - start, state));
    end while (status[1:0] != state);
    note($sformatf("%s: power state %0d in test mode after %0d clk cycles", what, state, clk_count - start));
  endtask

  // pwr_ack must stay high while the supply is on in test mode
  bit ack_fall_watch = 1'b0;
  bit ack_fell = 1'b0;

  always @(negedge pwr_ack) if (ack_fall_watch) ack_fell = 1'b1;

  // From ON into test mode with pwr_ack high all along: CONTROL.POWER powers up, a beat is taken, and a power-down
  // reaches OFF with the power interrupt cause
  task automatic test_mode_power_cycle();
    note("test mode with the supply on all along");
    power_up();

    // Hold the supply on through the resets, which lower pwr_req until test_mode rises
    ack_delay = 100000;
    ack_fell = 1'b0;
    ack_fall_watch = 1'b1;
    change_test_mode(1'b1, 6);
    repeat (4) @(axil_point);
    axil_write(REG_CONTROL, 32'h1);
    wait_test_mode_state(2'd2, "CONTROL.POWER written in test mode");
    read_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS at ON in test mode");
    clear_power_cause();
    expect_records(0);
    forget_dictionary();
    dot_page(8);
    note("power-down in test mode");
    axil_write(REG_CONTROL, 32'h0);
    wait_test_mode_state(2'd0, "CONTROL.POWER cleared in test mode");
    read_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS.POWER at OFF in test mode", 32'h1);
    clear_power_cause();
    ack_fall_watch = 1'b0;
    if (ack_fell || pwr_ack !== 1'b1) fail("pwr_ack fell in test mode");
    ack_delay = 3;
    change_test_mode(1'b0);
    wait_power_state(2'd0);
    check_reset_values("after test_mode fell");
    forget_dictionary();
  endtask

  task automatic test_test_mode();
    logic [66:0] held;
    longint unsigned beats_before;

    known_check = 1'b1;
    power_up();
    expect_records(0);
    forget_dictionary();
    dot_page(0);

    // From ON the supply stays on, and the sequencer leaves its reset step for OFF without pwr_ack falling
    change_test_mode(1'b1);
    if (pwr_req !== 1'b1) fail("pwr_req low in test mode");
    wait_test_mode_state(2'd0, "after test_mode rose from ON");
    check_reset_values("after test_mode rose from ON", 32'h0, 32'hB);
    expect_raster_closed(200);
    change_test_mode(1'b0);
    wait_power_state(2'd0);
    check_reset_values("after test_mode fell");
    forget_dictionary();
    test_mode_power_cycle();

    // From OFF with a slow supply the sequencer reaches OFF too, and the raster input opens only at ON
    ack_delay_min = 40;
    ack_delay_max = 40;
    ack_delay = 40;
    change_test_mode(1'b1);
    raster_closed_check = 1'b1;
    check_reset_values("after test_mode rose from OFF", 32'h0, 32'hB);
    set_size(1, 2);
    expect_dot(8);
    local_beats[0] = {1'b1, 1'b1, 32'h1 << 8};
    local_beats[1] = {1'b0, 1'b1, 32'h0};
    beats_before = beats_seen;
    fork
      drive_local(2);
      begin
        wait (pwr_ack === 1'b1);
        wait_core_initialized();
        repeat (100) @(posedge clk);
        if (beats_seen != beats_before) fail("beat taken in test mode before power-up");
        note("power-up in test mode with a beat waiting");
        axil_write(REG_IRQ_ENABLE, 32'h1);
        raster_open_cycle = 0;
        power_irq_cycle = 0;
        raster_closed_check = 1'b0;
        raster_open_watch = 1'b1;
        axil_write(REG_CONTROL, 32'h1);
        wait_power_state(2'd2);
        wait (irq === 1'b1);
        @(clk_point);
        settle();
        raster_open_watch = 1'b0;

        // ON sets the interrupt cause, which reaches irq two axil_clk cycles later
        if (raster_open_cycle == 0 || power_irq_cycle == 0 || raster_open_cycle + 4 < power_irq_cycle)
          fail($sformatf("s_axis_tready rose in clk cycle %0d, irq after ON in %0d", raster_open_cycle,
                         power_irq_cycle));
        note($sformatf("s_axis_tready rose in clk cycle %0d, irq in %0d", raster_open_cycle, power_irq_cycle));
        clear_power_cause();
        axil_write(REG_IRQ_ENABLE, 32'h0);
      end
    join
    wait_words(expect_count);
    wait_idle();
    ack_delay_min = 3;
    ack_delay_max = 3;
    ack_delay = 3;

    // rst_n acts at once, not at a clock edge
    note("rst_n between clock edges in test mode");
    ready_hold = 1'b1;
    dot_page(7, 1'b0);
    wait (m_axis_tvalid === 1'b1);
    @(negedge clk);
    stream_check = 1'b0;
    #(period_ns / 8.0);
    rst_n = 1'b0;
    #(period_ns / 8.0);
    if (m_axis_tvalid !== 1'b0) fail("rst_n did not act at once in test mode");
    @(posedge clk);
    if (m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high in reset");
    repeat (4) @(clk_point);
    rst_n = 1'b1;
    ready_hold = 1'b0;
    expect_records(0);
    forget_dictionary();
    @(posedge clk);
    stream_check = 1'b1;
    wait_core_ready();

    // A record held at m_axis survives axil_rst_n because the clamps stay open
    ready_hold = 1'b1;
    dot_page(4, 1'b0);
    wait (m_axis_tvalid === 1'b1);
    repeat (4) @(posedge clk);
    held = m_word;
    note("axil_rst_n with a record held in test mode");
    @(axil_point);
    axil_rst_n = 1'b0;
    repeat (4) @(axil_point);
    axil_rst_n = 1'b1;
    repeat (2) @(axil_point);
    if (m_axis_tvalid !== 1'b1 || m_word !== held) fail("record lost at axil_rst_n in test mode");
    if (pwr_req !== 1'b1) fail("pwr_req low after axil_rst_n in test mode");
    read_expect(REG_WIDTH, WIDTH_RESET, "WIDTH after axil_rst_n in test mode");
    current_width = WIDTH_RESET;
    current_height = HEIGHT_RESET;
    ready_hold = 1'b0;
    wait_words(expect_count);

    // The register reset closes the raster input again, and pwr_ack stays high in test mode
    expect_raster_closed(200);

    // Back to normal mode, the sequencer finishes its power-down
    change_test_mode(1'b0);
    wait_power_state(2'd0);
    check_reset_values("after test_mode fell");
    power_up();
    forget_dictionary();
    dot_page(2);
    dot_page(6);
    known_check = 1'b0;
  endtask

  task automatic test_limits();
    logic [31:0] flags;
    logic [31:0] value;

    power_up();
    run_case("limits");
    axil_read(REG_FLAGS, flags);
    if (!flags[FLAG_PAGE] || !flags[FLAG_DROP] || !flags[FLAG_FRAME] || !flags[FLAG_OVERFLOW])
      note($sformatf("limits case leaves FLAGS 0x%02h", flags));

    // IRQ_STATUS follows FLAGS and irq follows IRQ_ENABLE
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      axil_read(REG_IRQ_STATUS, value);
      if (value !== {29'd0, |flags[4:1], flags[0], 1'b0})
        fail($sformatf("IRQ_STATUS 0x%08h with FLAGS 0x%02h", value, flags));
      for (int enable = 1; enable < 8; enable = enable << 1) begin
        axil_write(REG_IRQ_ENABLE, enable);
        repeat (2) @(posedge axil_clk);
        if (irq !== |(value & enable)) fail($sformatf("irq %b with IRQ_STATUS 0x%0h IRQ_ENABLE 0x%0h",
                                                      irq, value, enable));
      end
      axil_write(REG_IRQ_ENABLE, 32'h6);
      if (flags[bit_index]) begin
        note($sformatf("clear FLAGS bit %0d", bit_index));
        axil_write(REG_FLAGS, 32'h1 << bit_index);
        flags[bit_index] = 1'b0;
        read_expect(REG_FLAGS, flags, "FLAGS after W1C");
      end
      axil_write(REG_IRQ_ENABLE, 32'h0);
    end
    read_expect(REG_FLAGS, 0, "FLAGS after clearing every bit");
    read_expect(REG_IRQ_STATUS, 0, "IRQ_STATUS after clearing FLAGS");
    if (irq !== 1'b0) fail("irq high after clearing FLAGS");

    // Set DROP again and check irq through ERROR
    axil_write(REG_IRQ_ENABLE, 32'h4);
    local_beats[0] = {1'b0, 1'b1, 32'h0};
    drive_local(1);
    repeat (20) @(posedge axil_clk);
    read_expect(REG_FLAGS, 32'h1 << FLAG_DROP, "FLAGS after a beat outside a page");
    if (irq !== 1'b1) fail("irq low after DROP with ERROR enabled");
    axil_write(REG_FLAGS, 32'h1 << FLAG_DROP);
    repeat (2) @(posedge axil_clk);
    if (irq !== 1'b0) fail("irq high after DROP cleared");
    axil_write(REG_IRQ_ENABLE, 32'h0);
    comb_rate();
  endtask

  // Time pages of one comb, a full first line over lines of one-pixel teeth
  // Each tooth after the first of a line joins the component of the run before and no other, which costs the
  // labeler one cycle. Two combs with 16 and 8 teeth a beat give the cost of a tooth without the line's own cycles.
  localparam int COMB_BEATS = 4;
  localparam int COMB_LINES = 16;

  task automatic comb_page(input logic [31:0] teeth, output int runs, output longint unsigned cycles);
    longint unsigned started;

    set_size(COMB_BEATS, COMB_LINES);
    for (int line = 0; line < COMB_LINES; line++)
      for (int beat = 0; beat < COMB_BEATS; beat++)
        local_beats[COMB_BEATS * line + beat] = {line == 0 && beat == 0, beat == COMB_BEATS - 1,
                                                 line == 0 ? 32'hFFFF_FFFF : teeth};
    runs = $countones(teeth) * COMB_BEATS * (COMB_LINES - 1);
    expect_records(0);
    push_word(generic_word(0, 0, 32 * COMB_BEATS - 1, COMB_LINES - 1, 1'b0, 32 * COMB_BEATS + runs));

    // Count from the first beat to the last one taken
    started = clk_count;
    drive_local(COMB_BEATS * COMB_LINES);
    cycles = clk_count - started;
    wait_words(expect_count);
    wait_idle();
    note($sformatf("comb of %0d teeth a line: taken in %0d cycles", runs / (COMB_LINES - 1), cycles));
  endtask

  task automatic comb_rate();
    int dense_runs;
    int sparse_runs;
    longint unsigned dense_cycles;
    longint unsigned sparse_cycles;

    note("labeler rate on two combs");
    comb_page(32'h5555_5555, dense_runs, dense_cycles);
    comb_page(32'h1111_1111, sparse_runs, sparse_cycles);
    note($sformatf("comb: %0d more teeth took %0d more cycles", dense_runs - sparse_runs,
                   longint'(dense_cycles) - longint'(sparse_cycles)));

    // Allow 1.5 cycles a tooth against the one of the run cost table, because the RTL takes 1.25; a run that
    // loses its early join to the run before takes two
    if (2 * (longint'(dense_cycles) - longint'(sparse_cycles)) > 3 * (dense_runs - sparse_runs))
      fail($sformatf("comb: %0d more teeth took %0d more cycles, over 1.5 a tooth", dense_runs - sparse_runs,
                     longint'(dense_cycles) - longint'(sparse_cycles)));
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int stop_at;

    power_up();
    axil_write(REG_IRQ_ENABLE, 32'h5);

    // rst_n alone in mid-traffic
    load_case("pages");
    configure_case();
    expect_records(case_words);
    stop_at = case_beats / 3;
    fork
      drive_beats(0, case_beats);
      begin
        wait (beats_accepted >= stop_at && expect_index > 0);
        driver_stop = 1'b1;
        note($sformatf("rst_n alone after %0d beats and %0d record words", beats_accepted, expect_index));
        @(clk_point);
        rst_n = 1'b0;
        stream_check = 1'b0;
        repeat (3) @(clk_point);
        core_reset_window = 1'b1;
        repeat (5) @(clk_point);
        core_reset_window = 1'b0;
        expect_records(0);
        @(axil_point);
        rst_n = 1'b1;
        axil_read(REG_STATUS, value);
        if (value[1:0] != 2'd2) fail($sformatf("power state lost at rst_n, STATUS 0x%08h", value));
      end
    join
    driver_stop = 1'b0;
    stream_check = 1'b1;
    read_expect(REG_WIDTH, setup_words[0], "WIDTH after rst_n");
    read_expect(REG_TOLERANCE, setup_words[2], "TOLERANCE after rst_n");
    read_expect(REG_THRESHOLD, setup_words[3], "THRESHOLD after rst_n");
    read_expect(REG_IRQ_ENABLE, 32'h5, "IRQ_ENABLE after rst_n");
    read_expect(REG_CONTROL, 32'h1, "CONTROL after rst_n");
    wait_core_ready();
    check_core_registers_zero("core registers after rst_n");
    note("pages again from the start");
    beats_accepted = 0;
    run_loaded_case();

    // axil_rst_n alone in mid-traffic, records are not compared because the dictionary is full
    stop_at = case_beats / 2;
    monitor_mode = MONITOR_OFF;
    beats_accepted = 0;
    fork
      drive_beats(0, case_beats);
      begin
        wait (beats_accepted >= stop_at);
        driver_stop = 1'b1;
        register_reset(5);
        axil_read(REG_IRQ_ENABLE, value);
        if (value != 0) fail("IRQ_ENABLE not reset by axil_rst_n");
      end
    join
    driver_stop = 1'b0;
    read_expect(REG_CONTROL, 0, "CONTROL after axil_rst_n");
    read_expect(REG_WIDTH, WIDTH_RESET, "WIDTH after axil_rst_n");
    read_expect(REG_HEIGHT, HEIGHT_RESET, "HEIGHT after axil_rst_n");
    read_expect(REG_TOLERANCE, TOLERANCE_RESET, "TOLERANCE after axil_rst_n");
    read_expect(REG_THRESHOLD, THRESHOLD_RESET, "THRESHOLD after axil_rst_n");
    if (pwr_req !== 1'b0) fail("pwr_req high after axil_rst_n");
    wait_power_state(2'd0);
    stream_check = 1'b1;
    clear_power_cause();
    power_up();
    expect_records(0);
    forget_dictionary();
    dot_page(1);

    // Minimum lengths in both clock phases
    for (int phase = 0; phase < 2; phase++) begin
      for (int which = 0; which < 3; which++) begin
        bit core;
        bit registers;
        core = (which != 1);
        registers = (which != 0);
        axil_write(REG_IRQ_ENABLE, 32'h2);
        dot_page(11);
        note($sformatf("minimum reset: rst_n %b axil_rst_n %b, phase %0d", core, registers, phase));
        stream_check = 1'b0;
        do @(clk_point); while (axil_clk != phase[0]);
        if (core) rst_n = 1'b0;
        if (registers) axil_rst_n = 1'b0;
        repeat (4) @(clk_point);
        if (core) begin
          rst_n = 1'b1;
          if (!registers) read_expect(REG_IRQ_ENABLE, 32'h2, "IRQ_ENABLE after minimum rst_n");
        end
        if (registers) begin
          repeat (4) @(clk_point);
          axil_rst_n = 1'b1;
          read_expect(REG_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after minimum axil_rst_n");
          current_width = WIDTH_RESET;
          current_height = HEIGHT_RESET;
          wait_power_state(2'd0);
          clear_power_cause();
          stream_check = 1'b1;
          power_up();
        end else begin
          wait_core_ready();
          stream_check = 1'b1;
        end
        forget_dictionary();
        check_core_registers_zero("core registers after a minimum reset");
        if (irq !== 1'b0) fail("irq high after a minimum reset");
        dot_page(13);
      end
    end
  endtask

  task automatic check_reset_values(input string what, input logic [31:0] status = 32'h0,
                                    input logic [31:0] status_mask = '1);
    logic [31:0] value;
    read_expect(REG_ID, ID_VALUE, what);
    axil_read(REG_CONFIG, value);
    if (value != 32'd16 && value != 32'd8) fail($sformatf("CONFIG 0x%08h", value));
    read_expect(REG_CONTROL, 32'h0, what);
    read_expect(REG_STATUS, status, what, status_mask);
    read_expect(REG_WIDTH, WIDTH_RESET, what);
    read_expect(REG_HEIGHT, HEIGHT_RESET, what);
    read_expect(REG_TOLERANCE, TOLERANCE_RESET, what);
    read_expect(REG_THRESHOLD, THRESHOLD_RESET, what);
    read_expect(REG_IRQ_ENABLE, 32'h0, what);
    read_expect(REG_IRQ_STATUS, 32'h0, what);
    check_core_registers_zero(what);
  endtask

  task automatic check_read_write(input logic [11:0] address, input logic [31:0] mask,
                                  input logic [31:0] restore);
    logic [31:0] expected;
    axil_write(address, 32'h0);
    read_expect(address, 32'h0, "register cleared", mask);
    expected = 32'h0;
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      axil_write(address, 32'hFFFF_FFFF, 4'b0001 << byte_index);
      expected = expected | (32'hFF << (8 * byte_index));
      read_expect(address, expected, $sformatf("byte %0d written alone", byte_index), mask);
    end
    axil_write(address, 32'hA5C3_5A3C, 4'b0101);
    read_expect(address, 32'hFFC3_FF3C, "bytes 0 and 2 written", mask);
    axil_write(address, 32'h5A3C_A5C3);
    read_expect(address, 32'h5A3C_A5C3, "all bytes written", mask);
    axil_write(address, restore);
    read_expect(address, restore, "value restored", mask);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] flags_seen [0:31];
    logic [31:0] counts_seen [0:31];
    logic [31:0] matches_seen [0:31];
    logic [11:0] unmapped [0:7];
    logic [31:0] read_value;
    longint unsigned read_cycle;
    longint unsigned page_start;
    longint unsigned page_cycles;
    longint unsigned write_cycle;

    note("reset values");
    check_reset_values("reset value");

    note("read and write with byte strobes");
    check_read_write(REG_WIDTH, 32'hFF, WIDTH_RESET);
    check_read_write(REG_HEIGHT, 32'h1FFF, HEIGHT_RESET);
    check_read_write(REG_TOLERANCE, 32'h1F_FFFF, TOLERANCE_RESET);
    check_read_write(REG_THRESHOLD, 32'h3FFF_3FFF, THRESHOLD_RESET);
    check_read_write(REG_IRQ_ENABLE, 32'h7, 32'h0);
    axil_write(REG_CONTROL, 32'h1, 4'b1110);
    read_expect(REG_CONTROL, 32'h0, "CONTROL written with byte 0 masked");
    axil_write(REG_CONTROL, 32'h2);
    read_expect(REG_CONTROL, 32'h0, "CONTROL.CLEAR reads 0");

    note("unmapped and read-only addresses");
    unmapped = '{12'h02C, 12'h04C, 12'h050, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC};
    for (int i = 0; i < 8; i++) begin
      axil_write(unmapped[i], 32'hFFFF_FFFF);
      read_expect(unmapped[i], 32'h0, "unmapped address");
    end
    for (logic [11:0] address = REG_ID; address <= REG_DICTIONARY; address += 4) begin
      if (address == REG_CONTROL || address == REG_WIDTH || address == REG_HEIGHT ||
          address == REG_TOLERANCE || address == REG_THRESHOLD || address == REG_IRQ_ENABLE ||
          address == REG_IRQ_STATUS || address == REG_FLAGS)
        continue;
      axil_write(address, 32'hFFFF_FFFF);
    end
    check_reset_values("after writes to read-only and unmapped addresses");

    note("read and write of one register in one cycle");
    for (int attempt = 0; attempt < 4; attempt++) begin
      logic [31:0] old_width;
      old_width = 32'd10 + attempt;
      axil_write(REG_WIDTH, old_width);
      repeat (attempt) @(posedge axil_clk);
      fork
        axil_write(REG_WIDTH, old_width + 32'd100);
        axil_read(REG_WIDTH, read_value);
      join
      read_cycle = read_accept_cycle;
      write_cycle = write_accept_cycle;
      if (read_cycle <= write_cycle && read_value != old_width)
        fail($sformatf("read in cycle %0d, write in %0d: WIDTH %0d, expected the old %0d",
                       read_cycle, write_cycle, read_value, old_width));
      if (read_cycle > write_cycle + 2 && read_value != old_width + 100)
        fail($sformatf("read after the write returned %0d", read_value));
    end
    axil_write(REG_WIDTH, WIDTH_RESET);

    note("core registers while off ignore writes");
    axil_write(REG_FLAGS, 32'h1F);
    read_expect(REG_FLAGS, 32'h0, "FLAGS while off");

    // ON with CLEAR in the same write
    note("power-up with CLEAR set");
    axil_write(REG_CONTROL, 32'h3);
    read_expect(REG_CONTROL, 32'h1, "CONTROL after POWER and CLEAR");
    wait_power_state(2'd2);
    wait_core_ready();
    read_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after ON");
    if (irq !== 1'b0) fail("irq high with IRQ_ENABLE 0");
    axil_write(REG_IRQ_ENABLE, 32'h1);
    repeat (2) @(posedge axil_clk);
    if (irq !== 1'b1) fail("irq low with IRQ_STATUS.POWER enabled");
    axil_write(REG_IRQ_STATUS, 32'h6);
    read_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after writing read-only bits");
    clear_power_cause();
    repeat (2) @(posedge axil_clk);
    if (irq !== 1'b0) fail("irq high after IRQ_STATUS.POWER cleared");
    axil_write(REG_IRQ_ENABLE, 32'h0);
    check_core_registers_zero("core registers after power-up");

    // Counters and dictionary from single-dot pages
    note("counters from single-dot pages");
    expect_records(0);
    forget_dictionary();
    dot_page(0);
    read_expect(REG_COMPONENTS, 1, "COMPONENTS after a new symbol");
    read_expect(REG_NEW_SYMBOLS, 1, "NEW_SYMBOLS after a new symbol");
    read_expect(REG_MATCHES, 0, "MATCHES after a new symbol");
    read_expect(REG_DICTIONARY, 1, "DICTIONARY after a new symbol");
    read_expect(REG_FLAGS, 32'h1, "FLAGS after a page");
    read_expect(REG_IRQ_STATUS, 32'h2, "IRQ_STATUS after a page");
    axil_write(REG_IRQ_ENABLE, 32'h2);
    repeat (2) @(posedge axil_clk);
    if (irq !== 1'b1) fail("irq low with IRQ_STATUS.PAGE enabled");
    dot_page(31);
    read_expect(REG_COMPONENTS, 2, "COMPONENTS after a match");
    read_expect(REG_MATCHES, 1, "MATCHES after a match");
    read_expect(REG_NEW_SYMBOLS, 1, "NEW_SYMBOLS after a match");
    read_expect(REG_REFINEMENTS, 0, "REFINEMENTS after a match");
    read_expect(REG_GENERIC_REGIONS, 0, "GENERIC_REGIONS after a match");
    read_expect(REG_DICTIONARY, 1, "DICTIONARY after a match");
    axil_read(REG_PERF_CYCLES, value);
    if (value == 0) fail("PERF_CYCLES 0 after two decisions");
    axil_write(REG_FLAGS, 32'h1);
    read_expect(REG_FLAGS, 32'h0, "FLAGS after W1C");
    repeat (2) @(posedge axil_clk);
    if (irq !== 1'b0) fail("irq high after FLAGS.PAGE cleared");
    axil_write(REG_IRQ_ENABLE, 32'h0);
    axil_write(REG_CONTROL, 32'h3);
    check_counters_zero("counters after CLEAR");
    read_expect(REG_DICTIONARY, 1, "DICTIONARY after CLEAR");

    // Idle time after a CLEAR stays out of PERF_CYCLES, which starts at the first lane start
    note("PERF_CYCLES after a CLEAR and idle time");
    repeat (3000) @(posedge clk);
    page_start = clk_count;
    dot_page(21);
    page_cycles = clk_count - page_start;
    axil_read(REG_PERF_CYCLES, value);
    if (value == 0 || value > page_cycles)
      fail($sformatf("PERF_CYCLES %0d for one page of %0d cycles after 3000 idle cycles", value, page_cycles));
    note($sformatf("PERF_CYCLES %0d for one page of %0d cycles", value, page_cycles));
    axil_write(REG_CONTROL, 32'h3);
    axil_write(REG_FLAGS, 32'h1);

    // CLEAR and a FLAGS W1C from well before to well after the events of a page
    note("CLEAR and FLAGS W1C meeting events");
    for (int step = 0; step < 32; step++) begin
      int delay;
      delay = (step == 0) ? -400 : (step == 31) ? 400 : (step < 8) ? -280 + 20 * step : -44 + 2 * (step - 8);
      expect_dot(17);
      local_beats[0] = {1'b1, 1'b1, 32'h1 << 17};
      local_beats[1] = {1'b0, 1'b1, 32'h0};
      fork
        begin
          if (delay > 0) repeat (delay) @(posedge clk);
          drive_local(2);
        end
        begin
          if (delay < 0) repeat (-delay) @(posedge clk);
          axil_write(REG_CONTROL, 32'h3);
        end
        begin
          if (delay < 0) repeat (-delay) @(posedge clk);
          @(posedge axil_clk);
          axil_write(REG_FLAGS, 32'h1);
        end
      join
      wait_words(expect_count);
      wait_idle();
      axil_read(REG_COMPONENTS, counts_seen[step]);
      axil_read(REG_MATCHES, matches_seen[step]);
      axil_read(REG_FLAGS, flags_seen[step]);
      if (counts_seen[step] > 1 || matches_seen[step] > 1 || flags_seen[step] > 1)
        fail($sformatf("delay %0d: COMPONENTS %0d MATCHES %0d FLAGS 0x%0h", delay, counts_seen[step],
                       matches_seen[step], flags_seen[step]));
      if (step > 0 && (counts_seen[step] < counts_seen[step - 1] || matches_seen[step] < matches_seen[step - 1] ||
                       flags_seen[step] < flags_seen[step - 1]))
        fail($sformatf("delay %0d: an earlier CLEAR or W1C kept less", delay));
      axil_write(REG_FLAGS, 32'h1);
    end
    if (counts_seen[0] != 0 || matches_seen[0] != 0 || flags_seen[0] != 0)
      fail("CLEAR or W1C after the page end left the event");
    if (counts_seen[31] != 1 || matches_seen[31] != 1 || flags_seen[31] != 1)
      fail("CLEAR or W1C before the page removed its event");

    // TOLERANCE written while components are in flight
    note("TOLERANCE written while components are in flight");
    axil_write(REG_THRESHOLD, 32'd120 << 16);
    ready_hold = 1'b1;
    start_capture();
    local_beats[0] = {1'b1, 1'b1, 32'h3333_3333};
    local_beats[1] = {1'b0, 1'b1, 32'h0};
    drive_local(2);
    wait (m_axis_tvalid === 1'b1);
    repeat (30) @(posedge clk);
    axil_write(REG_TOLERANCE, 32'h0);
    ready_hold = 1'b0;
    check_dashes();
    axil_write(REG_TOLERANCE, TOLERANCE_RESET);
    axil_write(REG_THRESHOLD, THRESHOLD_RESET);

    // WIDTH and HEIGHT written inside a page take effect at the next page
    note("WIDTH and HEIGHT written inside a page");
    axil_write(REG_FLAGS, 32'h1F);
    expect_records(0);
    expect_dot(20);
    local_beats[0] = {1'b1, 1'b1, 32'h1 << 20};
    drive_local(1);
    axil_write(REG_WIDTH, 32'h2);
    axil_write(REG_HEIGHT, 32'h3);
    current_width = 2;
    current_height = 3;
    local_beats[0] = {1'b0, 1'b1, 32'h0};
    drive_local(1);
    wait_words(expect_count);
    wait_idle();
    read_expect(REG_FLAGS, 32'h1, "FLAGS after a page with WIDTH written inside");
    expect_dot(12);
    local_beats[0] = {1'b1, 1'b0, 32'h1 << 12};
    local_beats[1] = {1'b0, 1'b1, 32'h0};
    local_beats[2] = {1'b0, 1'b0, 32'h0};
    local_beats[3] = {1'b0, 1'b1, 32'h0};
    local_beats[4] = {1'b0, 1'b0, 32'h0};
    local_beats[5] = {1'b0, 1'b1, 32'h0};
    drive_local(6);
    wait_words(expect_count);
    wait_idle();
    read_expect(REG_FLAGS, 32'h1, "FLAGS after a page at the new WIDTH and HEIGHT");

    // Out-of-range sizes act as the nearest legal one
    note("WIDTH and HEIGHT 0 act as 1, WIDTH above 128 as 128");
    set_size(0, 0);
    expect_dot(9);
    local_beats[0] = {1'b1, 1'b1, 32'h1 << 9};
    drive_local(1);
    wait_words(expect_count);
    wait_idle();
    set_size(200, 1);
    expect_dot(4095);
    for (int i = 0; i < 128; i++) local_beats[i] = {i == 0, i == 127, (i == 127) ? 32'h8000_0000 : 32'h0};
    drive_local(128);
    wait_words(expect_count);
    wait_idle();
    read_expect(REG_FLAGS, 32'h1, "FLAGS after pages of clipped sizes");

    // POWER changed during a transition
    note("POWER changed during power-down");
    ack_delay_min = 20;
    ack_delay_max = 20;
    axil_write(REG_CONTROL, 32'h0);
    wait (pwr_req === 1'b0);
    axil_write(REG_CONTROL, 32'h1);
    wait (pwr_ack === 1'b0);
    wait_power_state(2'd2);
    wait_core_ready();
    clear_power_cause();
    note("POWER changed during power-up");
    axil_write(REG_CONTROL, 32'h0);
    wait_power_state(2'd0);
    clear_power_cause();
    axil_write(REG_CONTROL, 32'h1);
    wait (pwr_req === 1'b1);
    axil_write(REG_CONTROL, 32'h0);
    wait (pwr_ack === 1'b1);
    if (pwr_req !== 1'b1) fail("pwr_req fell before the power-up completed");
    wait_power_state(2'd0);
    read_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS after ON and OFF");
    clear_power_cause();
    ack_delay_min = 3;
    ack_delay_max = 3;
    flags_meet_clear();
    power_cause_meets_clear();
    full_meets_clear();
  endtask

  // Time a W1C of IRQ_STATUS.POWER against the ON event, both measured through irq
  task automatic power_cause_meets_clear();
    longint unsigned on_latency;
    longint unsigned call_latency;
    longint unsigned clear_latency;
    longint unsigned start;
    longint unsigned target;
    longint unsigned last_rise;
    longint rel;
    logic [31:0] value;
    logic [31:0] shown;
    bit met;

    note("IRQ_STATUS.POWER set and cleared together");
    axil_write(REG_IRQ_ENABLE, 32'h1);
    last_rise = ack_rise_cycle;
    axil_write(REG_CONTROL, 32'h1);
    wait_power_state(2'd2);
    wait (irq === 1'b1);
    repeat (2) @(posedge axil_clk);
    if (ack_rise_cycle == last_rise || irq_rise_cycle <= ack_rise_cycle) fail("no pwr_ack or irq edge seen");
    on_latency = irq_rise_cycle - ack_rise_cycle;
    @(axil_point);
    start = axil_count;
    axil_write(REG_IRQ_STATUS, 32'h1);
    call_latency = write_accept_cycle - start;
    wait (irq === 1'b0);
    repeat (2) @(posedge axil_clk);
    clear_latency = irq_fall_cycle - write_accept_cycle;
    note($sformatf("ON reaches irq %0d cycles after pwr_ack, a W1C reaches it after %0d", on_latency, clear_latency));

    met = 1'b0;
    for (int offset = -3; offset <= 3; offset++) begin
      axil_write(REG_CONTROL, 32'h0);
      wait_power_state(2'd0);
      clear_power_cause();
      last_rise = ack_rise_cycle;
      axil_write(REG_CONTROL, 32'h1);
      wait (ack_rise_cycle != last_rise);
      target = ack_rise_cycle + on_latency - clear_latency;
      while (longint'(axil_count + call_latency) < longint'(target) + longint'(offset)) @(axil_point);
      fork
        axil_write(REG_IRQ_STATUS, 32'h1);
        axil_read(REG_IRQ_STATUS, shown);
      join
      if (read_accept_cycle != write_accept_cycle) fail("a read and a write requested together were taken apart");
      rel = longint'(write_accept_cycle) - longint'(target);
      wait_power_state(2'd2);
      axil_read(REG_IRQ_STATUS, value);

      // The read taken with the W1C shows the cause or leaves it set, never both
      if (shown[0] == value[0])
        fail($sformatf("IRQ_STATUS.POWER %b from a read taken with a W1C %0d cycles from the ON event, %b after",
                       shown[0], rel, value[0]));
      if (value[0] != (rel <= 0))
        fail($sformatf("W1C %0d cycles from the ON event leaves IRQ_STATUS.POWER %b", rel, value[0]));
      if (rel == 0) met = 1'b1;
    end
    if (!met) fail("the W1C never met the ON event");
    clear_power_cause();
    axil_write(REG_IRQ_ENABLE, 32'h0);
  endtask

  // Poll FLAGS and DICTIONARY in turn until both show the dictionary full, and check that FULL rose with
  // DICTIONARY.full as far as the polls tell. Times are clk cycles after origin, and full_seen is the first poll of
  // either that found the dictionary full.
  task automatic poll_full(input longint unsigned origin, output longint full_seen);
    logic [31:0] value;
    longint unsigned started;
    longint cycle;
    longint flags_clear_last;
    longint full_clear_last;
    longint set_first;
    longint full_set_first;

    started = clk_count;
    flags_clear_last = -1;
    full_clear_last = -1;
    set_first = -1;
    full_set_first = -1;
    while (set_first < 0 || full_set_first < 0) begin
      axil_read(REG_FLAGS, value);
      cycle = longint'(read_accept_clk - origin);
      if ((value & ~32'h21) != 0) fail($sformatf("FLAGS 0x%08h while the dictionary fills", value));
      if (value[FLAG_FULL] && set_first < 0) set_first = cycle;
      if (!value[FLAG_FULL]) begin
        if (set_first >= 0) fail("FLAGS.FULL fell without a write");
        flags_clear_last = cycle;
      end
      axil_read(REG_DICTIONARY, value);
      cycle = longint'(read_accept_clk - origin);
      if (value[9] && full_set_first < 0) full_set_first = cycle;
      if (!value[9]) full_clear_last = cycle;
      if (clk_count - started > 400000) fail("the dictionary did not fill");
    end
    note($sformatf("FULL read 0 until %0d and 1 from %0d, DICTIONARY.full 0 until %0d and 1 from %0d", flags_clear_last,
                   set_first, full_clear_last, full_set_first));
    if (flags_clear_last < 0 || full_clear_last < 0) fail("FULL or DICTIONARY.full never read 0 before the fill");
    if (flags_clear_last >= full_set_first || full_clear_last >= set_first)
      fail("FLAGS.FULL and DICTIONARY.full rose at different times");
    full_seen = (set_first < full_set_first) ? set_first : full_set_first;
  endtask

  // FLAGS.FULL on the fill case, whose first page fills the dictionary and whose second wraps the numbering again
  // Every pass over the first page starts from rst_n, so the core repeats its cycles from the first beat on. Symbol
  // 511 is the last record of that page, so later passes stop the raster in its blank lines once the record has left.
  // A read of FLAGS samples FULL one clk cycle after its handshake edge, so the first read taken with a write of 1 that
  // shows FULL meets the edge at which FULL set, and that FULL stays set.
  longint unsigned fill_start;
  longint unsigned pair_latency;
  longint fill_header;

  // Reset the core and stop in the given axil_clk phase, the first beat following in the next clk cycle
  task automatic fill_reset(input bit phase);
    core_reset();
    wait_core_ready();
    check_core_registers_zero("core registers after rst_n");
    expect_records(warm_words);
    watched_symbol = LAST_SYMBOL;
    watched_cycle = 0;
    do @(clk_point); while (axil_clk !== phase);
    fill_start = clk_count;
  endtask

  // Wait for the records of the first page and check when symbol 511 left
  task automatic fill_finish();
    longint header;

    wait_words(warm_words);
    if (watched_cycle <= fill_start) fail("no new-symbol record of symbol 511");
    header = longint'(watched_cycle - fill_start);
    if (fill_header < 0) fill_header = header;
    if (header != fill_header)
      fail($sformatf("symbol 511 left %0d cycles after the first beat, %0d in the first pass", header, fill_header));
  endtask

  // Wait at axil_clk edges until a register request made now would be taken in clk cycle target
  task automatic wait_to_request(input longint unsigned target);
    @(axil_point);
    while (clk_count + pair_latency < target) @(axil_point);
  endtask

  // First pass: FLAGS and DICTIONARY polled in turn, then a write of 1 to FULL and the second page
  task automatic full_first_fill(output longint full_seen);
    logic [31:0] value;
    longint cycle;

    fill_reset(1'b0);
    fork
      drive_beats(0, warm_beats);
      poll_full(fill_start, full_seen);
    join
    fill_finish();
    wait_idle();
    if (fill_header < full_seen) full_seen = fill_header;
    read_expect(REG_DICTIONARY, 32'h200, "DICTIONARY after the dictionary filled");

    // Clear FULL with a read of FLAGS taken in the same cycle, which returns the value before the write, and measure
    // the request latency on the way
    @(axil_point);
    cycle = longint'(clk_count);
    fork
      axil_write(REG_FLAGS, 32'h1 << FLAG_FULL);
      axil_read(REG_FLAGS, value);
    join
    if (read_accept_clk != write_accept_clk) fail("a read and a write requested together were taken apart");
    pair_latency = write_accept_clk - longint'(cycle);
    if (value != 32'h21) fail($sformatf("FLAGS 0x%08h from a read taken with a write of 1 to FULL", value));
    read_expect(REG_FLAGS, 32'h1, "FLAGS after a write of 1 to FULL");

    note("second page: the numbering passes symbol 511 again with FULL cleared");
    expect_count = case_words;
    drive_beats(warm_beats, case_beats - warm_beats);
    wait_words(case_words);
    wait_idle();
    read_expect(REG_DICTIONARY, setup_words[12], "DICTIONARY after the numbering wrapped again");
    read_expect(REG_FLAGS, 32'h1, "FLAGS after the numbering wrapped again");
  endtask

  // A write of 1 to FULL and a read of FLAGS taken in one cycle, offset clk cycles after the first beat
  task automatic full_pair_pass(input longint offset, output bit found, output bit kept);
    logic [31:0] value;
    longint unsigned target;

    fill_reset(offset[0]);
    target = fill_start + offset;
    fork
      drive_beats(0, warm_beats);
      begin
        wait_to_request(target);
        fork
          axil_write(REG_FLAGS, 32'h1 << FLAG_FULL);
          axil_read(REG_FLAGS, value);
        join
        if (write_accept_clk != target || read_accept_clk != target)
          fail($sformatf("write taken in clk cycle %0d and read in %0d, wanted %0d", write_accept_clk,
                         read_accept_clk, target));
      end
      begin
        fill_finish();
        driver_stop = 1'b1;
      end
    join
    driver_stop = 1'b0;
    found = value[FLAG_FULL];
    axil_read(REG_FLAGS, value);
    kept = value[FLAG_FULL];
    note($sformatf("write of 1 to FULL %0d cycles after the first beat: FULL %0d with it, %0d after",
                   offset, found, kept));
    if (value[4:1] != 4'h0) fail($sformatf("FLAGS 0x%08h after a write of 1 to FULL", value));
  endtask

  task automatic full_meets_clear();
    longint offset;
    longint full_seen;
    longint lowest_set;
    longint highest_clear;
    bit found;
    bit kept;
    int passes;
    longint offsets [0:7];
    bit kept_at [0:7];

    note("FLAGS.FULL on the fill case");
    load_case("fill");
    configure_case();
    fill_header = -1;
    full_first_fill(full_seen);

    // Walk the write one cycle at a time from the first sign of the fill until the read finds the dictionary full in
    // one cycle and not in the cycle before, where the write meets the fill
    offset = full_seen - 1;
    lowest_set = longint'(1) << 40;
    highest_clear = -1;
    passes = 0;
    while (lowest_set - highest_clear != 1) begin
      if (++passes > 8) fail("the write did not find the cycle in which the dictionary fills");
      full_pair_pass(offset, found, kept);
      offsets[passes - 1] = offset;
      kept_at[passes - 1] = kept;
      if (found) begin
        if (offset < lowest_set) lowest_set = offset;
        offset--;
      end else begin
        if (offset > highest_clear) highest_clear = offset;
        offset++;
      end
      if (lowest_set <= highest_clear) fail("FLAGS.FULL read 1 before a cycle in which it read 0");
    end

    // FULL set before the write's edge is cleared, and one set at that edge or later stays
    for (int pass = 0; pass < passes; pass++) begin
      if (offsets[pass] < lowest_set && !kept_at[pass])
        fail($sformatf("FLAGS.FULL lost: neither a read nor a write of 1 taken %0d cycles after the first beat shows it",
                       offsets[pass]));
      if (offsets[pass] == lowest_set && !kept_at[pass])
        fail($sformatf("FLAGS.FULL set at the edge of a write of 1 taken %0d cycles after the first beat was cleared",
                       offsets[pass]));
      if (offsets[pass] > lowest_set && kept_at[pass])
        fail($sformatf("FLAGS.FULL shown by a read %0d cycles after the first beat and still set after the write with it",
                       offsets[pass]));
    end
    note($sformatf("FULL set at the edge %0d cycles after the first beat, kept by a write that meets it", lowest_set));
    core_reset();
    wait_core_ready();
    check_core_registers_zero("core registers after rst_n with FULL set");
  endtask

  // A read of FLAGS and a write of 1 to one flag, both taken at the clk edge k cycles after the edge at which the raster
  // input takes a beat that sets the flag. Counts are taken before the edges, as write_accept_clk is.
  task automatic flag_pair(input string name, input int flag, input logic [33:0] beat, input int k,
                         output bit shown, output bit kept);
    logic [31:0] value;
    longint unsigned request;
    longint unsigned beat_edge;
    longint unsigned taken;

    read_expect(REG_FLAGS, 32'h0, "FLAGS before a flag event");
    @(axil_point);
    request = clk_count + 48;
    beat_edge = longint'(request) - longint'(k);
    fork
      begin
        wait_to_request(request);
        fork
          axil_write(REG_FLAGS, 32'h1 << flag);
          axil_read(REG_FLAGS, value);
        join
      end
      begin
        while (clk_count < beat_edge) @(clk_point);
        s_axis_tdata  = beat[31:0];
        s_axis_tlast  = beat[32];
        s_axis_tuser  = beat[33];
        s_axis_tvalid = 1'b1;
        settle();
        if (s_axis_tready !== 1'b1) fail($sformatf("raster input not ready for the beat of %s", name));
        taken = clk_count;
        @(clk_point);
        s_axis_tvalid = 1'b0;
      end
    join
    if (write_accept_clk != request || read_accept_clk != request || taken != beat_edge)
      fail($sformatf("write taken in clk cycle %0d, read in %0d, beat in %0d; wanted %0d, %0d and %0d", write_accept_clk,
                     read_accept_clk, taken, request, request, beat_edge));
    shown = value[flag];
    repeat (20) @(posedge axil_clk);
    axil_read(REG_FLAGS, value);
    kept = value[flag];
    note($sformatf("%s: read and write of 1 taken %0d clk cycles after the beat, %s shown %0d, set after %0d",
                   name, k, name, shown, kept));
    if (!shown && !kept)
      fail($sformatf("%s lost: neither a read nor a write of 1 taken %0d clk cycles after its beat shows it", name, k));
    if (shown && kept)
      fail($sformatf("%s shown by a read %0d clk cycles after its beat and still set after the write with it", name, k));
    if (value & ~(32'h1 << flag)) fail($sformatf("FLAGS 0x%08h after the beat of %s", value, name));
    axil_write(REG_FLAGS, 32'h1 << flag);
  endtask

  // Walk the pair from before the flag sets until three reads in a row have shown it
  task automatic flag_meets_clear(input string name, input int flag, input logic [33:0] beat, input int first);
    bit shown;
    bit kept;
    bit missed;
    int run;

    missed = 1'b0;
    run = 0;
    for (int k = first; run < 3; k++) begin
      if (k > first + 40) fail($sformatf("%s: no read shows it within 40 clk cycles of its beat", name));
      flag_pair(name, flag, beat, k, shown, kept);
      if (!shown) missed = 1'b1;
      run = shown ? run + 1 : 0;
    end
    if (!missed) fail($sformatf("%s: the first read already showed it, so the walk never met the event", name));
  endtask

  task automatic flags_meet_clear();
    logic [31:0] value;
    longint unsigned cycle;

    note("FLAGS read and W1C meeting the DROP and PAGE events");
    power_up();
    axil_write(REG_FLAGS, 32'h3F);
    read_expect(REG_FLAGS, 32'h0, "FLAGS before the DROP and PAGE walks");
    @(axil_point);
    cycle = clk_count;
    fork
      axil_write(REG_FLAGS, 32'h0);
      axil_read(REG_FLAGS, value);
    join
    if (read_accept_clk != write_accept_clk) fail("a read and a write requested together were taken apart");
    pair_latency = write_accept_clk - cycle;

    // A first beat without tuser outside a page, then a page of one blank beat
    flag_meets_clear("DROP", FLAG_DROP, {1'b0, 1'b1, 32'h0}, -2);
    set_size(1, 1);
    flag_meets_clear("PAGE", FLAG_PAGE, {1'b1, 1'b1, 32'h0}, -2);
    set_size(WIDTH_RESET, HEIGHT_RESET);
    power_down();
  endtask

  // Dashes before the TOLERANCE write refine symbol 0, the first after it is a new symbol
  task automatic check_dashes();
    int old_count;
    int position;
    logic [66:0] expected [$];
    logic [63:0] header;

    old_count = 0;
    wait_captured(1);
    wait_idle();
    while (old_count < 8 && old_count * 17 < capture_count && captured[old_count * 17][66:65] == 2'd1)
      old_count++;
    if (old_count < 1 || old_count > 7)
      fail($sformatf("%0d of 8 components kept the old TOLERANCE", old_count));
    note($sformatf("%0d of 8 components kept the old TOLERANCE", old_count));
    for (int i = 0; i < 8; i++) begin
      if (i < old_count) begin
        header = instance_data(4 * i, 0, 2, 1, dot_symbol, 1);
        expected.push_back({2'd1, 1'b0, header});
        expected.push_back({2'd1, 1'b0, 64'h3});
        for (int k = 1; k < 16; k++) expected.push_back({2'd1, k == 15, 64'h0});
      end else if (i == old_count) begin
        header = new_symbol_header(4 * i, 2, next_symbol, 2);
        expected.push_back({2'd2, 1'b0, header});
        expected.push_back({2'd2, 1'b0, 64'h3});
        for (int k = 1; k < 16; k++) expected.push_back({2'd2, k == 15, 64'h0});
      end else begin
        expected.push_back(instance_word(4 * i, 0, 2, 1, next_symbol, 0));
      end
    end
    next_symbol++;
    if (capture_count != expected.size())
      fail($sformatf("%0d record words for the dashes, expected %0d", capture_count, expected.size()));
    for (position = 0; position < expected.size(); position++)
      if (captured[position] !== expected[position])
        fail($sformatf("dash record word %0d: 0x%017h, expected 0x%017h", position, captured[position],
                       expected[position]));
    monitor_mode = MONITOR_OFF;
  endtask

  task automatic test_backpressure();
    power_up();
    gap_percent = 40;
    gap_max = 6;
    ready_percent = 50;
    axil_random = 1'b1;
    run_case("pages");
    gap_percent = 0;
    ready_percent = 100;
    axil_random = 1'b0;

    // Long holds behind every first word; the decision unit's loop-bound assertion must stay quiet
    note("records held after their first word, every symbol a candidate");
    core_reset();
    wait_core_ready();
    first_holds = 0;
    hold_after_first = 1'b1;
    run_case("stalls");
    hold_after_first = 1'b0;
    if (first_holds != int'(setup_words[6])) fail($sformatf("%0d holds for %0d records", first_holds, setup_words[6]));
    note($sformatf("stalls: m_axis_tready held low after the first word of each of %0d records", first_holds));
  endtask

  // Main sequence
  initial begin
    string test_name;
    int seed;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    if ($value$plusargs("seed=%d", seed)) random_state = 32'(seed) ^ 32'h2545_F491;
    if (random_state == 0) random_state = 32'h1;
    $display("BENCH test %s, clk period %0.4f ns", test_name, period_ns);

    initial_reset();
    case (test_name)
      "workload":     test_workload();
      "saturation":   test_saturation();
      "capacity":     test_capacity();
      "rotation":     test_rotation();
      "bypass":       test_bypass();
      "power":        test_power();
      "axil_reset":   test_axil_reset();
      "test_mode":    test_test_mode();
      "limits":       test_limits();
      "resets":       test_resets();
      "registers":    test_registers();
      "backpressure": test_backpressure();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    repeat (10) @(posedge clk);
    note($sformatf("%0d beats taken, %0d record words seen", beats_seen, words_seen));
    $display("BENCH PASS");
    $finish;
  end

endmodule
