// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 17;
  localparam real PERIOD_NS = 40.0;
  localparam int MAX_LENGTH = 4096;
  localparam int REPORT_LIMIT = 20;

  // Ports of the top, all quiet but test mode, scan enable and the released resets
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axil_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [16:0] scan_in = '0;
  wire [16:0] scan_out;

  logic [31:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tuser = 1'b0;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  wire m_axis_tlast;
  wire [1:0] m_axis_tuser;

  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;

  wire pwr_req;
  logic pwr_ack = 1'b1;
  wire irq;

  jbig2_cls dut (.*);

  // Run both clocks in phase, as the tester does
  always #(PERIOD_NS / 2) clk = ~clk;
  always #(PERIOD_NS / 2) axil_clk = ~axil_clk;

  int length [CHAINS];
  int checked [CHAINS];
  int errors = 0;
  int segment;
  int total;
  bit stream [CHAINS][];

  typedef enum {RANDOM, ONES, ZEROS, PAIRS, RANDOM_AGAIN} pattern_t;
  localparam int PATTERNS = 5;

  // Give each chain its own bit for a cycle of a pattern
  function automatic bit pattern_bit(pattern_t pattern, int chain, int cycle);
    case (pattern)
      ONES: return 1'b1;
      ZEROS: return 1'b0;
      PAIRS: return ((cycle + chain) / 2) % 2;
      default: return $urandom_range(1);
    endcase
  endfunction

  initial begin
    automatic int seed;
    automatic int longest = 0;
    automatic int start_ones = 0;
    automatic int start_unknown = 0;
    automatic pattern_t pattern;

    // Read the chain lengths of the layout
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "SCAN FAIL: no length given for chain %0d", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "SCAN FAIL: chain %0d has a length of %0d", chain, length[chain]);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // Make the streams, each pattern longer than every chain so that the ones fill them all
    segment = longest + 8;
    total = PATTERNS * segment;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = new[total];
      for (int cycle = 0; cycle < total; cycle++) begin
        stream[chain][cycle] = pattern_bit(pattern_t'(cycle / segment), chain, cycle);
      end
    end
    $display("SCAN %0d chains of %0d to %0d flops, %0d cycles in %0d patterns of %0d, seed %0d",
      CHAINS, length.min()[0], longest, total, PATTERNS, segment, seed);

    // Shift, sampling each output before its input changes at the falling edge
    for (int cycle = 0; cycle < total; cycle++) begin
      @(negedge clk);
      if (cycle % segment == 0) begin
        pattern = pattern_t'(cycle / segment);
        $display("SCAN %0t ns: cycle %0d, pattern %s, %0d mismatches so far",
          $time, cycle, pattern.name(), errors);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          if (scan_out[chain] !== stream[chain][cycle - length[chain]]) begin
            errors++;
            if (errors <= REPORT_LIMIT) begin
              $display("SCAN mismatch: chain %0d, cycle %0d, scan_out %b, expected %b",
                chain, cycle, scan_out[chain], stream[chain][cycle - length[chain]]);
            end
          end else begin
            checked[chain]++;
          end
        end else if (scan_out[chain] === 1'b1) begin
          start_ones++;
        end else if (scan_out[chain] !== 1'b0) begin
          start_unknown++;
        end
        scan_in[chain] = stream[chain][cycle];
      end

      // Show the sequencer's test overrides while chain 16 holds only ones
      if (cycle == 2 * segment - 1) begin
        $display("SCAN %0t ns: every flop holds 1, pwr_req %b", $time, pwr_req);
      end
    end

    $display("SCAN start state: %0d ones and %0d unknown bits came out ahead of the patterns",
      start_ones, start_unknown);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN chain %2d: length %4d, %5d bits checked", chain, length[chain], checked[chain]);
    end
    if (errors > 0) begin
      $error("SCAN FAIL: %0d mismatches", errors);
      $finish;
    end
    $display("SCAN PASS: %0d chains shifted their lengths exactly", CHAINS);
    $finish;
  end

endmodule
