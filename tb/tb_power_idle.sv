// Idle run for power: the design configured and running, with no stream.
`timescale 1ns/1ps

// The design file's bench define TPR_DUT names another level's top
`ifndef TPR_DUT
`define TPR_DUT batken_tpr
`endif

module tb_power_idle;

  // REGISTER MAP
  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_PLANES = 16'h0008;
  localparam logic [15:0] ADDR_TILES = 16'h000C;
  localparam logic [15:0] COEF_BASE = 16'h1000;
  localparam logic [15:0] CHAN_BASE = 16'h4000;

  // CLOCKS
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real TCK_PERIOD_NS = 50.0;

  // RUN LENGTHS
  localparam int SETTLE_CYCLES = 200;      // after RUN, before the window
  localparam int AHB_WAIT_LIMIT = 400;
  localparam int IDLE_POLLS = 100;

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [63:0] fm_tdata = '0;
  logic        fm_tvalid = 1'b0;
  logic        fm_tlast = 1'b0;
  logic        fm_tuser = 1'b0;
  wire         fm_tready;
  wire  [63:0] bp_tdata;
  wire         bp_tvalid;
  wire         bp_tlast;
  wire         bp_tuser;
  logic        bp_tready = 1'b1;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic        ahb_hwrite = 1'b0;
  wire         ahb_hready;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;
  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  wire         tdo;

  // The design is the only slave on the bus
  assign ahb_hready = ahb_hreadyout;

  `TPR_DUT dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fm_tdata      (fm_tdata),
    .fm_tvalid     (fm_tvalid),
    .fm_tlast      (fm_tlast),
    .fm_tuser      (fm_tuser),
    .fm_tready     (fm_tready),
    .bp_tdata      (bp_tdata),
    .bp_tvalid     (bp_tvalid),
    .bp_tlast      (bp_tlast),
    .bp_tuser      (bp_tuser),
    .bp_tready     (bp_tready),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo)
  );

  // RUN STATE
  real         core_period_ns = 8.68;
  int          idle_cycles = 2000;
  string       vcd_file = "";
  int          error_count = 0;
  bit          in_window = 1'b0;
  logic [63:0] case_config [0:7];
  logic [63:0] coef_table [0:63];
  logic [63:0] chan_table [0:1023];

  task automatic fail(input string message);
    error_count++;
    $display("[%0t] ERROR %s", $realtime, message);
  endtask

  // AHB-LITE MASTER
  // Inputs change on the falling edge of hclk. Returns 1 on an OKAY response.
  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit okay);
    int waited;

    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;

    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = write ? wdata : 32'h0;
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < AHB_WAIT_LIMIT) begin
      @(negedge hclk);
      waited++;
    end
    okay = (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0);
    rdata = ahb_hrdata;
    if (!okay) begin
      fail($sformatf("%s of %04h ended with hreadyout %b hresp %b after %0d waits",
                     write ? "write" : "read", address, ahb_hreadyout, ahb_hresp, waited));
    end
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit okay;

    ahb_transfer(1'b1, address, data, rdata, okay);
  endtask

  task automatic read_status(output logic [31:0] status);
    bit okay;

    ahb_transfer(1'b0, ADDR_STATUS, 32'h0, status, okay);
  endtask

  // Low half first, then the high half that commits the entry
  task automatic write_entry(input logic [15:0] address, input logic [63:0] word);
    write_register(address, word[31:0]);
    write_register(address + 16'd4, word[63:32]);
  endtask

  // CONFIGURATION
  // The helical case's tables, as a host loads them before a run
  task automatic configure();
    int planes;
    int tiles;

    $readmemh("tests/cases/helical/config.hex", case_config);
    $readmemh("tests/cases/helical/coef.hex", coef_table);
    $readmemh("tests/cases/helical/chan.hex", chan_table);
    planes = int'(case_config[0]);
    tiles = int'(case_config[1]);
    write_register(ADDR_PLANES, planes);
    write_register(ADDR_TILES, tiles);
    for (int p = 0; p < planes; p++) begin
      write_entry(COEF_BASE + 16'(8 * p), coef_table[p]);
    end
    for (int n = 0; n < 32 * tiles; n++) begin
      write_entry(CHAN_BASE + 16'(8 * n), chan_table[n]);
    end
    write_register(ADDR_CTRL, 32'h1);
  endtask

  task automatic wait_idle(input string label);
    logic [31:0] status;
    int polls;

    polls = 0;
    status = '0;
    while (polls < IDLE_POLLS) begin
      read_status(status);
      if (status[0] === 1'b1) begin
        break;
      end
      polls++;
    end
    if (status[0] !== 1'b1 || status[1] !== 1'b0) begin
      fail($sformatf("%s: STATUS %08h, expected IDLE and no FRAME_ERR", label, status));
    end
  endtask

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 8.68;
    end
    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
      forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
    join_none
  end

  // WINDOW CHECKS
  // Nothing may leave and the intake must be known while the stream rests
  always @(posedge core_clk) begin
    if (in_window) begin
      if (bp_tvalid !== 1'b0) begin
        fail($sformatf("bp_tvalid is %b in the idle window", bp_tvalid));
      end
      if ($isunknown(fm_tready)) begin
        fail("fm_tready is unknown in the idle window");
      end
    end
  end

  // MAIN
  initial begin
    real start_ns;
    real end_ns;

    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("vcd=%s", vcd_file));
    if (vcd_file != "") begin
      $dumpfile(vcd_file);
      $dumpvars(1, dut);
      $dumpoff;
    end

    // Resets
    #(10 * TCK_PERIOD_NS);
    @(negedge tck);
    trst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);

    configure();
    wait_idle("after RUN");
    repeat (SETTLE_CYCLES) @(negedge core_clk);

    // Idle window from one rising edge to the edge idle_cycles later
    @(posedge core_clk);
    start_ns = $realtime;
    in_window = 1'b1;
    if (vcd_file != "") begin
      $dumpon;
    end
    repeat (idle_cycles) @(posedge core_clk);
    end_ns = $realtime;
    in_window = 1'b0;
    @(negedge core_clk);
    if (vcd_file != "") begin
      $dumpoff;
    end

    $display("POWER dump_start_ns %0.3f", start_ns);
    $display("POWER dump_end_ns %0.3f", $realtime);
    $display("FIGURE idle_start_ns %0.3f", start_ns);
    $display("FIGURE idle_end_ns %0.3f", end_ns);
    $display("FIGURE idle_cycles %0d", idle_cycles);
    wait_idle("after the window");
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
