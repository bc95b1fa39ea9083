`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD_NS = 8.68;
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam int  HOLD_CYCLES = 8;         // of the slowest clock
  localparam int  WATCH_CYCLES = 40;       // of the slowest clock after release

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [63:0] fm_tdata = '0;
  logic        fm_tvalid = 1'b0;
  logic        fm_tlast = 1'b0;
  logic        fm_tuser = 1'b0;
  logic        fm_tready;
  logic [63:0] bp_tdata;
  logic        bp_tvalid;
  logic        bp_tlast;
  logic        bp_tuser;
  logic        bp_tready = 1'b1;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic        ahb_hwrite = 1'b0;
  logic        ahb_hready = 1'b1;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;

  batken_tpr dut (.*);

  // CLOCKS
  always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  always #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  always #(TCK_PERIOD_NS / 2.0) tck = ~tck;

  // CONTROL OUTPUTS
  logic [6:0] controls;
  assign controls = {fm_tready, bp_tvalid, bp_tlast, bp_tuser, ahb_hreadyout, ahb_hresp, tdo};
  string names [7] = '{"fm_tready", "bp_tvalid", "bp_tlast", "bp_tuser", "ahb_hreadyout", "ahb_hresp", "tdo"};

  bit    watching = 1'b0;
  string phase = "power-up";
  int    samples = 0;
  int    unknown = 0;
  int    status_faults = 0;

  // Sampled on both edges of the fastest clock
  always @(core_clk) begin
    if (watching) begin
      samples++;
      for (int i = 0; i < 7; i++) begin
        if ($isunknown(controls[6 - i])) begin
          unknown++;
          if (unknown <= 20) begin
            $error("%s: %s is %b at %0.1f ns", phase, names[i], controls[6 - i], $realtime);
          end
        end
      end
    end
  end

  task automatic wait_tck(int cycles);
    repeat (cycles) @(posedge tck);
  endtask

  // STATUS READ
  // Every STATUS bit, OUT_WAIT among them, must read its reset value
  task automatic check_status();
    int waited;

    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = 16'h0004;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    waited = 0;
    while (ahb_hreadyout !== 1'b1 && waited < 200) begin
      @(negedge hclk);
      waited++;
    end
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h0000_0001) begin
      status_faults++;
      $error("%s: STATUS read gave hreadyout %b hresp %b hrdata %h, expected 00000001", phase, ahb_hreadyout,
             ahb_hresp, ahb_hrdata);
    end
  endtask

  // RESETS
  // Each reset is released on a falling edge of its own clock, as a
  // synchronous release from the system would be.
  task automatic release_core();
    @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic release_fabric();
    @(negedge hclk);
    hresetn = 1'b1;
  endtask

  task automatic release_test();
    @(negedge tck);
    trst_n = 1'b1;
  endtask

  task automatic watch_reset(string name, int which);
    phase = {name, " held"};
    case (which)
      0: core_rst_n = 1'b0;
      1: hresetn = 1'b0;
      2: trst_n = 1'b0;
    endcase
    wait_tck(2);
    watching = 1'b1;
    wait_tck(HOLD_CYCLES);
    phase = {name, " released"};
    case (which)
      0: release_core();
      1: release_fabric();
      2: release_test();
    endcase
    wait_tck(WATCH_CYCLES);
    check_status();
  endtask

  // SEQUENCE
  initial begin
    // All three from power-up, then each alone
    wait_tck(2);
    watching = 1'b1;
    wait_tck(HOLD_CYCLES);
    phase = "all resets released";
    fork
      release_core();
      release_fabric();
      release_test();
    join
    wait_tck(WATCH_CYCLES);
    check_status();

    watch_reset("core reset", 0);
    watch_reset("fabric reset", 1);
    watch_reset("test reset", 2);

    watching = 1'b0;
    if (unknown == 0 && samples > 0 && status_faults == 0) begin
      $display("PASS xcheck: no unknown control output in %0d samples over 4 reset phases, STATUS 00000001 after each",
               samples);
    end else begin
      $display("FAIL xcheck: %0d unknown control outputs in %0d samples, %0d STATUS reads wrong", unknown, samples,
               status_faults);
      $error("xcheck failed");
    end
    $finish;
  end

  initial begin
    #1ms;
    $display("FAIL xcheck: watchdog");
    $error("xcheck failed");
    $finish;
  end

endmodule
