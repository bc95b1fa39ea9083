`timescale 1ns/1ps

// DESIGN UNDER TEST
`ifndef TPR_DUT
`define TPR_DUT batken_tpr
`endif
`ifndef TPR_CONFIG
`define TPR_CONFIG 00000002
`endif

module tb_ahb_back_to_back;

  // REGISTER MAP
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_PLANES = 16'h0008;
  localparam logic [15:0] ADDR_TILES = 16'h000C;
  localparam logic [15:0] ADDR_CONFIG = 16'h0010;
  localparam logic [15:0] ADDR_UNMAPPED = 16'h0020;
  localparam logic [15:0] COEF_BASE = 16'h1000;
  localparam logic [15:0] CHAN_BASE = 16'h4000;
  localparam logic [31:0] CONFIG_VALUE = 32'h`TPR_CONFIG;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_0001;
  localparam int RESET_PLANES = 48;
  localparam int RESET_TILES = 24;

  // CLOCKS
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real TCK_PERIOD_NS = 50.0;

  // SEQUENCES
  localparam int SEQUENCES = 200;
  localparam int RESET_TRIALS = 160;
  localparam real RESET_STEP_NS = 3.3;      // a divisor of neither clock period
  localparam real RESET_LOW_NS = 80.0;      // at least three hclk periods
  localparam int RESPONSE_LIMIT = 100;
  localparam real WATCHDOG_NS = 5.0e7;

  // PHASE SWEEPS
  // Steps of 20 ps land on every coincidence of the two clocks' edges (a
  // multiple of 40 ps at 8.68 ns and of 2.5 ns at 7.5 ns) and halfway between.
  localparam real PHASE_STEP_NS = 0.02;
  localparam real RESET_OFFSET_STEP_NS = 5.0;
  localparam real RESET_SPAN_NS = 230.0;    // past the longest transfer

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b0;
  logic        ahb_hsel = 1'b0;
  logic        ahb_hwrite = 1'b0;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire         ahb_hreadyout;
  wire         ahb_hresp;
  wire  [31:0] ahb_hrdata;
  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  wire         fm_tready;
  wire  [63:0] bp_tdata;
  wire         bp_tvalid;
  wire         bp_tlast;
  wire         bp_tuser;
  wire  [7:0]  scan_out;
  wire         tdo;

  // The design is the only slave, so the bus ready is its own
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
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hreadyout),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .tck           (tck),
    .trst_n        (trst_n),
    .tms           (1'b1),
    .tdi           (1'b0),
    .tdo           (tdo)
  );

  // TRANSFERS
  typedef enum int {
    OKAY,
    ERROR,
    EITHER                                  // a core reset may cut it
  } outcome_t;

  typedef struct {
    bit          write;
    logic [15:0] address;
    logic [31:0] wdata;
    logic [2:0]  size;
    outcome_t    outcome;
    bit          check_data;
    logic [31:0] rdata;
  } transfer_t;

  transfer_t queue [$];
  int        errors = 0;
  int        completed = 0;
  int        back_to_back = 0;
  int        error_responses = 0;
  real       period_ns = 8.68;

  function automatic void fail(input string message);
    errors++;
    $display("[%0t] ERROR %s", $realtime, message);
  endfunction

  function automatic void queue_read(input logic [15:0] address, input outcome_t outcome,
                                     input bit check_data = 1'b0, input logic [31:0] rdata = '0);
    transfer_t t;
    t.write = 1'b0;
    t.address = address;
    t.wdata = '0;
    t.size = 3'd2;
    t.outcome = outcome;
    t.check_data = check_data;
    t.rdata = rdata;
    queue.push_back(t);
  endfunction

  function automatic void queue_write(input logic [15:0] address, input logic [31:0] wdata,
                                      input outcome_t outcome, input logic [2:0] size = 3'd2);
    transfer_t t;
    t.write = 1'b1;
    t.address = address;
    t.wdata = wdata;
    t.size = size;
    t.outcome = outcome;
    t.check_data = 1'b0;
    t.rdata = '0;
    queue.push_back(t);
  endfunction

  // FABRIC CLOCK
  // The sweeps stop hclk low while the bus is idle and start it again at a
  // chosen time after a core_clk edge, the first rising edge at that time.
  bit hclk_running = 1'b1;
  bit hclk_stopped = 1'b0;

  initial begin
    #(HCLK_PERIOD_NS / 2.0);
    forever begin
      if (!hclk_running) begin
        hclk_stopped = 1'b1;
        wait (hclk_running);
        hclk_stopped = 1'b0;
      end
      hclk = 1'b1;
      #(HCLK_PERIOD_NS / 2.0);
      hclk = 1'b0;
      #(HCLK_PERIOD_NS / 2.0);
    end
  end

  // The probe takes the first period after a restart as slow, so no address
  // phase comes before the third rising edge.
  task automatic restart_hclk(input real phase_ns);
    hclk_running = 1'b0;
    wait (hclk_stopped);
    @(posedge core_clk);
    if (phase_ns > 0.0) begin
      #(phase_ns);
    end
    hclk_running = 1'b1;
    repeat (2) @(posedge hclk);
  endtask

  // REGISTER AND TABLE SHADOWS
  // Updated as transfers are queued, since they complete in queue order
  int          planes_value = RESET_PLANES;
  int          tiles_value = RESET_TILES;
  logic [63:0] coef_value [int];
  logic [63:0] chan_value [int];
  bit          staged_valid = 1'b0;
  logic [15:0] staged_address = '0;        // the entry's low half
  logic [31:0] staged_word = '0;

  function automatic void reset_shadows();
    planes_value = RESET_PLANES;
    tiles_value = RESET_TILES;
    staged_valid = 1'b0;
  endfunction

  function automatic void queue_table_low(input logic [15:0] address);
    logic [31:0] word;
    word = $urandom;
    queue_write(address, word, OKAY);
    staged_valid = 1'b1;
    staged_address = address;
    staged_word = word;
  endfunction

  // A high half commits a staged low half of its own entry and fails otherwise
  function automatic void queue_table_high(input logic [15:0] address);
    logic [31:0] word;
    int index;
    word = $urandom;
    if (staged_valid && staged_address == address - 16'd4) begin
      queue_write(address, word, OKAY);
      staged_valid = 1'b0;
      if (address >= CHAN_BASE) begin
        index = (address - CHAN_BASE) >> 3;
        chan_value[index] = {word, staged_word};
      end else begin
        index = (address - COEF_BASE) >> 3;
        coef_value[index] = {word, staged_word};
      end
    end else begin
      queue_write(address, word, ERROR);
    end
  endfunction

  function automatic void queue_table_read(input logic [15:0] address, input outcome_t outcome = OKAY);
    int index;
    bit known;
    logic [63:0] entry;
    if (address >= CHAN_BASE) begin
      index = (address - CHAN_BASE) >> 3;
      known = chan_value.exists(index);
      entry = known ? chan_value[index] : '0;
    end else begin
      index = (address - COEF_BASE) >> 3;
      known = coef_value.exists(index);
      entry = known ? coef_value[index] : '0;
    end
    queue_read(address, outcome, known, address[2] ? entry[63:32] : entry[31:0]);
  endfunction

  // One transfer drawn from every kind the port takes, with its outcome
  function automatic void queue_random();
    logic [15:0] entry;
    int value;
    entry = ($urandom_range(1) == 0) ? COEF_BASE + 16'(8 * $urandom_range(63))
                                     : CHAN_BASE + 16'(8 * $urandom_range(1023));
    case ($urandom_range(11))
      0: queue_read(ADDR_CONFIG, OKAY, 1'b1, CONFIG_VALUE);
      1: queue_read(ADDR_STATUS, OKAY, 1'b1, STATUS_IDLE);
      2: queue_read(ADDR_PLANES, OKAY, 1'b1, 32'(planes_value));
      3: queue_read(ADDR_TILES, OKAY, 1'b1, 32'(tiles_value));
      4: begin
        value = $urandom_range(127);
        queue_write(ADDR_PLANES, 32'(value), OKAY);
        planes_value = value;
      end
      5: begin
        value = $urandom_range(63);
        queue_write(ADDR_TILES, 32'(value), OKAY);
        tiles_value = value;
      end
      6: begin
        queue_table_low(entry);
        queue_table_high(entry + 16'd4);
      end
      7: queue_table_read(entry + 16'(4 * $urandom_range(1)));
      8: queue_table_high(($urandom_range(1) == 0 && staged_valid) ? staged_address + 16'd4 : entry + 16'd4);
      9: queue_read(ADDR_UNMAPPED, ERROR);
      10: queue_write(ADDR_PLANES, $urandom, ERROR, 3'd1);
      default: queue_table_low(entry);
    endcase
  endfunction

  // ACCESS KINDS
  // Every path through the slave and the register file. Size and alignment
  // errors are answered by the fabric side alone, the other two errors by the
  // core, and a table read is the longest of the core's responses.
  typedef enum int {
    REGISTER_READ,
    REGISTER_WRITE,
    TABLE_LOW,
    TABLE_HIGH,
    TABLE_READ,
    SIZE_ERROR,
    UNMAPPED_ERROR,
    UNSTAGED_ERROR
  } access_t;

  localparam int ACCESS_KINDS = 8;
  int access_count = 0;                     // rotates registers and error forms

  function automatic logic [15:0] random_entry();
    return ($urandom_range(1) == 0) ? COEF_BASE + 16'(8 * $urandom_range(63))
                                    : CHAN_BASE + 16'(8 * $urandom_range(1023));
  endfunction

  function automatic void queue_access(input access_t kind);
    logic [15:0] entry;
    int value;
    access_count++;
    entry = random_entry();
    case (kind)
      REGISTER_READ: begin
        case (access_count % 4)
          0: queue_read(ADDR_CONFIG, OKAY, 1'b1, CONFIG_VALUE);
          1: queue_read(ADDR_STATUS, OKAY, 1'b1, STATUS_IDLE);
          2: queue_read(ADDR_PLANES, OKAY, 1'b1, 32'(planes_value));
          default: queue_read(ADDR_TILES, OKAY, 1'b1, 32'(tiles_value));
        endcase
      end
      REGISTER_WRITE: begin
        case (access_count % 3)
          0: begin
            value = $urandom_range(127);
            queue_write(ADDR_PLANES, 32'(value), OKAY);
            planes_value = value;
          end
          1: begin
            value = $urandom_range(63);
            queue_write(ADDR_TILES, 32'(value), OKAY);
            tiles_value = value;
          end
          default: queue_write(ADDR_STATUS, 32'h0000_001A, OKAY);
        endcase
      end
      TABLE_LOW: queue_table_low(entry);
      TABLE_HIGH: queue_table_high(staged_valid ? staged_address + 16'd4 : entry + 16'd4);
      TABLE_READ: queue_table_read(entry + 16'(4 * $urandom_range(1)));
      SIZE_ERROR: begin
        if (access_count % 2 == 0) begin
          queue_write(ADDR_PLANES, $urandom, ERROR, 3'd1);
        end else begin
          queue_read(ADDR_STATUS + 16'd2, ERROR);
        end
      end
      UNMAPPED_ERROR: begin
        if (access_count % 2 == 0) begin
          queue_read(ADDR_UNMAPPED, ERROR);
        end else begin
          queue_write(16'h2000, $urandom, ERROR);
        end
      end
      default: begin
        while (staged_valid && entry == staged_address) begin
          entry = random_entry();
        end
        queue_table_high(entry + 16'd4);
      end
    endcase
  endfunction

  // Every ordered pair of kinds, back to back. A high half that should
  // commit gets a low half staged before the pair unless its first access
  // stages one. Two commits in a row cannot both succeed, so the second of
  // that pair ends in ERROR.
  function automatic void queue_pairs();
    access_t first;
    access_t second;
    for (int i = 0; i < ACCESS_KINDS; i++) begin
      for (int j = 0; j < ACCESS_KINDS; j++) begin
        first = access_t'(i);
        second = access_t'(j);
        if (!staged_valid && (first == TABLE_HIGH || (second == TABLE_HIGH && first != TABLE_LOW))) begin
          queue_access(TABLE_LOW);
        end
        queue_access(first);
        queue_access(second);
      end
    end
  endfunction

  // AHB-LITE MASTER
  // Pins change on the falling edge of hclk. The next address is on the bus
  // in the data phase of the one before, so it is taken at the edge that ends
  // that transfer, also in the second cycle of an ERROR response.
  transfer_t address_transfer;
  transfer_t data_transfer;
  bit        address_valid = 1'b0;
  bit        data_valid = 1'b0;
  bit        data_started = 1'b0;
  bit        data_error_seen = 1'b0;
  int        data_waits = 0;
  bit        master_busy = 1'b0;
  event      address_taken;

  function automatic void finish_transfer(input transfer_t t, input bit error, input logic [31:0] rdata);
    completed++;
    error_responses += error;
    if (t.outcome != EITHER && error != (t.outcome == ERROR)) begin
      fail($sformatf("%s %04h ended %s, expected %s", t.write ? "write" : "read", t.address,
                     error ? "ERROR" : "OKAY", t.outcome.name()));
    end else if (!error && !t.write && t.check_data && rdata !== t.rdata) begin
      fail($sformatf("read %04h returned %08h, expected %08h", t.address, rdata, t.rdata));
    end
  endfunction

  always @(negedge hclk) begin
    bit ready;
    bit ending;

    ready = (ahb_hreadyout === 1'b1);

    // Data phase
    if (data_started) begin
      ahb_hwdata = data_transfer.write ? data_transfer.wdata : $urandom;
      data_started = 1'b0;
    end
    ending = data_valid && ready;
    if (data_valid) begin
      if (ready) begin
        if (data_error_seen && ahb_hresp !== 1'b1) begin
          fail($sformatf("%04h: ERROR response not completed in its second cycle", data_transfer.address));
        end
        if (!data_error_seen && ahb_hresp !== 1'b0) begin
          fail($sformatf("%04h: ERROR response without its first cycle", data_transfer.address));
        end
        finish_transfer(data_transfer, ahb_hresp === 1'b1, ahb_hrdata);
        data_valid = 1'b0;
      end else begin
        data_error_seen |= (ahb_hresp === 1'b1);
        data_waits++;
        if (data_waits > RESPONSE_LIMIT) begin
          fail($sformatf("%04h: no response after %0d cycles", data_transfer.address, data_waits));
          $display("BENCH FAIL");
          $finish;
        end
      end
    end else if (hresetn && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail($sformatf("not OKAY with no transfer pending (hreadyout %b hresp %b)", ahb_hreadyout, ahb_hresp));
    end

    // Address phase. An address on the bus stays there until it is taken.
    if (!address_valid && queue.size() > 0) begin
      address_transfer = queue.pop_front();
      address_valid = 1'b1;
    end
    ahb_hsel = address_valid;
    ahb_htrans = address_valid ? 2'b10 : 2'b00;
    ahb_hwrite = address_valid ? address_transfer.write : 1'b0;
    ahb_haddr = address_valid ? address_transfer.address : 16'($urandom);
    ahb_hsize = address_valid ? address_transfer.size : 3'd2;
    if (address_valid && ready) begin
      back_to_back += ending;
      data_transfer = address_transfer;
      data_valid = 1'b1;
      data_started = 1'b1;
      data_error_seen = 1'b0;
      data_waits = 0;
      address_valid = 1'b0;
      fork
        begin
          @(posedge hclk);
          -> address_taken;
        end
      join_none
    end
    master_busy = address_valid || data_valid || (queue.size() > 0);
  end

  // Runs the queue to its end, then leaves the bus idle for gap cycles
  task automatic run_queue(input int gap);
    master_busy = 1'b1;
    while (master_busy) begin
      @(posedge hclk);
    end
    repeat (gap) @(posedge hclk);
  endtask

  // PHASE SWEEPS
  // Every ordered pair of kinds with hclk started at each step of a whole
  // core period after a core_clk edge
  task automatic sweep_pairs();
    int steps;
    steps = int'(period_ns / PHASE_STEP_NS);
    for (int step = 0; step < steps; step++) begin
      restart_hclk(PHASE_STEP_NS * step);
      queue_pairs();
      run_queue(3);
    end
  endtask

  // A register read and a table read back to back, with core_rst_n low for
  // RESET_LOW_NS from a time after the table read's address phase. The time
  // moves across the whole transfer, half a step off every hclk edge, and
  // hclk is started again at the same phase for every trial.
  bit pulse_done;

  task automatic reset_trial(input real phase_ns, input real offset_ns);
    restart_hclk(phase_ns);
    queue_read(ADDR_CONFIG, EITHER, 1'b1, CONFIG_VALUE);
    queue_table_read(random_entry() + 16'(4 * $urandom_range(1)), EITHER);
    pulse_done = 1'b0;
    fork
      begin
        repeat (2) @(address_taken);
        #(offset_ns);
        core_rst_n = 1'b0;
        #(RESET_LOW_NS);
        core_rst_n = 1'b1;
        pulse_done = 1'b1;
      end
    join_none
    run_queue(0);
    wait (pulse_done);
    repeat (6) @(posedge hclk);
    reset_shadows();
    queue_read(ADDR_PLANES, OKAY, 1'b1, 32'(planes_value));
    queue_read(ADDR_TILES, OKAY, 1'b1, 32'(tiles_value));
    queue_read(ADDR_STATUS, OKAY, 1'b1, STATUS_IDLE);
    run_queue(3);
  endtask

  task automatic sweep_reset();
    int phases;
    int offsets;
    phases = int'(period_ns / PHASE_STEP_NS);
    offsets = int'(RESET_SPAN_NS / RESET_OFFSET_STEP_NS);
    for (int phase = 0; phase < phases; phase++) begin
      for (int offset = 0; offset < offsets; offset++) begin
        reset_trial(PHASE_STEP_NS * phase, RESET_OFFSET_STEP_NS * (real'(offset) + 0.5));
      end
    end
  endtask

  // MAIN
  initial begin
    int length;

    void'($value$plusargs("period_ns=%f", period_ns));
    fork
      forever #(period_ns / 2.0) core_clk = ~core_clk;
      forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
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
    repeat (6) @(posedge hclk);

    // Back to back
    // Sequences of two to eight transfers of every kind, OKAY and ERROR, with
    // gaps of zero to three idle cycles between them. hclk edges move against
    // core_clk by 20 ns modulo the core period, which meets 217 phases at
    // 8.68 ns but only three at 7.5 ns, so the phase sweeps follow.
    for (int run = 0; run < SEQUENCES; run++) begin
      length = $urandom_range(8, 2);
      repeat (length) queue_random();
      run_queue($urandom_range(3));
    end

    // Back to back against a core reset
    // Four reads, with core_rst_n low for RESET_LOW_NS from a time after the
    // first address phase that moves by RESET_STEP_NS a trial, across the
    // first three reads. Each read may end OKAY or in ERROR. Afterwards the
    // registers read their reset values.
    for (int trial = 0; trial < RESET_TRIALS; trial++) begin
      queue_read(ADDR_CONFIG, EITHER, 1'b1, CONFIG_VALUE);
      queue_read(ADDR_STATUS, EITHER);
      queue_read(ADDR_PLANES, EITHER);
      queue_read(ADDR_CONFIG, EITHER, 1'b1, CONFIG_VALUE);
      pulse_done = 1'b0;
      fork
        begin
          @(address_taken);
          #(RESET_STEP_NS * real'(trial));
          core_rst_n = 1'b0;
          #(RESET_LOW_NS);
          core_rst_n = 1'b1;
          pulse_done = 1'b1;
        end
      join_none
      run_queue(0);
      wait (pulse_done);
      repeat (6) @(posedge hclk);
      reset_shadows();
      queue_read(ADDR_PLANES, OKAY, 1'b1, 32'(planes_value));
      queue_read(ADDR_TILES, OKAY, 1'b1, 32'(tiles_value));
      queue_read(ADDR_STATUS, OKAY, 1'b1, STATUS_IDLE);
      run_queue($urandom_range(3));
    end

    // Phase sweeps
    sweep_pairs();
    sweep_reset();

    $display("%0d transfers, %0d back to back, %0d ERROR responses", completed, back_to_back, error_responses);
    if (back_to_back == 0) begin
      fail("no transfer followed another at once");
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
