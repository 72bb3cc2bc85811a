// AXI4-Lite slave and register file

module axil_slave #(
    parameter NUM_LANES = 16,
    parameter REVISION = 1
) (
    input  wire        clk,
    input  wire        rst_n,

    // Byte offsets within a word are ignored
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] s_axil_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        s_axil_awvalid,
    output wire        s_axil_awready,
    input  wire [31:0] s_axil_wdata,
    input  wire [3:0]  s_axil_wstrb,
    input  wire        s_axil_wvalid,
    output wire        s_axil_wready,
    output wire [1:0]  s_axil_bresp,
    output reg         s_axil_bvalid,
    input  wire        s_axil_bready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [11:0] s_axil_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        s_axil_arvalid,
    output reg         s_axil_arready,
    output reg  [31:0] s_axil_rdata,
    output wire [1:0]  s_axil_rresp,
    output reg         s_axil_rvalid,
    input  wire        s_axil_rready,
    output reg         irq,

    output reg         power_wanted,
    input  wire [1:0]  power_state,
    input  wire        power_event,

    input  wire        core_idle,
    input  wire        core_page_open,
    input  wire        core_init_done,
    input  wire [4:0]  flags,
    input  wire [31:0] reg_rdata,
    output reg  [7:0]  cfg_width,
    output reg  [12:0] cfg_height,
    output reg  [20:0] cfg_tolerance,
    output wire [29:0] cfg_threshold,
    output reg         counter_clear,
    output reg  [4:0]  flag_clear,
    output wire [2:0]  reg_addr,
    output wire        full_clear,
    output wire        full_select
);

    // Word addresses
    localparam [9:0] ID         = 10'd0;
    localparam [9:0] CONFIG     = 10'd1;
    localparam [9:0] CONTROL    = 10'd2;
    localparam [9:0] STATUS     = 10'd3;
    localparam [9:0] WIDTH      = 10'd4;
    localparam [9:0] HEIGHT     = 10'd5;
    localparam [9:0] TOLERANCE  = 10'd6;
    localparam [9:0] THRESHOLD  = 10'd7;
    localparam [9:0] IRQ_ENABLE = 10'd8;
    localparam [9:0] IRQ_STATUS = 10'd9;
    localparam [9:0] FLAGS      = 10'd10;
    localparam [9:0] COMPONENTS = 10'd12;
    localparam [9:0] DICTIONARY = 10'd18;

    // The low byte of the version counts metal revisions
    localparam [31:0] ID_VALUE = REVISION >= 1 ? 32'h4A420101 : 32'h4A420100;
    localparam [7:0]  LANES    = NUM_LANES;

    reg         write_ready;
    reg         read_wait;
    reg  [9:0]  read_word;
    reg  [13:0] match;
    reg  [13:0] refine;
    reg  [2:0]  irq_enable;
    reg         power_irq;
    reg  [31:0] read_value;

    // Write decode
    wire [9:0]  write_word = s_axil_awaddr[11:2];
    wire        write_fire = write_ready & s_axil_awvalid & s_axil_wvalid;
    wire [31:0] write_mask = {{8{s_axil_wstrb[3]}}, {8{s_axil_wstrb[2]}}, {8{s_axil_wstrb[1]}}, {8{s_axil_wstrb[0]}}};
    /* verilator lint_off UNUSEDSIGNAL */
    wire [31:0] write_bits = s_axil_wdata & write_mask;
    /* verilator lint_on UNUSEDSIGNAL */
    wire        write_control = write_fire & (write_word == CONTROL);
    wire        write_irq_status = write_fire & (write_word == IRQ_STATUS);
    wire        write_flags = write_fire & (write_word == FLAGS);

    // Read decode
    wire       read_fire = s_axil_arready & s_axil_arvalid;
    wire       read_counter = (read_word >= COMPONENTS) & (read_word <= DICTIONARY);
    wire       read_core = read_counter | (read_word == FLAGS);
    wire       flags_error = REVISION >= 1 ? |flags[4:1] : |flags[3:1];
    wire [2:0] irq_status = {flags_error, flags[0], power_irq};

    assign s_axil_awready = write_ready;
    assign s_axil_wready = write_ready;
    assign s_axil_bresp = 2'b00;
    assign s_axil_rresp = 2'b00;
    assign cfg_threshold = {refine, 2'b00, match};
    assign reg_addr = {read_word[4], read_word[1:0]};

    // Write channel
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ready <= 1'b0;
            s_axil_bvalid <= 1'b0;
        end else if (write_ready) begin
            write_ready <= 1'b0;
            s_axil_bvalid <= write_fire;
        end else if (s_axil_bvalid) begin
            s_axil_bvalid <= ~s_axil_bready;
        end else begin
            write_ready <= s_axil_awvalid & s_axil_wvalid;
        end
    end

    // Registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_wanted <= 1'b0;
            cfg_width <= 8'd32;
            cfg_height <= 13'd64;
            cfg_tolerance <= {5'd2, 6'd8, 10'd64};
            match <= 14'd40;
            refine <= 14'd120;
            irq_enable <= 3'd0;
        end else if (write_fire) begin
            case (write_word)
                CONTROL: begin
                    power_wanted <= (power_wanted & ~write_mask[0]) | write_bits[0];
                end
                WIDTH: begin
                    cfg_width <= (cfg_width & ~write_mask[7:0]) | write_bits[7:0];
                end
                HEIGHT: begin
                    cfg_height <= (cfg_height & ~write_mask[12:0]) | write_bits[12:0];
                end
                TOLERANCE: begin
                    cfg_tolerance <= (cfg_tolerance & ~write_mask[20:0]) | write_bits[20:0];
                end
                THRESHOLD: begin
                    match <= (match & ~write_mask[13:0]) | write_bits[13:0];
                    refine <= (refine & ~write_mask[29:16]) | write_bits[29:16];
                end
                IRQ_ENABLE: begin
                    irq_enable <= (irq_enable & ~write_mask[2:0]) | write_bits[2:0];
                end
                default: begin
                end
            endcase
        end
    end

    // Clear pulses and interrupt
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            counter_clear <= 1'b0;
            flag_clear <= 5'd0;
            power_irq <= 1'b0;
            irq <= 1'b0;
        end else begin
            counter_clear <= write_control & write_bits[1];
            // Clear only flags that a read at this handshake shows, so that an event at the same edge stays set
            flag_clear <= write_bits[4:0] & {5{write_flags}} & flags;
            power_irq <= power_event | (power_irq & ~(write_irq_status & write_bits[0]));
            irq <= |(irq_status & irq_enable);
        end
    end

    // Read multiplexer
    always @(*) begin
        case (read_word)
            ID: read_value = ID_VALUE;
            CONFIG: read_value = {24'd0, LANES};
            CONTROL: read_value = {31'd0, power_wanted};
            STATUS: read_value = {27'd0, core_init_done, core_page_open, core_idle, power_state};
            WIDTH: read_value = {24'd0, cfg_width};
            HEIGHT: read_value = {19'd0, cfg_height};
            TOLERANCE: read_value = {11'd0, cfg_tolerance};
            THRESHOLD: read_value = {2'd0, cfg_threshold};
            IRQ_ENABLE: read_value = {29'd0, irq_enable};
            IRQ_STATUS: read_value = {29'd0, irq_status};
            FLAGS: read_value = {27'd0, flags};
            default: read_value = 32'd0;
        endcase
    end

    // Read channel
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            s_axil_arready <= 1'b0;
            read_wait <= 1'b0;
            read_word <= 10'd0;
            s_axil_rvalid <= 1'b0;
            s_axil_rdata <= 32'd0;
        end else if (s_axil_arready) begin
            s_axil_arready <= 1'b0;
            // Sample at the handshake so that a write in the same cycle is not seen
            if (read_fire) begin
                s_axil_rdata <= read_value;
                read_wait <= read_core;
                s_axil_rvalid <= ~read_core;
            end
        end else if (read_wait) begin
            // Core registers answer a cycle later, counters through reg_addr
            read_wait <= 1'b0;
            s_axil_rvalid <= 1'b1;
            if (read_counter) begin
                s_axil_rdata <= reg_rdata;
            end else if (REVISION >= 1 && read_word == FLAGS) begin
                // FLAGS.FULL comes from the core on bit 5
                s_axil_rdata[5] <= reg_rdata[5];
            end
        end else if (s_axil_rvalid) begin
            s_axil_rvalid <= ~s_axil_rready;
        end else if (s_axil_arvalid) begin
            s_axil_arready <= 1'b1;
            read_word <= s_axil_araddr[11:2];
        end
    end

    // FLAGS.FULL lives in the core, whose ports are those of release 1.1
    // The reserved THRESHOLD bits 15:14 of the core port carry its read select and clear request.
    generate
        if (REVISION >= 1) begin : gen_full
            reg clear;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    clear <= 1'b0;
                end else begin
                    clear <= write_bits[5] & write_flags;
                end
            end

            assign full_clear = clear;
            assign full_select = read_word == FLAGS;
        end else begin : gen_no_full
            assign full_clear = 1'b0;
            assign full_select = 1'b0;
        end
    endgenerate

endmodule
