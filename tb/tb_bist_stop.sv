`timescale 1ns/1ps

// DESIGN UNDER TEST
`ifndef TPR_DUT
`define TPR_DUT batken_tpr
`endif
`ifndef TPR_BANKS
`define TPR_BANKS 8
`endif

module tb_bist_stop;

  // REGISTERS AND INSTRUCTIONS
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam int STATUS_BITS = `TPR_BANKS + 6;

  // CLOCKS
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real TCK_PERIOD_NS = 50.0;

  // SWEEP
  // Steps of 20 ps land on every coincidence of a tck edge with a core_clk
  // edge and halfway between, as in the back-to-back bench.
  localparam real PHASE_STEP_NS = 0.02;
  localparam int HOLD_CYCLES = 8;           // tck cycles in Run-Test/Idle before a stop
  localparam real TEST_RESET_LOW_NS = 2.0 * TCK_PERIOD_NS;
  localparam real WATCHDOG_NS = 5.0e7;

  // Late stops, in core cycles after the edge that sets the start bit: one
  // in each March phase (port A, port B, channel tables, coefficient table),
  // then every cycle across the end of a run, 16,006 cycles after the start
  // is taken
  localparam int PHASE_STOPS [4] = '{2000, 7000, 12000, 15600};
  localparam int END_FIRST = 15995;
  localparam int END_LAST = 16015;

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic [15:0] ahb_haddr = '0;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  wire         tdo;
  wire         fm_tready;
  wire  [63:0] bp_tdata;
  wire         bp_tvalid;
  wire         bp_tlast;
  wire         bp_tuser;
  wire  [7:0]  scan_out;

  `TPR_DUT dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fm_tdata      (64'h0),
    .fm_tvalid     (1'b0),
    .fm_tlast      (1'b0),
    .fm_tuser      (1'b0),
    .fm_tready     (fm_tready),
    .bp_tdata      (bp_tdata),
    .bp_tvalid     (bp_tvalid),
    .bp_tlast      (bp_tlast),
    .bp_tuser      (bp_tuser),
    .bp_tready     (1'b1),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (1'b0),
    .ahb_hready    (ahb_hreadyout),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'h0),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo)
  );

  int  errors = 0;
  int  clear_stops = 0;
  int  reset_stops = 0;
  int  completed_runs = 0;
  real period_ns = 8.68;

  function automatic void fail(input string message);
    errors++;
    $display("[%0t] ERROR %s", $realtime, message);
  endfunction

  // AHB-LITE READ
  // One transfer at a time, pins changing on the falling edge of hclk
  task automatic ahb_read(input logic [15:0] address, output logic [31:0] rdata);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge hclk);
    end
    if (ahb_hresp !== 1'b0) begin
      fail($sformatf("read %04h ended in ERROR", address));
    end
    rdata = ahb_hrdata;
    @(posedge hclk);
  endtask

  task automatic expect_bist_active(input bit expected, input string label);
    logic [31:0] status;
    ahb_read(ADDR_STATUS, status);
    if (status[2] !== expected) begin
      fail($sformatf("%s: STATUS %08h, BIST_ACTIVE expected %b", label, status, expected));
    end
  endtask

  // TEST CLOCK
  // The sweep stops tck low and starts it again at a chosen time after a
  // core_clk edge, the first rising edge at that time. IEEE 1149.1 lets tck
  // stop low in any state, Update-DR included.
  bit tck_running = 1'b1;
  bit tck_stopped = 1'b0;

  initial begin
    #(TCK_PERIOD_NS / 2.0);
    forever begin
      if (!tck_running) begin
        tck_stopped = 1'b1;
        wait (tck_running);
        tck_stopped = 1'b0;
      end
      tck = 1'b1;
      #(TCK_PERIOD_NS / 2.0);
      tck = 1'b0;
      #(TCK_PERIOD_NS / 2.0);
    end
  end

  task automatic stop_tck();
    tck_running = 1'b0;
    wait (tck_stopped);
  endtask

  task automatic start_tck(input real phase_ns);
    if (phase_ns > 0.0) begin
      #(phase_ns);
    end
    tck_running = 1'b1;
  endtask

  // TAP MASTER
  // tms and tdi change after the falling edge, and tdo is taken at the
  // rising edge, before the TAP loads its next bit.
  task automatic tap_step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    @(posedge tck);
    tdo_value = tdo;
    @(negedge tck);
  endtask

  task automatic tap_steps(input int count, input bit tms_value);
    bit tdo_value;
    repeat (count) tap_step(tms_value, 1'b0, tdo_value);
  endtask

  // From Run-Test/Idle through Shift-IR or Shift-DR to Exit1, bit 0 first
  task automatic tap_shift(input bit instruction, input int length, input logic [31:0] data_in,
                           output logic [31:0] data_out);
    bit tdo_value;
    tap_steps(1, 1'b1);
    if (instruction) begin
      tap_steps(1, 1'b1);
    end
    tap_steps(2, 1'b0);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo_value);
      data_out[i] = tdo_value;
    end
  endtask

  // Exit1 through Update to Run-Test/Idle
  task automatic tap_update();
    tap_steps(1, 1'b1);
    tap_steps(1, 1'b0);
  endtask

  task automatic tap_instruction(input logic [3:0] instruction);
    logic [31:0] captured;
    tap_shift(1'b1, 4, {28'h0, instruction}, captured);
    tap_update();
    if (captured[3:0] !== 4'b0001) begin
      fail($sformatf("TAP instruction capture %04b, expected 0001", captured[3:0]));
    end
  endtask

  task automatic tap_status(output logic [STATUS_BITS-1:0] status);
    logic [31:0] captured;
    tap_instruction(IR_MBIST_STATUS);
    tap_shift(1'b0, STATUS_BITS, 32'h0, captured);
    tap_update();
    status = captured[STATUS_BITS-1:0];
    tap_instruction(IR_MBIST_CTRL);
  endtask

  // Sets the start bit and returns the time of its Update-DR edge
  task automatic bist_start(output real start_ns);
    logic [31:0] captured;
    tap_shift(1'b0, 1, 32'h1, captured);
    tap_steps(1, 1'b1);
    tms = 1'b0;
    @(posedge tck);
    start_ns = $realtime;
    @(negedge tck);
  endtask

  task automatic expect_running(input string label);
    logic [STATUS_BITS-1:0] status;
    tap_status(status);
    if (status[2:0] !== 3'b100) begin
      fail($sformatf("%s: MBIST_STATUS %b, expected running", label, status));
    end
    expect_bist_active(1'b1, label);
  endtask

  // Running must be 0 and nothing refused. A stop that meets the end of a
  // run may leave done at 1, and then every macro must have passed.
  task automatic expect_stopped(input string label, input bit done_allowed);
    logic [STATUS_BITS-1:0] status;
    tap_status(status);
    if (status[2:1] !== 2'b00 || (status[0] !== 1'b0 && !done_allowed)) begin
      fail($sformatf("%s: MBIST_STATUS %b, expected stopped", label, status));
    end else if (status[0] === 1'b1) begin
      completed_runs++;
      if (status[STATUS_BITS-1:3] !== '0) begin
        fail($sformatf("%s: MBIST_STATUS %b, a macro failed", label, status));
      end
    end
    expect_bist_active(1'b0, label);
  endtask

  // STOPS
  // The start bit is cleared by a scan into Update-DR with tck then stopped,
  // and the edge that leaves Update-DR comes phase_ns after a core_clk edge,
  // at least after_cycles core periods past the start.
  task automatic stop_by_clear(input real phase_ns, input real start_ns, input int after_cycles);
    logic [31:0] captured;
    tap_shift(1'b0, 1, 32'h0, captured);
    tap_steps(1, 1'b1);
    stop_tck();
    tms = 1'b0;
    do begin
      @(posedge core_clk);
    end while ($realtime < start_ns + period_ns * after_cycles);
    start_tck(phase_ns);
    @(negedge tck);
    clear_stops++;
  endtask

  // trst_n falls phase_ns after a core_clk edge. The TAP then holds
  // Test-Logic-Reset for two rising edges and IDCODE is selected again.
  task automatic stop_by_reset(input real phase_ns);
    @(posedge core_clk);
    if (phase_ns > 0.0) begin
      #(phase_ns);
    end
    trst_n = 1'b0;
    #(TEST_RESET_LOW_NS);
    @(negedge tck);
    trst_n = 1'b1;
    tap_steps(3, 1'b1);
    tap_steps(1, 1'b0);
    tap_instruction(IR_MBIST_CTRL);
    reset_stops++;
  endtask

  // MAIN
  initial begin
    real start_ns;
    int steps;
    int late_stops;
    real phase;

    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
    join_none
    fork
      begin
        #(WATCHDOG_NS);
        $display("[%0t] ERROR watchdog expired", $realtime);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    // Resets
    #(10 * TCK_PERIOD_NS);
    trst_n = 1'b1;
    @(negedge hclk);
    hresetn = 1'b1;
    core_rst_n = 1'b1;
    @(negedge tck);
    tap_steps(3, 1'b1);
    tap_steps(1, 1'b0);
    tap_instruction(IR_MBIST_CTRL);

    // Phase sweep
    // At each step one run is stopped by clearing the start bit and one by
    // trst_n, each after zero to seven idle tck cycles past the status read.
    steps = int'(period_ns / PHASE_STEP_NS);
    for (int step = 0; step < steps; step++) begin
      phase = PHASE_STEP_NS * step;

      bist_start(start_ns);
      expect_running("before the cleared start bit");
      tap_steps(step % HOLD_CYCLES, 1'b0);
      stop_by_clear(phase, start_ns, 0);
      expect_stopped("after the cleared start bit", 1'b0);

      bist_start(start_ns);
      expect_running("before trst_n");
      tap_steps(step % HOLD_CYCLES, 1'b0);
      stop_by_reset(phase);
      expect_stopped("after trst_n", 1'b0);
    end

    // Late stops, their phases spread over the core period
    late_stops = PHASE_STOPS.size() + END_LAST - END_FIRST + 1;
    foreach (PHASE_STOPS[i]) begin
      bist_start(start_ns);
      stop_by_clear(period_ns * i / late_stops, start_ns, PHASE_STOPS[i]);
      expect_stopped($sformatf("after a stop %0d cycles into the run", PHASE_STOPS[i]), 1'b0);
    end
    for (int cycles = END_FIRST; cycles <= END_LAST; cycles++) begin
      bist_start(start_ns);
      stop_by_clear(period_ns * (PHASE_STOPS.size() + cycles - END_FIRST) / late_stops, start_ns, cycles);
      expect_stopped($sformatf("after a stop %0d cycles into the run", cycles), 1'b1);
    end

    repeat (2) @(posedge hclk);
    $display("%0d stops by the start bit, %0d by trst_n, %0d runs completed before their stop",
             clear_stops, reset_stops, completed_runs);
    if (completed_runs == 0 || completed_runs == END_LAST - END_FIRST + 1) begin
      fail("the late stops do not straddle the end of a run");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
