// Gate-level bench common parts

  localparam real PERIOD_NS = 7.8125;
  localparam int RESET_CYCLES = 4;
  localparam int AXIL_TIMEOUT = 2000;
  localparam int REPORT_LIMIT = 20;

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

  localparam logic [31:0] ID_VALUE = 32'h4A42_0101;
  localparam logic [31:0] STATUS_ON_IDLE = 32'h16;
  localparam logic [31:0] FLAG_PAGE = 32'h01;
  localparam logic [31:0] FLAG_SPILL = 32'h10;
  localparam logic [31:0] FLAG_FULL = 32'h20;
  localparam logic [31:0] IRQ_PAGE = 32'h2;
  localparam logic [31:0] IRQ_ERROR = 32'h4;
  localparam logic [11:0] CORE_REGISTERS [8] = '{REG_FLAGS, REG_COMPONENTS, REG_MATCHES, REG_REFINEMENTS,
                                                  REG_NEW_SYMBOLS, REG_GENERIC_REGIONS, REG_PERF_CYCLES,
                                                  REG_DICTIONARY};

  // Ports of the top
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axil_rst_n = 1'b1;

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

  jbig2_cls dut (.*);

  `include "gls_lists.svh"

  wire [8:0] control_outputs = {s_axis_tready, m_axis_tvalid, s_axil_awready, s_axil_wready, s_axil_bvalid,
                                s_axil_arready, s_axil_rvalid, pwr_req, irq};
  localparam string CONTROL_NAMES [9] = '{"irq", "pwr_req", "s_axil_rvalid", "s_axil_arready", "s_axil_bvalid",
                                          "s_axil_wready", "s_axil_awready", "m_axis_tvalid", "s_axis_tready"};

  // Run axil_clk at half the rate of clk, rising with every second rising edge of clk
  event clk_point;
  event axil_point;
  longint unsigned clk_count = 0;

  initial forever begin
    #(PERIOD_NS / 2.0);
    clk_count++;
    axil_clk = ~axil_clk;
    clk = 1'b1;
    #(PERIOD_NS / 2.0);
    clk = 1'b0;
    -> clk_point;
    if (!axil_clk) -> axil_point;
  end

  // Inputs change at the falling edge of clk and outputs are read a quarter period later
  task automatic settle();
    #(PERIOD_NS / 4.0);
  endtask

  // Report progress and failures
  int errors = 0;

  function automatic void note(input string message);
    $display("%s %0d ns: %s", TAG, $time, message);
  endfunction

  function automatic void error(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) $display("%s ERROR %0d ns: %s", TAG, $time, message);
  endfunction

  task automatic finish_fail(input string message);
    $display("%s FAIL: %s, %0d errors, at %0d ns", TAG, message, errors, $time);
    $error("%s FAIL", TAG);
    $finish;
  endtask

  task automatic check_errors(input string step);
    if (errors > 0) finish_fail(step);
    note($sformatf("%s: no errors", step));
  endtask

  longint unsigned watchdog_cycles = WATCHDOG_CYCLES;

  initial begin
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    wait (clk_count >= watchdog_cycles);
    finish_fail("watchdog expired");
  end

  function automatic void check_control_outputs(input string what);
    if ($isunknown(control_outputs))
      for (int bit_index = 0; bit_index < 9; bit_index++)
        if ($isunknown(control_outputs[bit_index]))
          error($sformatf("control output %s is %b%s", CONTROL_NAMES[bit_index], control_outputs[bit_index],
                          what == "" ? "" : {" ", what}));
  endfunction

  // AXI4-Lite master, one access at a time
  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(axil_point);
    s_axil_awaddr = address;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    waited = 0;
    forever begin
      settle();
      if (s_axil_awready === 1'b1 && s_axil_wready === 1'b1) break;
      if (++waited > AXIL_TIMEOUT) finish_fail($sformatf("write 0x%03h not accepted", address));
      @(axil_point);
    end
    @(axil_point);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    waited = 0;
    forever begin
      if (s_axil_bvalid === 1'b1) break;
      if (++waited > AXIL_TIMEOUT) finish_fail($sformatf("write 0x%03h got no response", address));
      @(axil_point);
      settle();
    end
    if (s_axil_bresp !== 2'b00) error($sformatf("write 0x%03h: bresp %b", address, s_axil_bresp));
    @(axil_point);
    s_axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    int waited;
    @(axil_point);
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    waited = 0;
    forever begin
      settle();
      if (s_axil_arready === 1'b1) break;
      if (++waited > AXIL_TIMEOUT) finish_fail($sformatf("read 0x%03h not accepted", address));
      @(axil_point);
    end
    @(axil_point);
    s_axil_arvalid = 1'b0;
    waited = 0;
    forever begin
      if (s_axil_rvalid === 1'b1) break;
      if (++waited > AXIL_TIMEOUT) finish_fail($sformatf("read 0x%03h got no data", address));
      @(axil_point);
      settle();
    end
    data = s_axil_rdata;
    if (s_axil_rresp !== 2'b00) error($sformatf("read 0x%03h: rresp %b", address, s_axil_rresp));
    if ($isunknown(data)) error($sformatf("read 0x%03h: data %h", address, data));
    @(axil_point);
    s_axil_rready = 1'b0;
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    axil_read(address, value);
    if (value !== expected)
      error($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  task automatic wait_status(input logic [31:0] expected, input string what, input int limit = 5000);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      axil_read(REG_STATUS, status);
      if (++polls > limit) finish_fail($sformatf("%s: STATUS 0x%08h, expected 0x%08h", what, status, expected));
    end while (status !== expected);
  endtask

  // Power up and down through the registers
  task automatic power_up(input string what);
    note($sformatf("%s: power-up requested", what));
    axil_write(REG_CONTROL, 32'h1);
    wait_status(STATUS_ON_IDLE, what);
    if (pwr_req !== 1'b1 || pwr_ack !== 1'b1) error("ON without pwr_req and pwr_ack");
    read_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS.POWER at ON");
    axil_write(REG_IRQ_STATUS, 32'h1);
    note($sformatf("%s: ON, initialisation done", what));
  endtask

  task automatic power_down(input string what);
    note($sformatf("%s: power-down requested", what));
    axil_write(REG_CONTROL, 32'h0);
    wait_status(32'h0, what);
    if (pwr_req !== 1'b0 || pwr_ack !== 1'b0) error("OFF with pwr_req or pwr_ack high");
    read_expect(REG_IRQ_STATUS, 32'h1, "IRQ_STATUS.POWER at OFF");
    axil_write(REG_IRQ_STATUS, 32'h1);
    note($sformatf("%s: OFF", what));
  endtask
