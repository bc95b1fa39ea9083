`timescale 1ns/1ps

// DESIGN UNDER TEST
// The design file's bench defines name the top and the identification it
// must report. Without them the bench tests the two-lane block.
`ifndef TPR_DUT
`define TPR_DUT batken_tpr
`endif
`ifndef TPR_IDCODE
`define TPR_IDCODE 1B7E0001
`endif
`ifndef TPR_CONFIG
`define TPR_CONFIG 00000002
`endif
`ifndef TPR_BANKS
`define TPR_BANKS 8
`endif
`ifndef TPR_REVISION
`define TPR_REVISION 1
`endif

module tb_batken_tpr;

  // REGISTER MAP
  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_PLANES = 16'h0008;
  localparam logic [15:0] ADDR_TILES = 16'h000C;
  localparam logic [15:0] ADDR_CONFIG = 16'h0010;
  localparam logic [15:0] COEF_BASE = 16'h1000;
  localparam logic [15:0] CHAN_BASE = 16'h4000;
  localparam logic [15:0] UNMAPPED [0:8] = '{16'h0014, 16'h0020, 16'h0FFC, 16'h1200, 16'h2000,
                                             16'h3FFC, 16'h6000, 16'h8000, 16'hFFFC};
  localparam int RESET_PLANES = 48;
  localparam int RESET_TILES = 24;
  localparam logic [31:0] CONFIG_VALUE = 32'h`TPR_CONFIG;
  localparam logic [31:0] STATUS_OUT_WAIT = 32'h10;

  // REVISION
  // The first revision reads 0 in CONFIG.REVISION and has no OUT_WAIT bit
  localparam int REVISION = `TPR_REVISION;
  localparam logic [3:0] CONFIG_REVISION = (REVISION >= 2) ? 4'(REVISION) : 4'h0;
  localparam bit HAS_OUT_WAIT = (REVISION >= 2);

  // TEST ACCESS PORT
  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_BYPASS = 4'hF;
  localparam logic [31:0] IDCODE_VALUE = 32'h`TPR_IDCODE;

  // MEMORY BIST
  // MBIST_STATUS holds done, refused and running, then a fail bit for each
  // bank and for the even, odd and coefficient tables
  localparam int BANKS = `TPR_BANKS;
  localparam int MACROS = BANKS + 3;
  localparam int STATUS_BITS = MACROS + 3;

  // Ten March C- accesses a word over 512 words of port A, 512 of port B, 512
  // of both channel tables and 64 of the coefficient table, and six cycles
  // that wrap the BIST_EN changes
  localparam int BIST_RUN_CYCLES = 10 * (512 + 512 + 512 + 64) + 6;
  localparam int BIST_POLL_CYCLES = 40;     // STATUS poll period and synchronizers

  // Core reset leads before the capture edge of MBIST_STATUS, up to two and a
  // half tck periods and never on a tck edge
  localparam int BIST_SWEEP_STEPS = 20;
  localparam real BIST_SWEEP_STEP_NS = 6.0;

  // TABLE WRITE AGAINST CORE RESET
  localparam int COMMIT_ENTRY = 1;
  localparam logic [63:0] COMMIT_NEW_WORD = 64'h3A02_4F8A_A570_F950;
  localparam logic [63:0] COMMIT_OLD_WORD = 64'h61D7_0B3E_9C48_2E15;
  localparam real COMMIT_STEP_NS = 0.5;

  // CLOCKS
  localparam real HCLK_PERIOD_NS = 20.0;
  localparam real TCK_PERIOD_NS = 50.0;
  localparam real SLOW_CORE_PERIOD_NS = 100.0;

  // CASE FILE SIZES
  localparam int MAX_INPUT_BEATS = 32768;
  localparam int MAX_OUTPUT_BEATS = 65536;
  localparam int ERROR_LIMIT = 20;

  // PEAK WINDOW
  localparam int WRITER_LAG_CYCLES = 1;
  localparam int GRANT_TO_OUTPUT_CYCLES = 11;
  localparam int PEAK_MIN_CYCLES = 1000;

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
  logic        bp_tready = 1'b0;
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

  // The bus ready comes from the slave of the current data phase, which is
  // either the design or another slave modelled by the AHB master process
  bit other_data_phase = 1'b0;
  bit other_ready = 1'b1;

  assign ahb_hready = other_data_phase ? other_ready : ahb_hreadyout;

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
  string   test_name = "";
  real     core_period_ns = 8.68;
  int      error_count = 0;
  longint  core_cycle = 0;
  bit      checks_armed = 1'b0;         // set once every reset has acted
  int      lanes = int'(CONFIG_VALUE[3:0]);

  // Register shadows follow the OKAY responses only
  int      planes_setting = RESET_PLANES;
  int      tiles_setting = RESET_TILES;
  bit      run_setting = 1'b0;

  logic [63:0] coef_table [0:63];
  logic [63:0] chan_table [0:1023];

  // REFERENCE ARITHMETIC
  logic [63:0] tile_data [0:255];

  // SCOREBOARD
  typedef struct packed {
    logic        user;
    logic        last;
    logic [63:0] data;
  } beat_t;

  beat_t   expected_queue [$];
  longint  output_beats = 0;
  longint  first_output_cycle = -1;
  longint  last_output_cycle = 0;

  // FRAMING REFERENCE
  // Follows the tile writer's rules on every beat taken at the port, so the
  // expected output of any stream, well framed or not, comes from here.
  bit      expect_from_model = 1'b0;
  bit      frame_synced = 1'b0;
  int      frame_beat = 0;
  int      frame_tile = 0;
  bit      frame_first = 1'b0;
  int      frame_errors = 0;
  int      tlast_errors = 0;             // the early and late fm_tlast among them
  int      tiles_taken = 0;

  // SET AGAINST CLEAR
  localparam int SWEEP_OFFSETS = 16;
  longint  trial_phase_ps = -1;         // core rising edge after a rising edge of hclk
  int      wait_trial_waits = -1;
  longint  trial_core_edge = 0;
  longint  trial_hclk_edge = 0;
  longint  hclk_edges = 0;
  int      frame_errors_marked = 0;
  int      tlast_errors_marked = 0;

  // TABLE WRITE AGAINST CORE RESET
  int      commit_trials = 0;
  int      commit_okay = 0;                // OKAY with the reset inside the data phase
  int      commit_errors = 0;
  int      commit_performed = 0;           // ERROR with the new entry
  int      commit_lost = 0;                // OKAY with the old entry

  // STREAM SOURCE
  beat_t   source_queue [$];
  beat_t   source_beat = '0;
  bit      source_pending = 1'b0;
  int      source_gap_percent = 0;
  int      source_gap_left = 0;
  longint  source_accepted = 0;
  longint  first_accept_cycle = -1;
  longint  last_accept_cycle = 0;

  // PEAK WINDOW
  // While armed, each core cycle records whether the input and output ports
  // passed a beat, with the time of the rising edge that took it.
  bit      window_armed = 1'b0;
  bit      window_accept [$];
  bit      window_output [$];
  real     window_edge_ns [$];

  // STREAM SINK
  int      sink_mode = 0;                // 0 ready, 1 random stalls, 2 held off, 3 low only between
                                         // beats, 4 hold offered beats for sink_hold_left cycles
  int      sink_run_left = 0;
  bit      sink_run_ready = 1'b1;
  bit      sink_toggle = 1'b0;
  logic    previous_bp_valid = 1'b0;
  logic    previous_bp_ready = 1'b0;
  beat_t   previous_bp_beat = '0;
  int      core_reset_cycles = 0;
  bit      bp_since_reset = 1'b0;        // no beat offered since the last core reset
  int      sink_hold_left = 0;           // mode 4: held cycles still to give

  // OUT_WAIT REFERENCE
  // A cycle with a beat offered and bp_tready low sets the bit at the second
  // rising edge after it. Clears and core resets set a floor value from
  // their time on; a value of 2 there means either.
  int      held_cycles = 0;
  longint  held_cycle_last = 0;
  bit      held_previous = 1'b0;
  real     hold_run_from_ns = -1.0;
  real     wait_set_first_ns = -1.0;     // first set after the floor
  real     wait_set_last_ns = -1.0;
  real     wait_floor_ns = 0.0;
  int      wait_floor_value = 0;
  bit      wait_judged = 1'b0;           // the last STATUS read was judged

  // AHB-LITE MASTER
  bit          ahb_data_phase = 1'b0;
  int          ahb_wait_limit = 400;
  bit          ahb_request = 1'b0;
  bit          ahb_request_write = 1'b0;
  logic [15:0] ahb_request_address = '0;
  logic [31:0] ahb_request_wdata = '0;
  logic [2:0]  ahb_request_size = 3'd2;
  logic [1:0]  ahb_request_trans = 2'b10;
  bit          ahb_request_release = 1'b0;
  real         ahb_request_cut_ns = 0.0;
  bit          ahb_request_core_reset = 1'b0;
  real         ahb_request_reset_ns = 0.0;        // core reset this long after the address phase
  bit          ahb_request_shared = 1'b0;     // may wait behind another slave's transfer
  bit          ahb_sharing = 1'b1;            // other slaves' transfers with wait states allowed
  logic [31:0] ahb_result_rdata = '0;
  bit          ahb_result_error = 1'b0;
  int          ahb_result_waits = 0;
  real         ahb_result_address_ns = 0.0;
  real         ahb_result_end_ns = 0.0;           // the rising edge that completed the transfer

  // TEST ACCESS PORT MASTER
  bit      tap_tms_queue [$];
  bit      tap_tdi_queue [$];
  bit      tap_tdo_queue [$];
  real     tap_reset_lead_ns = 0.0;     // core reset this long before the third rising edge of a scan

  // TIMED CORE RESET
  // A pulse on core_rst_n that starts pulse_delay_ns after its request
  event    pulse_request;
  real     pulse_delay_ns = 0.0;
  real     pulse_low_ns = 80.0;
  int      core_reset_falls = 0;
  real     core_reset_fall_ns = 0.0;

  // RESET LEVELS
  bit      core_reset_level = 1'b0;
  bit      fabric_reset_level = 1'b0;
  bit      test_reset_level = 1'b0;
  bit      test_mode_level = 1'b0;

  // CASE FILES
  logic [63:0] case_config [0:7];
  logic [63:0] case_tiles [0:MAX_INPUT_BEATS-1];
  logic [63:0] case_expected [0:MAX_OUTPUT_BEATS-1];
  int case_planes;
  int case_tiles_per_view;
  int case_views;
  int case_beats_per_view;

  // BENCH STEPS
  // Class methods keep each step in one place in the compiled bench rather
  // than copied into every caller.
  class bench_steps;

    // REPORTING
    task automatic fail(input string message);
      error_count++;
      $display("[%0t] ERROR %s", $realtime, message);
      if (error_count >= ERROR_LIMIT) begin
        $display("BENCH FAIL %0d errors, stopping", error_count);
        $finish;
      end
    endtask

    function automatic string ray_text(input logic [31:0] word);
      return $sformatf("value %04h plane %0d clip %0d channel %0d tile %0d",
                       word[15:0], word[21:16], word[22], word[27:23], word[31:28]);
    endfunction

    // REFERENCE ARITHMETIC
    function automatic longint tile_sample(input int view, input int row, input int channel);
      logic [63:0] beat;
      beat = tile_data[view * 128 + channel * 4 + row / 4];
      return longint'(beat[16 * (row % 4) +: 16]);
    endfunction

    // Row position in Q.10 rows, held to the detector
    function automatic longint ray_position(input int tile_index, input int plane, input int channel,
                                            output logic clip);
      logic [63:0] coef;
      logic [63:0] terms;
      longint acc;
      longint y;

      coef = coef_table[plane];
      terms = chan_table[32 * tile_index + channel];
      acc = longint'($signed(coef[15:0])) * 16384
          + longint'($signed(coef[31:16])) * longint'($signed(terms[15:0]))
          + longint'($signed(coef[47:32])) * longint'($signed(terms[31:16]))
          + longint'($signed(coef[63:48])) * longint'($signed(terms[47:32]));
      y = (acc + 8192) >>> 14;
      clip = 1'b0;
      if (y < 0) begin
        y = 0;
        clip = 1'b1;
      end else if (y > 15359) begin
        y = 15359;
        clip = 1'b1;
      end
      return y;
    endfunction

    function automatic logic [31:0] ray_word(input int tile_index, input int plane, input int channel);
      logic [63:0] terms;
      longint y;
      longint row;
      longint fraction;
      longint s00;
      longint s01;
      longint s10;
      longint s11;
      longint v0;
      longint v1;
      longint weight;
      longint value;
      logic clip;

      terms = chan_table[32 * tile_index + channel];
      y = ray_position(tile_index, plane, channel, clip);
      row = y >>> 10;
      fraction = y & 1023;

      s00 = tile_sample(0, int'(row), channel);
      s01 = tile_sample(0, int'(row) + 1, channel);
      s10 = tile_sample(1, int'(row), channel);
      s11 = tile_sample(1, int'(row) + 1, channel);
      v0 = s00 + ((fraction * (s01 - s00) + 512) >>> 10);
      v1 = s10 + ((fraction * (s11 - s10) + 512) >>> 10);
      weight = longint'(terms[63:48]);
      value = v0 + ((weight * (v1 - v0) + 32768) >>> 16);

      return {4'(tile_index), 5'(channel), clip, 6'(plane), 16'(value)};
    endfunction

    // Beats of the tile in tile_data, in the output order of the lane count
    function automatic logic [63:0] tile_beat(input int tile_index, input int planes, input int beat);
      logic [31:0] low;
      logic [31:0] high;

      if (lanes == 1) begin
        low = ray_word(tile_index, (2 * beat) / 32, (2 * beat) % 32);
        high = ray_word(tile_index, (2 * beat + 1) / 32, (2 * beat + 1) % 32);
      end else begin
        low = ray_word(tile_index, beat / 16, 2 * (beat % 16));
        high = ray_word(tile_index, ((beat / 16) + planes / 2) % planes, 2 * (beat % 16) + 1);
      end
      return {high, low};
    endfunction

    // SCOREBOARD
    task automatic push_tile_expected(input int tile_index, input bit first);
      beat_t entry;
      int beats;

      beats = 16 * planes_setting;
      for (int i = 0; i < beats; i++) begin
        entry.data = tile_beat(tile_index, planes_setting, i);
        entry.user = first && (i == 0);
        entry.last = (i == beats - 1);
        expected_queue.push_back(entry);
      end
    endtask

    task automatic check_output_beat();
      beat_t expected;

      output_beats++;
      last_output_cycle = core_cycle;
      if (first_output_cycle < 0) begin
        first_output_cycle = core_cycle;
      end
      if (expected_queue.size() == 0) begin
        fail($sformatf("output beat %0d not expected: %016h last %0d user %0d",
                       output_beats, bp_tdata, bp_tlast, bp_tuser));
        return;
      end
      expected = expected_queue.pop_front();
      if (bp_tdata !== expected.data || bp_tlast !== expected.last || bp_tuser !== expected.user) begin
        $display("    lane 0 seen     %s", ray_text(bp_tdata[31:0]));
        $display("    lane 0 expected %s", ray_text(expected.data[31:0]));
        $display("    lane 1 seen     %s", ray_text(bp_tdata[63:32]));
        $display("    lane 1 expected %s", ray_text(expected.data[63:32]));
        fail($sformatf("output beat %0d: seen %016h last %0d user %0d, expected %016h last %0d user %0d",
                       output_beats, bp_tdata, bp_tlast, bp_tuser, expected.data, expected.last,
                       expected.user));
      end
    endtask

    // FRAMING REFERENCE
    task automatic frame_error(input bit tlast = 1'b0);
      frame_errors++;
      tlast_errors += int'(tlast);
      frame_synced = 1'b0;
      frame_beat = 0;
    endtask

    task automatic frame_accept(input beat_t beat);
      // A beat with both flags cannot be beat 0
      if (!frame_synced) begin
        if (!beat.user || beat.last) begin
          return;
        end
        frame_synced = 1'b1;
        frame_beat = 0;
      end else if (beat.user && beat.last) begin
        frame_error(1'b1);
        return;
      end

      if (frame_beat == 0) begin
        if (beat.user) begin
          frame_tile = 0;
          frame_first = 1'b1;
        end else begin
          frame_tile++;
          frame_first = 1'b0;
          if (frame_tile >= tiles_setting) begin
            frame_error(beat.last);
            return;
          end
        end
      end else if (beat.user) begin
        frame_errors++;
        frame_beat = 0;
        frame_tile = 0;
        frame_first = 1'b1;
      end

      if (beat.last != (frame_beat == 255)) begin
        frame_error(1'b1);
        return;
      end

      tile_data[frame_beat] = beat.data;
      if (frame_beat == 255) begin
        tiles_taken++;
        if (expect_from_model) begin
          push_tile_expected(frame_tile, frame_first);
        end
        frame_beat = 0;
      end else begin
        frame_beat++;
      end
    endtask

    // STREAM SINK
    function automatic bit sink_ready();
      case (sink_mode)
        0: return 1'b1;
        2: return 1'b0;
        3: return (bp_tvalid === 1'b1) ? 1'b1 : 1'($urandom_range(1));
        4: begin
          if (bp_tvalid === 1'b1 && sink_hold_left > 0) begin
            sink_hold_left--;
            return 1'b0;
          end
          return 1'b1;
        end
        default: begin
          if (sink_run_left == 0) begin
            case ($urandom_range(9))
              0, 1: begin
                sink_run_ready = 1'b0;
                sink_toggle = 1'b0;
                sink_run_left = $urandom_range(300, 40);
              end
              2, 3, 4: begin
                sink_run_ready = 1'b0;
                sink_toggle = 1'b0;
                sink_run_left = $urandom_range(3, 1);
              end
              5, 6: begin
                sink_toggle = 1'b1;
                sink_run_left = $urandom_range(40, 10);
              end
              default: begin
                sink_run_ready = 1'b1;
                sink_toggle = 1'b0;
                sink_run_left = $urandom_range(60, 1);
              end
            endcase
          end
          sink_run_left--;
          if (sink_toggle) begin
            return 1'(($urandom_range(1)));
          end
          return sink_run_ready;
        end
      endcase
    endfunction

    // STREAM SOURCE
    task automatic core_cycles(input int count);
      repeat (count) @(negedge core_clk);
    endtask

    // One tile of beats from 256 words
    task automatic queue_tile(input logic [63:0] words [0:255], input bit user);
      beat_t entry;

      for (int b = 0; b < 256; b++) begin
        entry.data = words[b];
        entry.user = user && (b == 0);
        entry.last = (b == 255);
        source_queue.push_back(entry);
      end
    endtask

    task automatic queue_random_tile(input bit user);
      logic [63:0] words [0:255];

      for (int b = 0; b < 256; b++) begin
        words[b] = {$urandom, $urandom};
      end
      queue_tile(words, user);
    endtask

    task automatic queue_random_view(input int count);
      for (int t = 0; t < count; t++) begin
        queue_random_tile(t == 0);
      end
    endtask

    task automatic queue_random_beats(input int count, input int user_at, input int last_at);
      beat_t entry;

      for (int b = 0; b < count; b++) begin
        entry.data = {$urandom, $urandom};
        entry.user = (b == user_at);
        entry.last = (b == last_at);
        source_queue.push_back(entry);
      end
    endtask

    // Wait until the source is empty and every expected beat has left
    task automatic wait_drained(input string label, input int limit_cycles);
      int waited;

      waited = 0;
      while ((source_queue.size() > 0 || source_pending || expected_queue.size() > 0)
             && waited < limit_cycles) begin
        @(negedge core_clk);
        waited++;
      end
      if (waited >= limit_cycles) begin
        fail($sformatf("%s: not drained after %0d cycles, %0d source beats and %0d expected beats left",
                       label, limit_cycles, source_queue.size() + int'(source_pending),
                       expected_queue.size()));
        source_queue.delete();
        source_pending = 1'b0;
        expected_queue.delete();
      end
    endtask

    // OUT_WAIT REFERENCE
    // Called at each falling core edge out of reset, with the ready just driven
    task automatic wait_cycle(input bit ready);
      real effective_ns;

      if (bp_tvalid !== 1'b1 || ready) begin
        held_previous = 1'b0;
        hold_run_from_ns = -1.0;
        return;
      end
      held_cycles++;
      held_cycle_last = core_cycle;
      if (!held_previous) begin
        hold_run_from_ns = $realtime;
      end
      held_previous = 1'b1;

      // The wait register takes the held cycle at the next rising edge and
      // the sticky bit the one after
      effective_ns = $realtime + 1.5 * core_period_ns;
      if (wait_set_first_ns < 0.0) begin
        wait_set_first_ns = effective_ns;
      end
      wait_set_last_ns = effective_ns;
    endtask

    task automatic wait_floor(input int value, input real from_ns);
      wait_floor_ns = from_ns;
      wait_floor_value = value;
      wait_set_first_ns = -1.0;
      wait_set_last_ns = -1.0;
    endtask

    function automatic int wait_value(input real at_ns);
      if (wait_set_first_ns >= 0.0 && wait_set_first_ns <= at_ns) begin
        return 1;
      end
      return wait_floor_value;
    endfunction

    // A STATUS access acts in some core cycle between its address phase and
    // its response, so a change inside that span leaves either value.
    task automatic wait_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                               input logic [31:0] rdata, input real from_ns, input real to_ns);
      int expected;
      real pending_ns;

      if (address != ADDR_STATUS) begin
        return;
      end

      if (!write) begin
        wait_judged = 1'b0;
        if (!HAS_OUT_WAIT) begin
          wait_judged = 1'b1;
          if (rdata[4] !== 1'b0) begin
            fail($sformatf("STATUS %08h: bit 4 set on the first revision", rdata));
          end
          return;
        end
        if (wait_floor_ns > from_ns
            || (wait_set_first_ns > from_ns && wait_set_first_ns <= to_ns)) begin
          return;
        end
        expected = wait_value(from_ns);
        if (expected > 1) begin
          return;
        end
        wait_judged = 1'b1;
        if (rdata[4] !== 1'(expected)) begin
          fail($sformatf("STATUS %08h: OUT_WAIT %b, expected %0d", rdata, rdata[4], expected));
        end
        return;
      end

      // A clear meets a set that lands in its span. Where the beat was held
      // from before the span to its end, the set wins in the cycle of the clear.
      if (!wdata[4]) begin
        return;
      end
      if (wait_set_last_ns < from_ns) begin
        wait_floor(0, to_ns);
        return;
      end
      pending_ns = wait_set_last_ns;
      if (held_previous && hold_run_from_ns >= 0.0 && hold_run_from_ns + 1.5 * core_period_ns < from_ns) begin
        wait_floor(1, to_ns);
      end else begin
        wait_floor(2, to_ns);
      end
      if (pending_ns > to_ns) begin
        wait_set_first_ns = pending_ns;
        wait_set_last_ns = pending_ns;
      end
    endtask

    task automatic expect_out_wait(input bit expected, input string label);
      logic [31:0] status;
      bit value;

      value = HAS_OUT_WAIT && expected;
      read_register(ADDR_STATUS, status);
      if (!wait_judged) begin
        fail($sformatf("%s: the bench could not tell OUT_WAIT at this read", label));
      end else if (status[4] !== value) begin
        fail($sformatf("%s: OUT_WAIT %b, expected %b", label, status[4], value));
      end
    endtask

    // AHB-LITE MASTER
    // One transfer, carried out by the AHB master process. With fabric_release set
    // the fabric reset ends at its address phase, and with cut_ns above 0 the
    // fabric reset cuts it in its data phase. The core reset can fall just
    // after its address phase or rise just before it, or with reset_ns above
    // 0 pulse low from that time after the rising edge of its address phase.
    task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                                input logic [2:0] size, output logic [31:0] rdata, output bit error,
                                input bit fabric_release = 1'b0, input real cut_ns = 0.0,
                                input bit core_reset_fall = 1'b0, input bit core_reset_rise = 1'b0,
                                input logic [1:0] trans = 2'b10, input real reset_ns = 0.0);
      @(posedge hclk);
      #1;
      if (core_reset_rise) begin
        core_reset_level = 1'b1;
      end
      ahb_request_write = write;
      ahb_request_address = address;
      ahb_request_wdata = wdata;
      ahb_request_size = size;
      ahb_request_trans = trans;
      ahb_request_release = fabric_release;
      ahb_request_cut_ns = cut_ns;
      ahb_request_core_reset = core_reset_fall;
      ahb_request_reset_ns = reset_ns;
      ahb_request_shared = ahb_sharing && !(fabric_release || core_reset_fall || core_reset_rise || cut_ns > 0.0
                                            || reset_ns > 0.0) && trans == 2'b10;
      ahb_request = 1'b1;
      wait (!ahb_request);
      rdata = ahb_result_rdata;
      error = ahb_result_error;
    endtask

    task automatic shadow_write(input logic [15:0] address, input logic [31:0] data);
      case (address)
        ADDR_CTRL: run_setting = data[0];
        ADDR_PLANES: planes_setting = int'(data[6:0]);
        ADDR_TILES: tiles_setting = int'(data[5:0]);
        default: ;
      endcase
    endtask

    task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input bit error_expected,
                                input string label);
      logic [31:0] rdata;
      bit error;

      ahb_transfer(1'b1, address, data, 3'd2, rdata, error);
      if (error != error_expected) begin
        fail($sformatf("%s: write %08h to %04h ended %s, expected %s", label, data, address,
                       error ? "ERROR" : "OKAY", error_expected ? "ERROR" : "OKAY"));
      end
      if (!error) begin
        shadow_write(address, data);
      end
    endtask

    task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                               input bit error_expected, input string label);
      logic [31:0] rdata;
      bit error;

      // The reference judges OUT_WAIT on every STATUS read
      if (address == ADDR_STATUS) begin
        mask &= ~STATUS_OUT_WAIT;
      end
      ahb_transfer(1'b0, address, 32'h0, 3'd2, rdata, error);
      if (error != error_expected) begin
        fail($sformatf("%s: read of %04h ended %s, expected %s", label, address,
                       error ? "ERROR" : "OKAY", error_expected ? "ERROR" : "OKAY"));
      end else if (!error && (rdata & mask) !== (expected & mask)) begin
        fail($sformatf("%s: read of %04h gave %08h, expected %08h under mask %08h", label, address,
                       rdata, expected, mask));
      end
    endtask

    task automatic read_register(input logic [15:0] address, output logic [31:0] rdata);
      bit error;

      ahb_transfer(1'b0, address, 32'h0, 3'd2, rdata, error);
      if (error) begin
        fail($sformatf("read of %04h ended in ERROR", address));
      end
    endtask

    // TABLES
    // Both halves of one table entry; the shadow follows a committed high word
    task automatic table_write(input bit channel_table, input int index, input logic [63:0] word,
                               input bit error_expected, input string label);
      logic [15:0] address;
      logic [31:0] rdata;
      bit low_error;
      bit high_error;

      address = channel_table ? CHAN_BASE + 16'(8 * index) : COEF_BASE + 16'(8 * index);
      ahb_transfer(1'b1, address, word[31:0], 3'd2, rdata, low_error);
      ahb_transfer(1'b1, address + 16'd4, word[63:32], 3'd2, rdata, high_error);
      if (low_error != error_expected || high_error != error_expected) begin
        fail($sformatf("%s: table write at %04h ended %s/%s, expected %s", label, address,
                       low_error ? "ERROR" : "OKAY", high_error ? "ERROR" : "OKAY",
                       error_expected ? "ERROR" : "OKAY"));
      end
      if (!high_error) begin
        if (channel_table) begin
          chan_table[index] = word;
        end else begin
          coef_table[index] = word;
        end
      end
    endtask

    task automatic table_read_expect(input bit channel_table, input int index, input string label);
      logic [15:0] address;
      logic [63:0] word;

      address = channel_table ? CHAN_BASE + 16'(8 * index) : COEF_BASE + 16'(8 * index);
      word = channel_table ? chan_table[index] : coef_table[index];
      read_expect(address, word[31:0], 32'hFFFF_FFFF, 1'b0, label);
      read_expect(address + 16'd4, word[63:32], 32'hFFFF_FFFF, 1'b0, label);
    endtask

    task automatic load_tables(input int planes, input int tiles);
      for (int p = 0; p < planes; p++) begin
        table_write(1'b0, p, coef_table[p], 1'b0, "coefficient load");
      end
      for (int n = 0; n < 32 * tiles; n++) begin
        table_write(1'b1, n, chan_table[n], 1'b0, "channel load");
      end
    endtask

    task automatic configure(input int planes, input int tiles);
      write_expect(ADDR_PLANES, planes, 1'b0, "PLANES");
      write_expect(ADDR_TILES, tiles, 1'b0, "TILES");
    endtask

    task automatic wait_idle(input string label);
      logic [31:0] status;
      int polls;

      polls = 0;
      status = '0;
      while (polls < 2000) begin
        read_register(ADDR_STATUS, status);
        if (status[0] === 1'b1) begin
          break;
        end
        polls++;
        end
        if (polls >= 2000) begin
          fail($sformatf("%s: STATUS.IDLE never rose", label));
        end else if (expected_queue.size() != 0) begin
          fail($sformatf("%s: STATUS.IDLE set with %0d beats still to leave", label, expected_queue.size()));
        end
    endtask

    // Geometry that lands mostly inside the rows, with some rays clipped
    task automatic random_tables();
      for (int p = 0; p < 64; p++) begin
        coef_table[p] = {16'($urandom_range(4096) - 2048), 16'($urandom_range(4096) - 2048),
                         16'($urandom_range(4096) - 2048), 16'($urandom_range(16 * 1024))};
      end
      for (int n = 0; n < 1024; n++) begin
        chan_table[n] = {16'($urandom), 16'($urandom_range(32768) - 16384),
                         16'($urandom_range(32768) - 16384), 16'($urandom_range(32768) - 16384)};
      end
    endtask

    // TEST ACCESS PORT MASTER
    // Steps are queued for the TAP process, which returns the tdo seen before
    // each rising edge.
    task automatic tap_run(input bit tms_bits [$], input bit tdi_bits [$], output bit tdo_bits [$]);
      tap_tdo_queue.delete();
      foreach (tms_bits[i]) begin
        tap_tms_queue.push_back(tms_bits[i]);
        tap_tdi_queue.push_back(tdi_bits[i]);
      end
      while (tap_tdo_queue.size() < tms_bits.size()) begin
        @(posedge tck);
      end
      tdo_bits = tap_tdo_queue;
      tap_tdo_queue.delete();
    endtask

    task automatic tap_reset();
      bit tms_bits [$];
      bit tdi_bits [$];
      bit tdo_bits [$];

      tms_bits = '{1, 1, 1, 1, 1, 1, 0};
      tdi_bits = '{0, 0, 0, 0, 0, 0, 0};
      tap_run(tms_bits, tdi_bits, tdo_bits);
    endtask

    // Shift from Run-Test/Idle back to Run-Test/Idle; bit 0 goes first. With
    // pause_at above 0 the shift rests in the pause state before that bit.
    // tdo is loaded on the rising edge with the bit that the next rising edge
    // shifts out, so the sample before shift edge i is bit i.
    task automatic tap_shift(input bit instruction, input int length, input logic [63:0] data_in,
                             output logic [63:0] data_out, input int pause_at = 0);
      bit tms_bits [$];
      bit tdi_bits [$];
      bit tdo_bits [$];
      int sample_index [64];

      tms_bits = instruction ? '{1, 1, 0, 0} : '{1, 0, 0};
      tdi_bits = instruction ? '{0, 0, 0, 0} : '{0, 0, 0};
      for (int i = 0; i < length; i++) begin
        if (i == pause_at && i > 0) begin
          tms_bits = {tms_bits, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0};
          tdi_bits = {tdi_bits, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1};
        end
        sample_index[i] = tms_bits.size();
        tms_bits.push_back(i == length - 1 || i == pause_at - 1);
        tdi_bits.push_back(data_in[i]);
      end
      tms_bits.push_back(1'b1);
      tdi_bits.push_back(1'b0);
      tms_bits.push_back(1'b0);
      tdi_bits.push_back(1'b0);
      tap_run(tms_bits, tdi_bits, tdo_bits);
      data_out = '0;
      for (int i = 0; i < length; i++) begin
        data_out[i] = tdo_bits[sample_index[i]];
      end
    endtask

    task automatic tap_instruction(input logic [3:0] instruction);
      logic [63:0] captured;

      tap_shift(1'b1, 4, {60'h0, instruction}, captured);
      if (captured[3:0] !== 4'b0001) begin
        fail($sformatf("TAP instruction capture %04b, expected 0001", captured[3:0]));
      end
    endtask

    task automatic tap_data(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
      tap_shift(1'b0, length, data_in, data_out);
    endtask

    task automatic tap_status(output logic [STATUS_BITS-1:0] status);
      logic [63:0] captured;

      tap_instruction(IR_MBIST_STATUS);
      tap_data(STATUS_BITS, 64'h0, captured);
      status = captured[STATUS_BITS-1:0];
    endtask

    task automatic tap_start(input bit start);
      logic [63:0] captured;

      tap_instruction(IR_MBIST_CTRL);
      tap_data(1, {63'h0, start}, captured);
    endtask

    task automatic tap_check_idcode(input string label);
      logic [63:0] captured;

      tap_instruction(IR_IDCODE);
      tap_data(32, 64'h0, captured);
      if (captured[31:0] !== IDCODE_VALUE) begin
        fail($sformatf("%s: IDCODE %08h, expected %08h", label, captured[31:0], IDCODE_VALUE));
      end
    endtask

    // RESETS
    task automatic reset_all();
      #(10 * TCK_PERIOD_NS);
      checks_armed = 1'b1;
      test_reset_level = 1'b1;
      fabric_reset_level = 1'b1;
      core_reset_level = 1'b1;
      wait (trst_n && hresetn && core_rst_n);
      core_cycles(4);
    endtask

    // CASE FILES
    task automatic read_case(input string name);
      string folder;
      string expected_file;

      folder = {"tests/cases/", name, "/"};
      expected_file = (lanes == 1) ? "expected_lanes1.hex" : "expected.hex";
      $readmemh({folder, "config.hex"}, case_config);
      $readmemh({folder, "coef.hex"}, coef_table);
      $readmemh({folder, "chan.hex"}, chan_table);
      $readmemh({folder, "tiles.hex"}, case_tiles);
      $readmemh({folder, expected_file}, case_expected);
      case_planes = int'(case_config[0]);
      case_tiles_per_view = int'(case_config[1]);
      case_views = int'(case_config[2]);
      case_beats_per_view = int'(case_config[3]);
      if (case_planes < 1 || case_planes > 64 || case_tiles_per_view < 1 || case_tiles_per_view > 32
          || case_views < 1 || case_beats_per_view != 16 * case_planes * case_tiles_per_view
          || case_views * case_tiles_per_view * 256 > MAX_INPUT_BEATS
          || case_views * case_beats_per_view > MAX_OUTPUT_BEATS) begin
        fail($sformatf("case %s: unusable config %0d planes, %0d tiles, %0d views, %0d beats a view",
                       name, case_planes, case_tiles_per_view, case_views, case_beats_per_view));
        $display("BENCH FAIL");
        $finish;
      end
    endtask

    // The bench's own arithmetic must agree with the model's expected beats
    task automatic cross_check_case(input string name);
      int disagreements;
      int beat_index;
      int tile_beats;
      logic [63:0] word;

      disagreements = 0;
      tile_beats = 16 * case_planes;
      for (int t = 0; t < case_views * case_tiles_per_view; t++) begin
        for (int b = 0; b < 256; b++) begin
          tile_data[b] = case_tiles[256 * t + b];
        end
        for (int i = 0; i < tile_beats; i++) begin
          beat_index = t * tile_beats + i;
          word = tile_beat(t % case_tiles_per_view, case_planes, i);
          if (word !== case_expected[beat_index]) begin
            disagreements++;
            if (disagreements <= 4) begin
              $display("case %s beat %0d: bench arithmetic %016h, model %016h", name, beat_index, word,
                       case_expected[beat_index]);
            end
          end
        end
      end
      if (disagreements > 0) begin
        fail($sformatf("case %s: bench arithmetic and model differ on %0d beats", name, disagreements));
      end
    endtask

    task automatic queue_case();
      beat_t entry;
      int tile_beats;

      tile_beats = 16 * case_planes;
      for (int t = 0; t < case_views * case_tiles_per_view; t++) begin
        for (int b = 0; b < 256; b++) begin
          entry.data = case_tiles[256 * t + b];
          entry.user = (t % case_tiles_per_view == 0) && (b == 0);
          entry.last = (b == 255);
          source_queue.push_back(entry);
        end
        for (int i = 0; i < tile_beats; i++) begin
          entry.data = case_expected[t * tile_beats + i];
          entry.user = (t % case_tiles_per_view == 0) && (i == 0);
          entry.last = (i == tile_beats - 1);
          expected_queue.push_back(entry);
        end
      end
    endtask

    // COMMON SETUP
    task automatic setup_random(input int planes, input int tiles);
      random_tables();
      configure(planes, tiles);
      load_tables(planes, tiles);
      expect_from_model = 1'b1;
      write_expect(ADDR_CTRL, 32'h1, 1'b0, "RUN set");
    endtask

    task automatic check_frame_error(input bit expected, input string label);
      read_expect(ADDR_STATUS, {30'h0, expected, 1'b0}, 32'h2, 1'b0, label);
    endtask

    // CASE RUNS
    // The helical, peak, rows and backpressure runs stream a model case and
    // check every beat against the model's file. The peak run also checks
    // the rate of both streams and finds the peak window.
    task automatic run_case(input string name, input bit stalls, input bit measure, input bit peak);
      longint cycles;
      real rate;
      longint beats;

      read_case(name);
      cross_check_case(name);
      configure(case_planes, case_tiles_per_view);
      load_tables(case_planes, case_tiles_per_view);
      expect_from_model = 1'b0;
      if (stalls) begin
        sink_mode = 1;
        source_gap_percent = 20;
      end
      write_expect(ADDR_CTRL, 32'h1, 1'b0, "RUN set");

      first_accept_cycle = -1;
      first_output_cycle = -1;
      beats = case_views * case_beats_per_view;
      window_armed = peak;
      queue_case();
      wait_drained(name, 40 * int'(beats) + 20000);
      window_armed = 1'b0;
      if (frame_errors != 0) begin
        fail("the case stream was not framed as a well-formed stream");
      end
      if (output_beats != beats) begin
        fail($sformatf("%0d output beats, expected %0d", output_beats, beats));
      end

      // Rate from the first beat taken to the last beat sent
      cycles = last_output_cycle - first_accept_cycle + 1;
      rate = real'(2 * beats) / real'(lanes) / real'(cycles);
      $display("%0d rays in %0d cycles, %0.4f rays per lane per cycle", 2 * beats, cycles, rate);

      // Both streams must run at one beat a cycle once they have started, or
      // at one beat every two cycles with a single lane
      if (peak) begin
        if (last_accept_cycle - first_accept_cycle + 1 > source_accepted * 2 / lanes + 8) begin
          fail($sformatf("%0d input beats took %0d cycles", source_accepted,
                         last_accept_cycle - first_accept_cycle + 1));
        end
        if (last_output_cycle - first_output_cycle + 1 > beats * 2 / lanes + 8) begin
          fail($sformatf("%0d output beats took %0d cycles", beats, last_output_cycle - first_output_cycle + 1));
        end
      end
      if (measure) begin
        $display("FIGURE helical_rays_per_lane_cycle %0.4f", rate);
        if (rate < 0.6) begin
          fail($sformatf("helical rate %0.4f rays per lane per cycle is below 0.6", rate));
        end
      end

      if (peak) begin
        peak_window();
      end
      if (peak && lanes == 1) begin
        odd_row_share();
      end

      core_cycles(50);
      check_frame_error(1'b0, "after the case");
      wait_idle("after the case");

      // Only stalls hold a beat; a sink that is ready, or low only between
      // beats, leaves OUT_WAIT at 0
      if (!stalls && held_cycles != 0) begin
        fail($sformatf("the sink held beats in %0d cycles without stalls", held_cycles));
      end
      expect_out_wait(held_cycles > 0, "after the case");
    endtask

    // PEAK WINDOW
    // The bench sees the grants and the tile writer only through the ports.
    // The writer takes a beat WRITER_LAG_CYCLES edges after the input port
    // passed it, while the intake's skid buffer is empty, and a ray granted
    // at an edge leaves in the output beat GRANT_TO_OUTPUT_CYCLES edges later
    // (specification, Peak window; tb/peak_probe.sv checks both against the
    // design's own signals). The window is the longest run of edges
    // with both, and every edge in it is checked again before it is printed.
    //
    // A single lane pairs consecutive rays into a beat. The later ray of a
    // pair leaves GRANT_TO_OUTPUT_CYCLES edges after its grant and the
    // earlier one an edge after that, and with the lane granted at every edge
    // a beat leaves at every second edge. An edge of its window therefore
    // has a beat at exactly one of those two edges.
    function automatic bit peak_edge(input int e);
      if (!window_accept[e - WRITER_LAG_CYCLES]) begin
        return 1'b0;
      end
      if (lanes == 2) begin
        return window_output[e + GRANT_TO_OUTPUT_CYCLES];
      end
      return window_output[e + GRANT_TO_OUTPUT_CYCLES] != window_output[e + GRANT_TO_OUTPUT_CYCLES + 1];
    endfunction

    task automatic peak_window();
      int edges;
      int reach;
      int run_first;
      int best_first;
      int best_last;
      bit both;

      edges = window_accept.size();
      reach = (lanes == 1) ? GRANT_TO_OUTPUT_CYCLES + 1 : GRANT_TO_OUTPUT_CYCLES;
      run_first = -1;
      best_first = -1;
      best_last = -2;
      for (int e = WRITER_LAG_CYCLES; e + reach < edges; e++) begin
        both = peak_edge(e);
        if (both) begin
          if (run_first < 0) begin
            run_first = e;
          end
          if (e - run_first > best_last - best_first) begin
            best_first = run_first;
            best_last = e;
          end
        end else begin
          run_first = -1;
        end
      end
      if (best_last - best_first + 1 < PEAK_MIN_CYCLES) begin
        fail($sformatf("peak window of %0d cycles, below %0d", best_last - best_first + 1, PEAK_MIN_CYCLES));
        return;
      end
      for (int e = best_first; e <= best_last; e++) begin
        if (!peak_edge(e)) begin
          fail($sformatf("peak window edge %0d lacks a beat", e));
        end
      end
      $display("peak window: %0d cycles, edges %0d to %0d", best_last - best_first + 1, best_first, best_last);
      $display("FIGURE peak_start_ns %0.3f", window_edge_ns[best_first]);
      $display("FIGURE peak_end_ns %0.3f", window_edge_ns[best_last]);
      $display("FIGURE peak_cycles %0d", best_last - best_first + 1);
    endtask

    // Rays on an odd row read four bank words in the four-bank organization
    task automatic odd_row_share();
      int rays;
      int odd;
      longint row;
      logic clip;

      odd = 0;
      for (int t = 0; t < case_tiles_per_view; t++) begin
        for (int p = 0; p < case_planes; p++) begin
          for (int c = 0; c < 32; c++) begin
            row = ray_position(t, p, c, clip) >>> 10;
            odd += int'(row % 2);
          end
        end
      end
      rays = 32 * case_planes * case_tiles_per_view;
      $display("%0d of %0d rays of a view on an odd row", odd, rays);
      $display("FIGURE peak_odd_row_share %0.3f", real'(odd) / real'(rays));
    endtask

    // OUT_WAIT
    // Runs on the small case's tables after its stalls, with the bench's
    // arithmetic for the beats
    task automatic held_cycles_expect(input int held_from, input int added, input string label);
      if (held_cycles - held_from != added) begin
        fail($sformatf("%s: the sink held beats in %0d cycles, expected %0d", label, held_cycles - held_from,
                       added));
      end
    endtask

    task automatic wait_offered(input string label);
      int polls;

      polls = 0;
      while (bp_tvalid !== 1'b1 && polls < 4000) begin
        core_cycles(1);
        polls++;
      end
      if (bp_tvalid !== 1'b1) begin
        fail($sformatf("%s: no beat offered within %0d cycles", label, polls));
      end
    endtask

    task automatic run_out_wait();
      int held_before;

      // Stalls of the case, then a clear with no beat on offer
      expect_out_wait(1'b1, "after random stalls");
      sink_mode = 0;
      write_expect(ADDR_STATUS, 32'h0, 1'b0, "STATUS write 0");
      expect_out_wait(1'b1, "OUT_WAIT kept by a write of 0");
      write_expect(ADDR_STATUS, 32'hFFFF_FFEF, 1'b0, "STATUS write 1 to the other bits");
      expect_out_wait(1'b1, "OUT_WAIT kept by writes to the other bits");
      write_expect(ADDR_STATUS, STATUS_OUT_WAIT, 1'b0, "OUT_WAIT clear");
      expect_out_wait(1'b0, "OUT_WAIT cleared with no beat held");
      expect_from_model = 1'b1;

      // bp_tready low only while bp_tvalid is low
      held_before = held_cycles;
      sink_mode = 3;
      queue_random_view(tiles_setting);
      wait_drained("ready low between beats", 40000);
      held_cycles_expect(held_before, 0, "ready low between beats");
      expect_out_wait(1'b0, "bp_tready low only between beats");

      // One beat held for one cycle
      held_before = held_cycles;
      sink_mode = 4;
      sink_hold_left = 1;
      queue_random_view(tiles_setting);
      wait_drained("one held beat", 40000);
      held_cycles_expect(held_before, 1, "one held beat");
      expect_out_wait(1'b1, "one held beat");
      sink_mode = 0;
      write_expect(ADDR_STATUS, STATUS_OUT_WAIT, 1'b0, "OUT_WAIT clear after one held beat");
      expect_out_wait(1'b0, "OUT_WAIT cleared after one held beat");

      // Long hold, with reads and a clear while the beat waits. The beat is
      // held over the whole write, so its cycle meets a set.
      sink_mode = 2;
      queue_random_view(tiles_setting);
      wait_offered("long hold");
      core_cycles(300);
      expect_out_wait(1'b1, "long hold");
      write_expect(ADDR_STATUS, STATUS_OUT_WAIT, 1'b0, "OUT_WAIT clear while a beat waits");
      sink_mode = 0;
      expect_out_wait(1'b1, "clear against a held beat");
      wait_drained("long hold", 40000);
      expect_out_wait(1'b1, "after the long hold");
      write_expect(ADDR_STATUS, STATUS_OUT_WAIT, 1'b0, "OUT_WAIT clear after the long hold");
      expect_out_wait(1'b0, "OUT_WAIT cleared after the long hold");
      write_expect(ADDR_CTRL, 32'h0, 1'b0, "RUN clear");
      wait_idle("out_wait end");
      expect_out_wait(1'b0, "out_wait end");
    endtask

    // FRAMING
    task automatic run_framing();
    int errors_before;
    longint accepted_before;

      setup_random(2, 3);
      check_frame_error(1'b0, "FRAME_ERR after reset");

      // Framed view
      queue_random_view(3);
      wait_drained("framed view", 20000);
      check_frame_error(1'b0, "framed view");

      // Early fm_tlast, then tiles that must be discarded up to the next fm_tuser
      queue_random_beats(101, 0, 100);
      queue_random_tile(1'b0);
      queue_random_view(3);
      wait_drained("early fm_tlast", 30000);
      check_frame_error(1'b1, "early fm_tlast");
      write_expect(ADDR_STATUS, 32'h0, 1'b0, "STATUS write 0");
      check_frame_error(1'b1, "FRAME_ERR kept by a write of 0");
      write_expect(ADDR_STATUS, 32'h2, 1'b0, "STATUS write 1 to FRAME_ERR");
      check_frame_error(1'b0, "FRAME_ERR cleared");

      // Late fm_tlast
      queue_random_tile(1'b1);
      queue_random_beats(256, -1, -1);
      queue_random_beats(10, -1, 9);
      queue_random_view(3);
      wait_drained("late fm_tlast", 30000);
      check_frame_error(1'b1, "late fm_tlast");
      write_expect(ADDR_STATUS, 32'h2, 1'b0, "FRAME_ERR clear");

      // Misplaced fm_tuser starts tile 0 of a new view
      queue_random_tile(1'b1);
      queue_random_beats(50, -1, -1);
      queue_random_view(3);
      wait_drained("misplaced fm_tuser", 30000);
      check_frame_error(1'b1, "misplaced fm_tuser");
      write_expect(ADDR_STATUS, 32'h2, 1'b0, "FRAME_ERR clear");

      // Tile index reaching TILES
      queue_random_view(4);
      queue_random_view(3);
      wait_drained("tile past TILES", 30000);
      check_frame_error(1'b1, "tile past TILES");
      write_expect(ADDR_STATUS, 32'h2, 1'b0, "FRAME_ERR clear");
      check_frame_error(1'b0, "FRAME_ERR cleared");

      // Both flags on one beat: an early fm_tlast inside a tile
      queue_random_tile(1'b1);
      queue_random_beats(31, 30, 30);
      wait_drained("fm_tuser with fm_tlast", 30000);
      check_frame_error(1'b1, "fm_tuser with fm_tlast");
      write_expect(ADDR_STATUS, 32'h2, 1'b0, "FRAME_ERR clear");
      check_frame_error(1'b0, "FRAME_ERR cleared while resynchronizing");

      // Both flags on one beat while resynchronizing: discarded, no error
      queue_random_beats(1, 0, 0);
      queue_random_tile(1'b0);
      queue_random_view(3);
      wait_drained("fm_tuser with fm_tlast while resynchronizing", 30000);
      check_frame_error(1'b0, "fm_tuser with fm_tlast while resynchronizing");

      // RUN cleared while the writer resynchronizes stops the intake at once
      queue_random_beats(21, 0, 20);
      queue_random_beats(600, -1, -1);
      accepted_before = source_accepted;
      while (source_accepted < accepted_before + 150) begin
        core_cycles(1);
      end
      write_expect(ADDR_CTRL, 32'h0, 1'b0, "RUN clear while resynchronizing");
      core_cycles(10);
      accepted_before = source_accepted;
      core_cycles(300);
      if (source_accepted != accepted_before || fm_tready !== 1'b0) begin
        fail($sformatf("%0d beats taken with RUN at 0 while resynchronizing",
                       source_accepted - accepted_before));
      end
      source_queue.delete();
      write_expect(ADDR_CTRL, 32'h1, 1'b0, "RUN set while resynchronizing");
      queue_random_view(3);
      wait_drained("RUN cleared while resynchronizing", 30000);
      check_frame_error(1'b1, "RUN cleared while resynchronizing");
      write_expect(ADDR_STATUS, 32'h2, 1'b0, "FRAME_ERR clear");

      // A view cut short by fm_tuser is legal
      errors_before = frame_errors;
      queue_random_view(2);
      queue_random_view(3);
      wait_drained("short view", 30000);
      check_frame_error(1'b0, "short view");
      if (frame_errors != errors_before) begin
        fail("bench framing reference counted an error on a short view");
      end
      if (frame_errors != 6) begin
        fail($sformatf("bench framing reference saw %0d errors, expected 6", frame_errors));
      end
      wait_idle("framing end");
    endtask

    // TLAST_ERR
    task automatic check_error_bits(input bit frame_expected, input bit tlast_expected, input string label);
      read_expect(ADDR_STATUS, {28'h0, tlast_expected, 1'b0, frame_expected, 1'b0}, 32'hA, 1'b0, label);
    endtask

    // The framing reference must have counted these errors since the last call
    task automatic check_reference_errors(input int frame_added, input int tlast_added, input string label);
      if (frame_errors - frame_errors_marked != frame_added || tlast_errors - tlast_errors_marked != tlast_added) begin
        fail($sformatf("%s: framing reference counted %0d framing and %0d fm_tlast errors, expected %0d and %0d",
                       label, frame_errors - frame_errors_marked, tlast_errors - tlast_errors_marked, frame_added,
                       tlast_added));
      end
      frame_errors_marked = frame_errors;
      tlast_errors_marked = tlast_errors;
    endtask

    task automatic clear_error_bits(input logic [31:0] data, input bit frame_expected, input bit tlast_expected,
                                    input string label);
      write_expect(ADDR_STATUS, data, 1'b0, label);
      check_error_bits(frame_expected, tlast_expected, label);
    endtask

    // Waits for a core rising edge at the trial phase, which the first call
    // picks 2 to 6 ns after a rising edge of hclk, clear of both hclk edges.
    // The time passes through a real variable, because in Verilator
    // $realtime inside the cast gave whole nanoseconds. The clock edges
    // counted since the first trial must span the same time on both clocks.
    task automatic align_phase();
      longint hclk_period_ps;
      real now_ns;
      longint phase_ps;
      int waited;
      real core_span_ns;
      real hclk_span_ns;

      // hclk rises half a period after time 0
      hclk_period_ps = longint'(HCLK_PERIOD_NS * 1000.0);
      waited = 0;
      forever begin
        @(posedge core_clk);
        now_ns = $realtime;
        phase_ps = (longint'(now_ns * 1000.0) + hclk_period_ps / 2) % hclk_period_ps;
        if (trial_phase_ps < 0 && phase_ps >= 2000 && phase_ps < 6000) begin
          trial_phase_ps = phase_ps;
          trial_core_edge = core_cycle;
          trial_hclk_edge = hclk_edges;
        end
        if (phase_ps == trial_phase_ps) begin
          break;
        end
        waited++;
        if (waited > 5000) begin
          fail("no core edge at the trial phase within 5000 cycles");
          break;
        end
      end
      core_span_ns = real'(core_cycle - trial_core_edge) * core_period_ns;
      hclk_span_ns = real'(hclk_edges - trial_hclk_edge) * HCLK_PERIOD_NS;
      if (core_span_ns - hclk_span_ns > 0.001 || hclk_span_ns - core_span_ns > 0.001) begin
        fail($sformatf("trial phase not held: %0.3f ns of core cycles against %0.3f ns of hclk cycles",
                       core_span_ns, hclk_span_ns));
      end
    endtask

    // One trial: the writer waits in mid-tile, a STATUS access starts at the
    // trial phase, and an early fm_tlast is offered offset core cycles later
    task automatic tlast_trial(input bit write, input logic [31:0] data, input int offset,
                               output logic [31:0] status, output int waits);
      logic [31:0] rdata;
      bit error;
      longint aligned_cycle;
      longint accepted_before;

      queue_random_beats(20, 0, -1);
      wait_drained("trial tile", 2000);
      core_cycles(6);

      align_phase();
      aligned_cycle = core_cycle;
      accepted_before = source_accepted;
      fork
        ahb_transfer(write, ADDR_STATUS, data, 3'd2, rdata, error);
        begin
          repeat (offset) @(posedge core_clk);
          queue_random_beats(1, -1, 0);
        end
      join
      waits = ahb_result_waits;
      core_cycles(8);
      if (error) begin
        fail($sformatf("trial at offset %0d: STATUS access ended in ERROR", offset));
      end
      if (source_accepted != accepted_before + 1 || last_accept_cycle != aligned_cycle + offset + 1) begin
        fail($sformatf("trial at offset %0d: error beat taken %0d cycles after the aligned edge", offset,
                       last_accept_cycle - aligned_cycle));
      end

      if (write) begin
        read_register(ADDR_STATUS, status);
      end else begin
        status = rdata;
      end
      check_reference_errors(1, 1, $sformatf("trial at offset %0d", offset));
      clear_error_bits(32'hA, 1'b0, 1'b0, "clear after a trial");
    endtask

    // Trials at offsets 0 to SWEEP_OFFSETS-1. The bits that the access can
    // move must change once, at edge_offset, and the others must stay set.
    // A read sees an error set before it, and a write clears one set before it.
    task automatic tlast_sweep(input bit write, input logic [31:0] data, input string label,
                               output int edge_offset);
      logic [31:0] status;
      logic [3:0] moving;
      bit early_value;
      bit bad;
      int waits;
      int first_waits;
      string frame_text;
      string tlast_text;
      bit frame_seen [SWEEP_OFFSETS];
      bit tlast_seen [SWEEP_OFFSETS];

      moving = write ? (data[3:0] & 4'hA) : 4'hA;
      early_value = !write;
      first_waits = 0;
      for (int k = 0; k < SWEEP_OFFSETS; k++) begin
        tlast_trial(write, data, k, status, waits);
        frame_seen[k] = status[1];
        tlast_seen[k] = status[3];
        if (k == 0) begin
          first_waits = waits;
        end else if (waits != first_waits) begin
          fail($sformatf("%s: trial %0d took %0d wait states, trial 0 took %0d, so the phase was not held",
                         label, k, waits, first_waits));
        end
      end

      edge_offset = SWEEP_OFFSETS;
      for (int k = SWEEP_OFFSETS - 1; k >= 0; k--) begin
        if ((moving[1] ? frame_seen[k] : tlast_seen[k]) != early_value) begin
          edge_offset = k;
        end
      end
      bad = (edge_offset == 0 || edge_offset == SWEEP_OFFSETS);
      frame_text = "";
      tlast_text = "";
      for (int k = 0; k < SWEEP_OFFSETS; k++) begin
        frame_text = {frame_text, frame_seen[k] ? "1" : "0"};
        tlast_text = {tlast_text, tlast_seen[k] ? "1" : "0"};
        if (frame_seen[k] != (moving[1] ? ((k < edge_offset) == early_value) : 1'b1)) begin
          bad = 1'b1;
        end
        if (tlast_seen[k] != (moving[3] ? ((k < edge_offset) == early_value) : 1'b1)) begin
          bad = 1'b1;
        end
      end
      $display("%s: FRAME_ERR %s TLAST_ERR %s over offsets 0 to %0d, change at %0d", label, frame_text,
               tlast_text, SWEEP_OFFSETS - 1, edge_offset);
      if (bad) begin
        fail($sformatf("%s: bits at offsets 0 to %0d are FRAME_ERR %s TLAST_ERR %s", label, SWEEP_OFFSETS - 1,
                       frame_text, tlast_text));
      end
    endtask

    // OUT_WAIT AGAINST A CLEAR
    // One trial: the sink takes every beat of a full-rate stream, a STATUS
    // access starts at the trial phase, and the first beat offered offset
    // core cycles later is held for one cycle. held_offset gives the cycle
    // that was held; its set lands two rising edges later.
    task automatic wait_trial(input bit write, input int offset, output bit value, output int held_offset);
      logic [31:0] rdata;
      bit error;
      longint aligned_cycle;
      int held_before;

      if (source_queue.size() < 2 * 256 * tiles_setting) begin
        queue_random_view(tiles_setting);
      end
      if (lanes == 1) begin
        wait_cadence(offset);
      end
      sink_mode = 0;
      write_expect(ADDR_STATUS, STATUS_OUT_WAIT, 1'b0, "OUT_WAIT clear before a trial");
      held_before = held_cycles;
      align_phase();
      aligned_cycle = core_cycle;
      fork
        ahb_transfer(write, ADDR_STATUS, write ? STATUS_OUT_WAIT : 32'h0, 3'd2, rdata, error);
        begin
          repeat (offset) @(posedge core_clk);
          sink_hold_left = 1;
          sink_mode = 4;
        end
      join
      if (error) begin
        fail($sformatf("OUT_WAIT trial at offset %0d: STATUS access ended in ERROR", offset));
      end
      if (wait_trial_waits < 0) begin
        wait_trial_waits = ahb_result_waits;
      end else if (ahb_result_waits != wait_trial_waits) begin
        fail($sformatf("OUT_WAIT trial at offset %0d took %0d wait states, the first took %0d", offset,
                       ahb_result_waits, wait_trial_waits));
      end
      core_cycles(8);
      held_cycles_expect(held_before, 1, $sformatf("OUT_WAIT trial at offset %0d", offset));
      held_offset = int'(held_cycle_last - aligned_cycle) - 1;
      sink_mode = 0;

      if (write) begin
        read_register(ADDR_STATUS, rdata);
      end
      value = rdata[4];
    endtask

    // One lane offers a beat every second cycle, and aligned edges are 500
    // core cycles apart, so a trial at an odd offset would never find a beat.
    // A long hold can move that cadence by a cycle, so holds of growing
    // length are tried until the beats fall on the offset of the trial.
    task automatic wait_cadence(input int offset);
      bit matched;
      int offered;

      for (int attempt = 0; attempt < 12; attempt++) begin
        core_cycles(60);
        matched = 1'b1;
        offered = 0;
        repeat (20) begin
          @(negedge core_clk);
          #0.1;
          if (bp_tvalid === 1'b1) begin
            offered++;
            matched &= ((core_cycle - trial_core_edge - 1 - longint'(offset)) % 2 == 0);
          end
        end
        if (matched && offered >= 8) begin
          return;
        end
        sink_hold_left = 30 + attempt;
        sink_mode = 4;
        while (sink_hold_left > 0) begin
          core_cycles(1);
        end
        sink_mode = 0;
      end
      fail($sformatf("no beat cadence for a trial at offset %0d", offset));
    endtask

    // Reads see the set up to one held cycle and not after it. A write's
    // clear acts in the read's cycle, so it must leave the bit set from that
    // same held cycle on, which holds only where the set wins.
    task automatic wait_sweep(input bit write, input string label, output int edge_offset);
      int seen [SWEEP_OFFSETS + 4];
      bit value;
      int held_offset;
      bit early_value;
      bit bad;
      string text;

      foreach (seen[h]) begin
        seen[h] = -1;
      end
      for (int k = 0; k < SWEEP_OFFSETS; k++) begin
        wait_trial(write, k, value, held_offset);
        if (held_offset < k || held_offset >= SWEEP_OFFSETS + 4) begin
          fail($sformatf("%s: beat held at offset %0d for a trial at %0d", label, held_offset, k));
        end else if (seen[held_offset] >= 0 && seen[held_offset] != int'(value)) begin
          fail($sformatf("%s: two trials held at offset %0d disagree", label, held_offset));
        end else begin
          seen[held_offset] = int'(value);
        end
      end

      early_value = !write;
      edge_offset = -1;
      for (int h = 0; h < SWEEP_OFFSETS + 4; h++) begin
        if (edge_offset < 0 && seen[h] >= 0 && seen[h] != int'(early_value)) begin
          edge_offset = h;
        end
      end
      text = "";
      bad = (edge_offset <= 0 || seen[edge_offset - 1] < 0);
      for (int h = 0; h < SWEEP_OFFSETS + 4; h++) begin
        text = {text, (seen[h] < 0) ? "-" : (seen[h] > 0) ? "1" : "0"};
        if (seen[h] >= 0 && edge_offset > 0 && seen[h] != int'((h < edge_offset) == early_value)) begin
          bad = 1'b1;
        end
      end
      $display("%s: OUT_WAIT %s over held offsets 0 to %0d, change at %0d", label, text, SWEEP_OFFSETS + 3,
               edge_offset);
      if (!HAS_OUT_WAIT) begin
        foreach (seen[h]) begin
          if (seen[h] > 0) begin
            fail($sformatf("%s: OUT_WAIT %s on the first revision", label, text));
            break;
          end
        end
        return;
      end
      if (bad) begin
        fail($sformatf("%s: OUT_WAIT %s over held offsets, with no single change", label, text));
      end
    endtask

    // Tables of the peak case, so that a beat is offered in every cycle
    // (every second cycle with one lane)
    task automatic run_wait_sweeps();
      int read_edge;
      int write_edge;
      string name;

      name = (lanes == 1) ? "peak_1l" : "peak";
      read_case(name);
      configure(case_planes, case_tiles_per_view);
      load_tables(case_planes, case_tiles_per_view);
      expect_from_model = 1'b1;
      write_expect(ADDR_CTRL, 32'h1, 1'b0, "RUN set for the OUT_WAIT sweeps");
      queue_random_view(tiles_setting);
      queue_random_view(tiles_setting);
      wait_offered("OUT_WAIT sweeps");
      core_cycles(200);
      if (trial_phase_ps < 0) begin
        align_phase();
      end

      ahb_sharing = 1'b0;
      wait_trial_waits = -1;
      wait_sweep(1'b0, "STATUS read", read_edge);
      wait_sweep(1'b1, "write 1 to OUT_WAIT", write_edge);
      ahb_sharing = 1'b1;
      if (HAS_OUT_WAIT && write_edge != read_edge) begin
        fail($sformatf("OUT_WAIT set against clear: reads change at held offset %0d, writes at %0d",
                       read_edge, write_edge));
      end

      sink_mode = 0;
      wait_drained("OUT_WAIT sweeps", 40000);
      write_expect(ADDR_STATUS, STATUS_OUT_WAIT, 1'b0, "OUT_WAIT clear after the sweeps");
      write_expect(ADDR_CTRL, 32'h0, 1'b0, "RUN clear");
      wait_idle("OUT_WAIT sweeps end");
      expect_out_wait(1'b0, "after the OUT_WAIT sweeps");
    endtask

    task automatic run_tlast();
      int read_edge;
      int both_edge;
      int tlast_edge;
      int frame_edge;

      read_expect(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, 1'b0, "STATUS reset");
      setup_random(2, 3);

      // Beats discarded after the reset
      queue_random_beats(40, -1, 20);
      queue_random_beats(1, 0, 0);
      queue_random_beats(30, -1, 29);
      queue_random_view(3);
      wait_drained("discarded after reset", 30000);
      check_error_bits(1'b0, 1'b0, "fm_tlast discarded after reset");
      check_reference_errors(0, 0, "fm_tlast discarded after reset");

      // Early fm_tlast in mid-tile
      queue_random_tile(1'b1);
      queue_random_beats(100, -1, 99);
      queue_random_beats(50, -1, 49);
      queue_random_view(3);
      wait_drained("early fm_tlast in mid-tile", 30000);
      check_error_bits(1'b1, 1'b1, "early fm_tlast in mid-tile");
      check_reference_errors(1, 1, "early fm_tlast in mid-tile");

      // Each bit cleared alone
      clear_error_bits(32'h0, 1'b1, 1'b1, "STATUS write 0");
      clear_error_bits(32'hFFFF_FFF5, 1'b1, 1'b1, "STATUS write 1 to the other bits");
      clear_error_bits(32'h2, 1'b0, 1'b1, "write 1 to FRAME_ERR alone");
      clear_error_bits(32'h8, 1'b0, 1'b0, "write 1 to TLAST_ERR after FRAME_ERR");

      // Early fm_tlast on beat 0
      queue_random_tile(1'b1);
      queue_random_beats(1, -1, 0);
      queue_random_view(3);
      wait_drained("early fm_tlast on beat 0", 30000);
      check_error_bits(1'b1, 1'b1, "early fm_tlast on beat 0");
      check_reference_errors(1, 1, "early fm_tlast on beat 0");
      clear_error_bits(32'h8, 1'b1, 1'b0, "write 1 to TLAST_ERR alone");
      clear_error_bits(32'h2, 1'b0, 1'b0, "write 1 to FRAME_ERR after TLAST_ERR");

      // Both flags on beat 0, in mid-tile and on beat 255
      queue_random_tile(1'b1);
      queue_random_beats(1, 0, 0);
      queue_random_view(3);
      wait_drained("both flags on beat 0", 30000);
      check_error_bits(1'b1, 1'b1, "both flags on beat 0");
      check_reference_errors(1, 1, "both flags on beat 0");
      clear_error_bits(32'hA, 1'b0, 1'b0, "write 1 to both");

      queue_random_tile(1'b1);
      queue_random_beats(31, 30, 30);
      queue_random_view(3);
      wait_drained("both flags in mid-tile", 30000);
      check_error_bits(1'b1, 1'b1, "both flags in mid-tile");
      check_reference_errors(1, 1, "both flags in mid-tile");
      clear_error_bits(32'hA, 1'b0, 1'b0, "write 1 to both");

      queue_random_beats(255, 0, -1);
      queue_random_beats(1, 0, 0);
      queue_random_view(3);
      wait_drained("both flags on beat 255", 30000);
      check_error_bits(1'b1, 1'b1, "both flags on beat 255");
      check_reference_errors(1, 1, "both flags on beat 255");
      clear_error_bits(32'hA, 1'b0, 1'b0, "write 1 to both");

      // Late fm_tlast
      queue_random_tile(1'b1);
      queue_random_beats(256, -1, -1);
      queue_random_beats(10, -1, 9);
      queue_random_view(3);
      wait_drained("late fm_tlast", 30000);
      check_error_bits(1'b1, 1'b1, "late fm_tlast");
      check_reference_errors(1, 1, "late fm_tlast");
      clear_error_bits(32'hA, 1'b0, 1'b0, "write 1 to both");

      // Tile-length errors set FRAME_ERR alone
      queue_random_tile(1'b1);
      queue_random_beats(50, -1, -1);
      queue_random_view(3);
      wait_drained("misplaced fm_tuser", 30000);
      check_error_bits(1'b1, 1'b0, "misplaced fm_tuser");
      check_reference_errors(1, 0, "misplaced fm_tuser");
      clear_error_bits(32'h2, 1'b0, 1'b0, "write 1 to FRAME_ERR");

      queue_random_view(4);
      queue_random_view(3);
      wait_drained("tile past TILES", 30000);
      check_error_bits(1'b1, 1'b0, "tile past TILES");
      check_reference_errors(1, 0, "tile past TILES");
      clear_error_bits(32'h2, 1'b0, 1'b0, "write 1 to FRAME_ERR");

      // A tile past TILES whose beat 0 carries fm_tlast is also an early fm_tlast
      queue_random_view(3);
      queue_random_beats(1, -1, 0);
      queue_random_view(3);
      wait_drained("tile past TILES with fm_tlast", 30000);
      check_error_bits(1'b1, 1'b1, "tile past TILES with fm_tlast on beat 0");
      check_reference_errors(1, 1, "tile past TILES with fm_tlast on beat 0");

      // Beats discarded while resynchronizing after an error, with both bits
      // cleared first
      queue_random_tile(1'b1);
      queue_random_beats(10, -1, 9);
      wait_drained("error before resynchronization", 30000);
      check_reference_errors(1, 1, "error before resynchronization");
      clear_error_bits(32'hA, 1'b0, 1'b0, "write 1 to both while resynchronizing");
      queue_random_beats(300, -1, 150);
      queue_random_beats(1, 0, 0);
      queue_random_beats(1, -1, 0);
      queue_random_beats(256, -1, 255);
      wait_drained("beats discarded while resynchronizing", 30000);
      check_error_bits(1'b0, 1'b0, "beats discarded while resynchronizing");
      queue_random_view(3);
      wait_drained("view after resynchronization", 30000);
      check_error_bits(1'b0, 1'b0, "view after resynchronization");
      check_reference_errors(0, 0, "beats discarded while resynchronizing");

      // SET AGAINST CLEAR
      // The bench cannot look inside the block, so it finds the cycle of the
      // clear from the ports. Every trial starts its STATUS access at one
      // phase of core_clk against hclk, with no other slave on the bus, so
      // the access reaches the register file in the same core cycle each
      // time, while the error beat moves by one core cycle a trial (its
      // intake cycle and the wait states are checked). A read then sees the
      // error up to one offset and not after it, and both bits must turn
      // there together, which shows them rising in one cycle. A read and a
      // write of STATUS take the same path through the bridge and act in the
      // same core cycle, so at the read's offset a write's clear meets the
      // set in its own cycle. The set must win there, for each bit cleared
      // alone and for both at once, so every write sweep must change at the
      // read's offset.
      ahb_sharing = 1'b0;
      tlast_sweep(1'b0, 32'h0, "STATUS read", read_edge);
      tlast_sweep(1'b1, 32'hA, "write 1 to both", both_edge);
      tlast_sweep(1'b1, 32'h8, "write 1 to TLAST_ERR", tlast_edge);
      tlast_sweep(1'b1, 32'h2, "write 1 to FRAME_ERR", frame_edge);
      ahb_sharing = 1'b1;
      if (both_edge != read_edge || tlast_edge != read_edge || frame_edge != read_edge) begin
        fail($sformatf("set against clear: reads change at offset %0d, writes to both, bit 3 and bit 1 at %0d, %0d, %0d",
                       read_edge, both_edge, tlast_edge, frame_edge));
      end

      // Core reset clears TLAST_ERR
      queue_random_tile(1'b1);
      queue_random_beats(10, -1, 9);
      wait_drained("error before core reset", 30000);
      check_reference_errors(1, 1, "error before core reset");
      write_expect(ADDR_CTRL, 32'h0, 1'b0, "RUN clear before core reset");
      wait_idle("before core reset");
      read_expect(ADDR_STATUS, 32'hB, 32'hFFFF_FFFF, 1'b0, "STATUS with both errors");
      pulse_core_reset(12);
      read_expect(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, 1'b0, "STATUS after core reset");

      // Mid-tile beats after the core reset are discarded
      configure(2, 3);
      write_expect(ADDR_CTRL, 32'h1, 1'b0, "RUN set after core reset");
      queue_random_beats(60, -1, 30);
      queue_random_beats(1, 0, 0);
      queue_random_view(3);
      wait_drained("discarded after core reset", 30000);
      check_error_bits(1'b0, 1'b0, "fm_tlast discarded after core reset");
      check_reference_errors(0, 0, "fm_tlast discarded after core reset");
      write_expect(ADDR_CTRL, 32'h0, 1'b0, "RUN clear");
      wait_idle("tlast end");
      run_wait_sweeps();
    endtask

    // AHB REGISTERS AND TABLES
    task automatic run_ahb();
      logic [31:0] rdata;
      bit error;
      logic [63:0] word;
      logic [63:0] old_coef;
      longint accepted_at_stop;
      longint boundary;
      int tiles_before;

      // Reset values
      read_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, 1'b0, "CTRL reset");
      read_expect(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, 1'b0, "STATUS reset");
      read_expect(ADDR_PLANES, RESET_PLANES, 32'hFFFF_FFFF, 1'b0, "PLANES reset");
      read_expect(ADDR_TILES, RESET_TILES, 32'hFFFF_FFFF, 1'b0, "TILES reset");
      read_expect(ADDR_CONFIG, CONFIG_VALUE, 32'hFFFF_FFFF, 1'b0, "CONFIG");
      read_expect(ADDR_CONFIG, {20'h0, CONFIG_REVISION, 8'h0}, 32'h0000_0F00, 1'b0, "CONFIG.REVISION");

      // Register writes
      write_expect(ADDR_PLANES, 32'hFFFF_FF40, 1'b0, "PLANES 64");
      read_expect(ADDR_PLANES, 32'd64, 32'hFFFF_FFFF, 1'b0, "PLANES 64");
      write_expect(ADDR_PLANES, 32'd1, 1'b0, "PLANES 1");
      read_expect(ADDR_PLANES, 32'd1, 32'hFFFF_FFFF, 1'b0, "PLANES 1");
      write_expect(ADDR_TILES, 32'hFFFF_FFE0, 1'b0, "TILES 32");
      read_expect(ADDR_TILES, 32'd32, 32'hFFFF_FFFF, 1'b0, "TILES 32");
      write_expect(ADDR_PLANES, 32'd127, 1'b0, "PLANES 127");
      read_expect(ADDR_PLANES, 32'd127, 32'hFFFF_FFFF, 1'b0, "PLANES 127");
      write_expect(ADDR_TILES, 32'd63, 1'b0, "TILES 63");
      read_expect(ADDR_TILES, 32'd63, 32'hFFFF_FFFF, 1'b0, "TILES 63");
      write_expect(ADDR_CTRL, 32'hFFFF_FFFE, 1'b0, "CTRL upper bits");
      read_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, 1'b0, "CTRL upper bits");
      write_expect(ADDR_TILES, 32'd1, 1'b0, "TILES 1");
      read_expect(ADDR_TILES, 32'd1, 32'hFFFF_FFFF, 1'b0, "TILES 1");
      write_expect(ADDR_CONFIG, 32'h0, 1'b0, "CONFIG write ignored");
      read_expect(ADDR_CONFIG, CONFIG_VALUE, 32'hFFFF_FFFF, 1'b0, "CONFIG after write");
      write_expect(ADDR_STATUS, 32'hFFFF_FFFF, 1'b0, "STATUS write");
      read_expect(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, 1'b0, "STATUS after write");

      // Unmapped addresses
      foreach (UNMAPPED[i]) begin
        read_expect(UNMAPPED[i], 32'h0, 32'h0, 1'b1, "unmapped read");
        write_expect(UNMAPPED[i], 32'h5, 1'b1, "unmapped write");
      end
      read_expect(ADDR_PLANES, planes_setting, 32'hFFFF_FFFF, 1'b0, "PLANES after unmapped writes");

      // Sizes other than a word, and unaligned words
      ahb_transfer(1'b1, ADDR_PLANES, 32'd9, 3'd0, rdata, error);
      if (!error) fail("byte write to PLANES ended OKAY");
      ahb_transfer(1'b1, ADDR_PLANES, 32'd9, 3'd1, rdata, error);
      if (!error) fail("halfword write to PLANES ended OKAY");
      ahb_transfer(1'b0, ADDR_TILES, 32'd0, 3'd1, rdata, error);
      if (!error) fail("halfword read of TILES ended OKAY");
      ahb_transfer(1'b0, ADDR_TILES, 32'd0, 3'd3, rdata, error);
      if (!error) fail("doubleword read of TILES ended OKAY");
      ahb_transfer(1'b1, ADDR_PLANES + 16'd2, 32'd9, 3'd2, rdata, error);
      if (!error) fail("unaligned word write ended OKAY");
      ahb_transfer(1'b0, CHAN_BASE + 16'd1, 32'd0, 3'd2, rdata, error);
      if (!error) fail("unaligned word read ended OKAY");
      read_expect(ADDR_PLANES, planes_setting, 32'hFFFF_FFFF, 1'b0, "PLANES after refused sizes");

      // IDLE and BUSY transfers get OKAY with no wait
    ahb_transfer(1'b0, ADDR_PLANES, 32'h0, 3'd2, rdata, error, 1'b0, 0.0, 1'b0, 1'b0, 2'b00);
    if (error || ahb_result_waits != 0) fail("IDLE transfer not answered OKAY at once");
    ahb_transfer(1'b1, ADDR_PLANES, 32'h0, 3'd2, rdata, error, 1'b0, 0.0, 1'b0, 1'b0, 2'b01);
    if (error || ahb_result_waits != 0) fail("BUSY transfer not answered OKAY at once");
    read_expect(ADDR_PLANES, planes_setting, 32'hFFFF_FFFF, 1'b0, "PLANES after IDLE and BUSY");

    // Tables
      random_tables();
      configure(4, 2);
      load_tables(4, 2);
      for (int i = 0; i < 4; i++) begin
        table_read_expect(1'b0, i, "coefficient read back");
      end
      for (int i = 0; i < 64; i += 13) begin
        table_read_expect(1'b1, i, "channel read back");
      end

      // Lone high word
      write_expect(COEF_BASE + 16'd8 * 16'd2 + 16'd4, 32'hDEAD_BEEF, 1'b1, "lone high word");
      table_read_expect(1'b0, 2, "entry after a lone high word");

      // Mismatched halves, in one table and across the tables
      write_expect(COEF_BASE + 16'd8 * 16'd1, 32'h1111_2222, 1'b0, "staged low word");
      write_expect(COEF_BASE + 16'd8 * 16'd3 + 16'd4, 32'h3333_4444, 1'b1, "high word of another entry");
      table_read_expect(1'b0, 1, "staged entry after mismatch");
      table_read_expect(1'b0, 3, "mismatched entry");
      write_expect(COEF_BASE + 16'd8 * 16'd1 + 16'd4, 32'h9999_AAAA, 1'b0, "high word after a mismatch");
      coef_table[1] = 64'h9999_AAAA_1111_2222;
      table_read_expect(1'b0, 1, "entry committed after a mismatch");
      write_expect(COEF_BASE + 16'd8 * 16'd1 + 16'd4, 32'h9999_AAAA, 1'b1, "second high word");
      write_expect(CHAN_BASE, 32'h5555_6666, 1'b0, "staged channel low word");
      write_expect(COEF_BASE + 16'd4, 32'h7777_8888, 1'b1, "coefficient high word");
      table_read_expect(1'b0, 0, "coefficient entry after cross-table mismatch");
      table_read_expect(1'b1, 0, "channel entry after cross-table mismatch");

      // A read leaves the staging alone
      write_expect(COEF_BASE + 16'd8 * 16'd2, 32'hCAFE_0002, 1'b0, "staged low word before a read");
      table_read_expect(1'b0, 0, "read while a low word is staged");
      write_expect(COEF_BASE + 16'd8 * 16'd2 + 16'd4, 32'hCAFE_1002, 1'b0, "high word after a read");
      coef_table[2] = 64'hCAFE_1002_CAFE_0002;
      table_read_expect(1'b0, 2, "entry committed after a read");

      // A new low word replaces the staged one
      write_expect(CHAN_BASE + 16'd8 * 16'd7, 32'h0BAD_0BAD, 1'b0, "first staged low word");
      word = {$urandom, $urandom};
      write_expect(CHAN_BASE + 16'd8 * 16'd9, word[31:0], 1'b0, "second staged low word");
      write_expect(CHAN_BASE + 16'd8 * 16'd7 + 16'd4, 32'h0BAD_0BAD, 1'b1, "high word of the replaced entry");
      write_expect(CHAN_BASE + 16'd8 * 16'd9 + 16'd4, word[63:32], 1'b0, "high word of the staged entry");
      chan_table[9] = word;
      table_read_expect(1'b1, 7, "replaced entry");
      table_read_expect(1'b1, 9, "committed entry");

      // PLANES and TILES out of range at RUN set
      write_expect(ADDR_PLANES, 32'd0, 1'b0, "PLANES 0");
      write_expect(ADDR_CTRL, 32'h1, 1'b1, "RUN with PLANES 0");
      read_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, 1'b0, "RUN after PLANES 0");
      write_expect(ADDR_PLANES, 32'd65, 1'b0, "PLANES 65");
      write_expect(ADDR_CTRL, 32'h1, 1'b1, "RUN with PLANES 65");
      read_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, 1'b0, "RUN after PLANES 65");
      write_expect(ADDR_PLANES, 32'd4, 1'b0, "PLANES 4");
      write_expect(ADDR_TILES, 32'd0, 1'b0, "TILES 0");
      write_expect(ADDR_CTRL, 32'h1, 1'b1, "RUN with TILES 0");
      read_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, 1'b0, "RUN after TILES 0");
      write_expect(ADDR_TILES, 32'd33, 1'b0, "TILES 33");
      write_expect(ADDR_CTRL, 32'h1, 1'b1, "RUN with TILES 33");
      read_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, 1'b0, "RUN after TILES 33");
      read_expect(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, 1'b0, "STATUS after refused RUN");
      write_expect(ADDR_TILES, 32'd2, 1'b0, "TILES 2");

      // Accesses refused while RUN is 1
      expect_from_model = 1'b1;
      write_expect(ADDR_CTRL, 32'h1, 1'b0, "RUN set");
      read_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, 1'b0, "RUN read");
      write_expect(ADDR_PLANES, 32'd6, 1'b1, "PLANES write while running");
      write_expect(ADDR_TILES, 32'd1, 1'b1, "TILES write while running");
      read_expect(ADDR_PLANES, 32'd4, 32'hFFFF_FFFF, 1'b0, "PLANES while running");
      read_expect(ADDR_TILES, 32'd2, 32'hFFFF_FFFF, 1'b0, "TILES while running");
      write_expect(COEF_BASE, 32'h0, 1'b1, "table write while running");
      read_expect(CHAN_BASE, 32'h0, 32'h0, 1'b1, "table read while running");

      // Traffic on the loaded tables
      queue_random_view(2);
      queue_random_view(2);
      wait_drained("first run", 20000);

      // Table access while draining
      sink_mode = 2;
      queue_random_view(2);
      while (tiles_taken < 6) begin
        core_cycles(1);
      end
      write_expect(ADDR_CTRL, 32'h0, 1'b0, "RUN clear while draining");
      read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF, 1'b0, "IDLE while draining");
      wait_offered("beat held while draining");
      core_cycles(4);
      write_expect(ADDR_STATUS, 32'hA, 1'b0, "write 1 to FRAME_ERR and TLAST_ERR while a beat waits");
      expect_out_wait(1'b1, "OUT_WAIT kept by a clear of bits 1 and 3");
      write_expect(ADDR_PLANES, 32'd5, 1'b1, "PLANES write while draining");
      write_expect(ADDR_TILES, 32'd3, 1'b1, "TILES write while draining");
      read_expect(ADDR_PLANES, 32'd4, 32'hFFFF_FFFF, 1'b0, "PLANES after writes while draining");
      read_expect(ADDR_TILES, 32'd2, 32'hFFFF_FFFF, 1'b0, "TILES after writes while draining");
      old_coef = coef_table[0];
      table_write(1'b0, 0, ~old_coef, 1'b1, "table write while draining");
      read_expect(COEF_BASE, 32'h0, 32'h0, 1'b1, "table read while draining");
      sink_mode = 0;
      wait_drained("drain", 20000);
      wait_idle("after draining");
      table_read_expect(1'b0, 0, "entry after the refused write");
      write_expect(ADDR_STATUS, STATUS_OUT_WAIT, 1'b0, "OUT_WAIT clear after draining");
      read_expect(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, 1'b0, "STATUS after the OUT_WAIT clear");
      expect_out_wait(1'b0, "OUT_WAIT cleared after draining");

      // Table reload without a core reset
      for (int p = 0; p < 4; p++) begin
        word = {16'($urandom_range(4096) - 2048), 16'($urandom_range(4096) - 2048),
                16'($urandom_range(4096) - 2048), 16'($urandom_range(16 * 1024))};
        table_write(1'b0, p, word, 1'b0, "coefficient reload");
      end
      for (int n = 0; n < 64; n += 3) begin
        table_write(1'b1, n, {$urandom, 16'($urandom_range(32768) - 16384),
                              16'($urandom_range(32768) - 16384), 16'($urandom_range(32768) - 16384)},
                    1'b0, "channel reload");
      end
      write_expect(ADDR_CTRL, 32'h1, 1'b0, "RUN set after reload");
      queue_random_view(2);
      wait_drained("run after reload", 20000);

      // RUN set again while the slots drain
      // The lanes are held mid-tile by the sink with every slot full, so each
      // lane fetches its sets again at its own next tile boundary.
      sink_mode = 2;
      tiles_before = tiles_taken;
      queue_random_view(2);
      queue_random_view(2);
      while (tiles_taken < tiles_before + 4) begin
        core_cycles(1);
      end
      write_expect(ADDR_CTRL, 32'h0, 1'b0, "RUN clear with every slot full");
      sink_mode = 0;
      write_expect(ADDR_CTRL, 32'h1, 1'b0, "RUN set while the slots drain");
      wait_drained("RUN set while the slots drain", 20000);

      // RUN cleared mid-tile finishes that tile, then intake stops
      queue_random_view(2);
      queue_random_view(2);
      boundary = source_accepted + 256;
      while (source_accepted < boundary - 150) begin
        core_cycles(1);
      end
      write_expect(ADDR_CTRL, 32'h0, 1'b0, "RUN clear mid-tile");
      accepted_at_stop = source_accepted;
      core_cycles(1500);
      if (accepted_at_stop >= boundary) begin
        fail("RUN clear came too late to land inside the tile");
      end
      if (source_accepted < boundary || source_accepted > boundary + 2) begin
        fail($sformatf("RUN clear mid-tile: %0d beats taken, the tile ends at %0d",
                       source_accepted, boundary));
      end
      if (fm_tready !== 1'b0) begin
        fail("fm_tready high after RUN clear at a tile boundary");
      end
      if (expected_queue.size() != 0) begin
        fail("the tile in progress at RUN clear did not leave");
      end
      wait_idle("after RUN clear");
      write_expect(ADDR_CTRL, 32'h1, 1'b0, "RUN set again");
      wait_drained("stream after RUN set again", 20000);
      write_expect(ADDR_CTRL, 32'h0, 1'b0, "RUN clear");
      wait_idle("ahb end");
    endtask

    // CORE RESET ALONE
    task automatic run_reset_core();
      logic [31:0] rdata;
      bit error;
      int polls;
      int tiles_before_reset;
      bit first_write_taken;

      setup_random(4, 3);
      sink_mode = 1;
      queue_random_view(3);
      queue_random_view(3);
      queue_random_view(3);
      while (output_beats < 100 || held_cycles == 0) begin
        core_cycles(1);
      end
      expect_out_wait(1'b1, "OUT_WAIT in traffic before core reset");

      tiles_before_reset = tiles_taken;

      // Reset lands after the address phase, before the core can answer
      ahb_transfer(1'b0, ADDR_PLANES, 32'h0, 3'd2, rdata, error, 1'b0, 0.0, 1'b1);
      if (!error) begin
        fail("access pending at core reset ended OKAY");
      end
      core_cycles(30);

      sink_mode = 0;

      // Access in the first hclk cycle after release, either refused or done
      ahb_transfer(1'b1, ADDR_PLANES, 32'd9, 3'd2, rdata, error, 1'b0, 0.0, 1'b0, 1'b1);
      first_write_taken = !error;
      $display("first access after core reset %s", error ? "refused" : "performed");
      polls = 0;
      error = 1'b1;
      while (error && polls < 20) begin
        ahb_transfer(1'b0, ADDR_PLANES, 32'h0, 3'd2, rdata, error);
        polls++;
      end
      if (error) begin
        fail("accesses still refused long after core reset");
      end

      // Configuration cleared, tables kept
      read_expect(ADDR_PLANES, first_write_taken ? 32'd9 : RESET_PLANES, 32'hFFFF_FFFF, 1'b0,
                  "PLANES after core reset and the first write");
      read_expect(ADDR_TILES, RESET_TILES, 32'hFFFF_FFFF, 1'b0, "TILES after core reset");
      read_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, 1'b0, "CTRL after core reset");
      read_expect(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, 1'b0, "STATUS after core reset");
      expect_out_wait(1'b0, "OUT_WAIT after core reset");
      table_read_expect(1'b0, 0, "coefficient after core reset");
      table_read_expect(1'b0, 3, "coefficient after core reset");
      table_read_expect(1'b1, 17, "channel after core reset");
      table_read_expect(1'b1, 95, "channel after core reset");
      if (output_beats == 0 || expected_queue.size() != 0) begin
        fail("core reset check lost its bearings");
      end

      // Core reset clears a staged low word
      write_expect(COEF_BASE + 16'd8 * 16'd1, 32'h0123_4567, 1'b0, "low word staged before core reset");
      pulse_core_reset(12);
      write_expect(COEF_BASE + 16'd8 * 16'd1 + 16'd4, 32'h89AB_CDEF, 1'b1, "high word after core reset");
      table_read_expect(1'b0, 1, "coefficient after core reset cleared the staging");

      // Stream restarts on the next fm_tuser
      configure(4, 3);
      write_expect(ADDR_CTRL, 32'h1, 1'b0, "RUN set after core reset");
      wait_drained("stream after core reset", 40000);
      if (tiles_taken < tiles_before_reset + 3) begin
        fail($sformatf("%0d tiles taken after core reset, expected a whole view", tiles_taken - tiles_before_reset));
      end
      write_expect(ADDR_CTRL, 32'h0, 1'b0, "RUN clear");
      wait_idle("stream after core reset");

      // Reset after the last beat of a tile has left
      pulse_core_reset(12);

      // Reset that withdraws the first beat of a view
      configure(4, 3);
      write_expect(ADDR_CTRL, 32'h1, 1'b0, "RUN set before the withdrawn beat");
      sink_mode = 2;
      queue_random_view(3);
      polls = 0;
      while (bp_tvalid !== 1'b1 && polls < 4000) begin
        core_cycles(1);
        polls++;
      end
      if (bp_tuser !== 1'b1) begin
        fail("first beat after RUN set offered without bp_tuser");
      end
      core_cycles(4);
      expect_out_wait(1'b1, "beat held before core reset");

      // STATUS read in the first hclk cycle after release
      core_reset_level = 1'b0;
      core_cycles(12);
      ahb_transfer(1'b0, ADDR_STATUS, 32'h0, 3'd2, rdata, error, 1'b0, 0.0, 1'b0, 1'b1);
      $display("first STATUS read after core reset %s", error ? "refused" : "performed");
      if (!error && rdata !== 32'h1) begin
        fail($sformatf("first STATUS read after core reset gave %08h, expected 00000001", rdata));
      end
      polls = 0;
      error = 1'b1;
      while (error && polls < 20) begin
        ahb_transfer(1'b0, ADDR_STATUS, 32'h0, 3'd2, rdata, error);
        polls++;
      end
      expect_out_wait(1'b0, "OUT_WAIT after a core reset that withdrew a held beat");
      source_queue.delete();
      source_pending = 1'b0;
      sink_mode = 0;
      wait_idle("reset_core end");
    endtask

    task automatic pulse_core_reset(input int cycles);
      core_reset_level = 1'b0;
      core_cycles(cycles);
      core_reset_level = 1'b1;
      wait_core_access();
    endtask

    // Waits for the end of a pulse that falls after the count of falls
    // given, then for accesses to be served again
    task automatic wait_reset_pulse(input int falls);
      int waited;

      waited = 0;
      while ((core_reset_falls == falls || core_rst_n !== 1'b1) && waited < 400) begin
        core_cycles(1);
        waited++;
      end
      if (waited >= 400) begin
        fail("no timed core reset pulse within 400 core cycles");
      end
      wait_core_access();
    endtask

    // The fabric side sees the release a few cycles later
    task automatic wait_core_access();
      logic [31:0] rdata;
      bit error;
      int polls;

      polls = 0;
      error = 1'b1;
      while (error && polls < 20) begin
        ahb_transfer(1'b0, ADDR_CTRL, 32'h0, 3'd2, rdata, error);
        polls++;
      end
      if (error) begin
        fail("accesses still refused long after core reset");
      end
    endtask

    // FABRIC RESET ALONE
    task automatic run_reset_fabric();
      logic [31:0] rdata;
      bit error;
      real functional_period_ns;

      setup_random(4, 3);
      queue_random_view(3);
      queue_random_view(3);
      queue_random_view(3);
      while (output_beats < 100) begin
        core_cycles(1);
      end

      // A read cut by the reset, then a read of another register in the first cycle
      ahb_transfer(1'b0, ADDR_PLANES, 32'h0, 3'd2, rdata, error, 1'b0, HCLK_PERIOD_NS + 4.0 * core_period_ns);
      ahb_transfer(1'b0, ADDR_TILES, 32'h0, 3'd2, rdata, error, 1'b1);
      if (error || rdata[5:0] !== 6'd3) begin
        fail($sformatf("first access after fabric reset: %s, TILES %0d",
                       error ? "ERROR" : "OKAY", rdata[5:0]));
      end
      read_expect(ADDR_PLANES, 32'd4, 32'hFFFF_FFFF, 1'b0, "PLANES kept over fabric reset");
      read_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, 1'b0, "RUN kept over fabric reset");
      wait_drained("stream over fabric reset", 40000);
      write_expect(ADDR_CTRL, 32'h0, 1'b0, "RUN clear");
      wait_idle("before the cut write");

      // A write cut by the reset still completes in the core
      ahb_transfer(1'b1, ADDR_PLANES, 32'd7, 3'd2, rdata, error, 1'b0, HCLK_PERIOD_NS + 6.0 * core_period_ns);
      ahb_transfer(1'b0, ADDR_PLANES, 32'h0, 3'd2, rdata, error, 1'b1);
      if (error || rdata[6:0] !== 7'd7) begin
        fail($sformatf("PLANES after a write cut by fabric reset: %s, %0d",
                       error ? "ERROR" : "OKAY", rdata[6:0]));
      end
      planes_setting = 7;
      read_expect(ADDR_TILES, 32'd3, 32'hFFFF_FFFF, 1'b0, "TILES kept over fabric reset");
      table_read_expect(1'b0, 2, "coefficient after fabric reset");

      // Table reads cut at a range of points in the core's access; the access
      // in the first cycle after each release must return its own data
      for (int k = 0; k < 8; k++) begin
        ahb_transfer(1'b0, COEF_BASE + 16'(8 * k), 32'h0, 3'd2, rdata, error, 1'b0,
                     HCLK_PERIOD_NS + 4.0 + real'(k) * core_period_ns / 2.0);
        ahb_transfer(1'b0, CHAN_BASE + 16'(8 * k + 4), 32'h0, 3'd2, rdata, error, 1'b1);
        if (error || rdata !== chan_table[k][63:32]) begin
          fail($sformatf("read after a cut table read: %s, %08h, expected %08h",
                         error ? "ERROR" : "OKAY", rdata, chan_table[k][63:32]));
        end
      end

      // SLOW CORE CLOCK
      // With the core clock slower than the fabric's, a fabric reset and the
      // next request both fall inside one core access
      functional_period_ns = core_period_ns;
      core_period_ns = SLOW_CORE_PERIOD_NS;
      core_cycles(2);
      for (int k = 0; k < 12; k++) begin
        ahb_transfer(1'b0, COEF_BASE + 16'(8 * k), 32'h0, 3'd2, rdata, error, 1'b0,
                     HCLK_PERIOD_NS + 4.0 + real'(k) * SLOW_CORE_PERIOD_NS / 2.0);
        ahb_transfer(1'b0, CHAN_BASE + 16'(8 * k + 4), 32'h0, 3'd2, rdata, error, 1'b1);
        if (error || rdata !== chan_table[k][63:32]) begin
          fail($sformatf("read after a table read cut on the slow core clock: %s, %08h, expected %08h",
                         error ? "ERROR" : "OKAY", rdata, chan_table[k][63:32]));
        end
      end

      // RUN cleared while the lanes still fetch their sets
      write_expect(ADDR_CTRL, 32'h1, 1'b0, "RUN set on the slow core clock");
      write_expect(ADDR_CTRL, 32'h0, 1'b0, "RUN clear on the slow core clock");
      wait_idle("RUN set and cleared on the slow core clock");
      for (int i = 0; i < 4; i++) begin
        read_expect(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, 1'b0, "STATUS after RUN set and cleared");
      end
      table_read_expect(1'b0, 1, "coefficient after RUN set and cleared");
      core_period_ns = functional_period_ns;
      core_cycles(2);

      // Traffic with the new configuration
      load_tables(7, 3);
      write_expect(ADDR_CTRL, 32'h1, 1'b0, "RUN set after fabric reset");
      queue_random_view(3);
      wait_drained("stream after fabric reset", 40000);
      write_expect(ADDR_CTRL, 32'h0, 1'b0, "RUN clear");
      wait_idle("reset_fabric end");
    endtask

    // TEST RESET ALONE
    task automatic wait_bist_active(input bit active, input string label);
      logic [31:0] status;
      int polls;

      polls = 0;
      status = '0;
      while (polls < 200) begin
        read_register(ADDR_STATUS, status);
        if (status[2] === active) begin
          break;
        end
        polls++;
      end
      if (polls >= 200) begin
        fail($sformatf("%s: STATUS.BIST_ACTIVE never became %0d", label, active));
      end
    endtask

    task automatic run_reset_test();
    logic [STATUS_BITS-1:0] status;
    logic [63:0] captured;

      tap_reset();
      tap_check_idcode("before BIST");
      tap_start(1'b1);
      wait_bist_active(1'b1, "BIST start");
      tap_status(status);
      if (status[2] !== 1'b1 || status[0] !== 1'b0) begin
        fail($sformatf("MBIST_STATUS %b while running", status));
      end
      read_expect(CHAN_BASE, 32'h0, 32'h0, 1'b1, "table read during BIST");

      // Test reset alone in mid-run
      test_reset_level = 1'b0;
      #(4 * TCK_PERIOD_NS);
      test_reset_level = 1'b1;
      wait_bist_active(1'b0, "BIST stop on test reset");

      // The test reset selects IDCODE again, with no instruction loaded
      tap_data(32, 64'h0, captured);
      if (captured[31:0] !== IDCODE_VALUE) begin
        fail($sformatf("IDCODE %08h after test reset", captured[31:0]));
      end
      tap_status(status);
      if (status !== '0) begin
        fail($sformatf("MBIST_STATUS %b after test reset", status));
      end

      // Functional use with reloaded tables
      setup_random(6, 2);
      queue_random_view(2);
      queue_random_view(2);
      wait_drained("stream after test reset", 40000);
      write_expect(ADDR_CTRL, 32'h0, 1'b0, "RUN clear");
      wait_idle("after test reset");

      // TEST MODE
      // Every reset comes straight from its pin, so with the reset pins high
      // the core and the TAP work as in functional operation
      test_mode_level = 1'b1;
      core_cycles(4);
      read_expect(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, 1'b0, "STATUS in test mode");
      write_expect(ADDR_PLANES, 32'd5, 1'b0, "PLANES write in test mode");
      read_expect(ADDR_PLANES, 32'd5, 32'hFFFF_FFFF, 1'b0, "PLANES in test mode");
      tap_check_idcode("test mode");

      // A core reset pulse in test mode
      pulse_core_reset(8);
      read_expect(ADDR_PLANES, RESET_PLANES, 32'hFFFF_FFFF, 1'b0, "PLANES after core reset in test mode");
      table_read_expect(1'b0, 1, "coefficient after core reset in test mode");
      test_mode_level = 1'b0;
      core_cycles(4);
      read_expect(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, 1'b0, "STATUS after test mode");
      wait_idle("reset_test end");
    endtask

    // TAP PAUSE STATES
    // A scan that rests in Pause-IR or Pause-DR resumes with the next bit of
    // its own register. A data scan of ones comes before each instruction
    // scan, and the instruction register holds 0001 before each data scan, so
    // a bit taken from the other register shows.
    function automatic string bits_text(input logic [63:0] bits, input int length);
      string text;

      text = "";
      for (int i = 0; i < length; i++) begin
        text = {text, $sformatf("%b", bits[i])};
      end
      return text;
    endfunction

    task automatic run_tap_pause();
      logic [63:0] captured;
      int errors_before;

      errors_before = error_count;
      tap_reset();
      for (int pause = 1; pause <= 3; pause++) begin
        tap_instruction(IR_IDCODE);
        tap_data(32, '1, captured);
        tap_shift(1'b1, 12, 64'h0, captured, pause);
        if (captured[11:0] !== 12'h001) begin
          fail($sformatf("instruction scan resumed after %0d bits in Pause-IR: tdo %s, expected %s", pause,
                         bits_text(captured, 12), bits_text(64'h001, 12)));
        end
      end
      for (int pause = 1; pause <= 3; pause++) begin
        tap_instruction(IR_IDCODE);
        tap_shift(1'b0, 12, 64'h0, captured, pause);
        if (captured[11:0] !== IDCODE_VALUE[11:0]) begin
          fail($sformatf("IDCODE scan resumed after %0d bits in Pause-DR: tdo %s, expected %s", pause,
                         bits_text(captured, 12), bits_text(64'(IDCODE_VALUE), 12)));
        end
      end
      if (error_count == errors_before) begin
        $display("TAP scans resumed from Pause-IR and Pause-DR after 1 to 3 bits");
      end
    endtask

    // TABLE WRITE AGAINST CORE RESET
    // The phase of a rising hclk edge is the time to the next rising core
    // edge. It is measured at one edge, and the edge k hclk periods on has
    // that phase less 20k ns, modulo the core period.
    task automatic measure_hclk_phase(output real edge_ns, output real phase_ns);
      @(posedge hclk);
      edge_ns = $realtime;
      @(posedge core_clk);
      phase_ns = $realtime - edge_ns;
    endtask

    function automatic real phase_after(input real phase_ns, input int periods);
      real phase;

      phase = phase_ns - HCLK_PERIOD_NS * real'(periods);
      return phase - core_period_ns * $floor(phase / core_period_ns);
    endfunction

    // Up to count phases spread over a core period, each the nearest one
    // that an hclk edge takes
    task automatic address_phases(input int count, output real phases [$]);
      real edge_ns;
      real measured_ns;
      real best;
      real distance;
      real target;
      bit repeated;

      measure_hclk_phase(edge_ns, measured_ns);
      phases.delete();
      for (int i = 0; i < count; i++) begin
        target = core_period_ns * real'(i) / real'(count);
        best = measured_ns;
        for (int k = 0; k < 500; k++) begin
          distance = phase_after(measured_ns, k) - target;
          if (distance * distance < (best - target) * (best - target)) begin
            best = phase_after(measured_ns, k);
          end
        end
        repeated = 1'b0;
        foreach (phases[j]) begin
          repeated |= (best - phases[j] < 0.002 && phases[j] - best < 0.002);
        end
        if (!repeated) begin
          phases.push_back(best);
        end
      end
    endtask

    // Waits so that the next transfer takes its address phase at an hclk edge
    // of the phase. The transfer starts at the next rising hclk edge and
    // takes its address phase at the edge after that.
    task automatic align_address_phase(input real phase_ns);
      real edge_ns;
      real measured_ns;
      real phase;

      measure_hclk_phase(edge_ns, measured_ns);
      for (int k = 2; k < 2 + 500; k++) begin
        phase = phase_after(measured_ns, k);
        if (phase - phase_ns < 0.002 && phase_ns - phase < 0.002) begin
          repeat (k - 2) @(posedge hclk);
          return;
        end
      end
      fail($sformatf("no address phase at a core phase of %0.3f ns", phase_ns));
    endtask

    // One trial: the old entry and the new low word are written, then the
    // high word at the phase, with core_rst_n falling reset_ns after its
    // address phase. The entry is read back once accesses are served again.
    // An OKAY write must have been performed, and one that ends in ERROR
    // leaves the old or the new entry whole.
    task automatic commit_trial(input real phase_ns, input real reset_ns, output bit error);
      logic [15:0] address;
      logic [31:0] rdata;
      logic [31:0] low;
      logic [31:0] high;
      logic [63:0] word;
      int falls;

      address = COEF_BASE + 16'(8 * COMMIT_ENTRY);
      table_write(1'b0, COMMIT_ENTRY, COMMIT_OLD_WORD, 1'b0, "entry before a trial");
      write_expect(address, COMMIT_NEW_WORD[31:0], 1'b0, "low word of a trial");
      align_address_phase(phase_ns);
      falls = core_reset_falls;
      ahb_transfer(1'b1, address + 16'd4, COMMIT_NEW_WORD[63:32], 3'd2, rdata, error, 1'b0, 0.0, 1'b0, 1'b0,
                   2'b10, reset_ns);
      wait_reset_pulse(falls);
      read_register(address, low);
      read_register(address + 16'd4, high);
      word = {high, low};
      coef_table[COMMIT_ENTRY] = word;

      commit_trials++;
      if (word !== COMMIT_NEW_WORD && word !== COMMIT_OLD_WORD) begin
        fail($sformatf("table write %s at core phase %0.2f ns, core reset %0.2f ns after its address phase: entry %016h",
                       error ? "ERROR" : "OKAY", phase_ns, reset_ns, word));
      end else if (!error && word !== COMMIT_NEW_WORD) begin
        commit_lost++;
        $display("[%0t] table write OKAY at core phase %0.2f ns, core reset %0.2f ns after its address phase: old entry",
                 $realtime, phase_ns, reset_ns);
      end
      if (error) begin
        commit_errors++;
        commit_performed += int'(word === COMMIT_NEW_WORD);
      end else begin
        commit_okay += int'(core_reset_fall_ns < ahb_result_end_ns);
      end
    endtask

    // The fabric side takes the acknowledge at a rising hclk edge, and the
    // write ends OKAY when the reset falls after that edge. For each core
    // phase at the address phase a coarse pass finds that edge, and the fine
    // pass sweeps the reset over the core period after it, where a write that
    // ends OKAY was acknowledged most recently.
    task automatic run_commit_sweep();
      bit error;
      real phases [$];
      real span_ns;
      real edge_ns;

      address_phases(8, phases);
      table_write(1'b0, COMMIT_ENTRY, COMMIT_OLD_WORD, 1'b0, "entry before the reference write");
      table_write(1'b0, COMMIT_ENTRY, COMMIT_NEW_WORD, 1'b0, "reference write");
      span_ns = ahb_result_end_ns - ahb_result_address_ns;
      table_read_expect(1'b0, COMMIT_ENTRY, "reference write");
      $display("table write without a reset: data phase of %0.1f ns, %0d phases of core_clk", span_ns,
               phases.size());

      foreach (phases[p]) begin
        // Coarse pass
        edge_ns = -1.0;
        for (real start_ns = HCLK_PERIOD_NS; start_ns < span_ns && edge_ns < 0.0; start_ns += HCLK_PERIOD_NS) begin
          commit_trial(phases[p], start_ns + 2.0, error);
          if (!error) begin
            edge_ns = start_ns;
          end
        end
        if (edge_ns < 0.0) begin
          fail($sformatf("table write at core phase %0.2f ns: every reset in the data phase gave ERROR", phases[p]));
          continue;
        end

        // Fine pass
        for (real reset_ns = edge_ns + COMMIT_STEP_NS; reset_ns <= edge_ns + core_period_ns;
             reset_ns += COMMIT_STEP_NS) begin
          pulse_low_ns = 60.0 + 12.0 * real'(commit_trials % 4);
          commit_trial(phases[p], reset_ns, error);
        end
        pulse_low_ns = 80.0;
      end

      $display("table write against core reset: %0d trials, %0d OKAY with the reset in the data phase, %0d ERROR",
               commit_trials, commit_okay, commit_errors);
      $display("%0d of the writes that ended ERROR were performed", commit_performed);
      if (commit_lost > 0) begin
        fail($sformatf("%0d of %0d table writes ended OKAY and lost their entry to a core reset", commit_lost,
                       commit_trials));
      end
      if (commit_okay == 0) begin
        fail("no table write ended OKAY with the core reset inside its data phase");
      end
    endtask

    // TEST MODE WITHOUT SHIFT
    // With test_mode at 1 and scan_en at 0 the block works as in functional
    // operation, with every reset straight from its pin
    task automatic run_test_mode_views();
      int tiles_before;
      longint beats_before;

      test_mode_level = 1'b1;
      core_cycles(4);
      core_reset_level = 1'b0;
      fabric_reset_level = 1'b0;
      test_reset_level = 1'b0;
      #(4 * TCK_PERIOD_NS);
      test_reset_level = 1'b1;
      fabric_reset_level = 1'b1;
      core_reset_level = 1'b1;
      wait (trst_n && hresetn && core_rst_n);
      wait_core_access();
      tap_check_idcode("test mode");

      // Every table entry, then two views of 4 and 2 tiles
      random_tables();
      configure(2, 4);
      load_tables(64, 32);
      table_read_back("test mode");
      expect_from_model = 1'b1;
      sink_mode = 0;
      write_expect(ADDR_CTRL, 32'h1, 1'b0, "RUN set in test mode");
      tiles_before = tiles_taken;
      beats_before = output_beats;
      queue_random_view(4);
      queue_random_view(2);
      wait_drained("two views in test mode", 20000);
      if (tiles_taken - tiles_before != 6 || output_beats - beats_before != 6 * 16 * 2) begin
        fail($sformatf("two views in test mode: %0d tiles taken and %0d beats out, expected 6 and 192",
                       tiles_taken - tiles_before, output_beats - beats_before));
      end
      check_frame_error(1'b0, "FRAME_ERR after two views in test mode");
      write_expect(ADDR_CTRL, 32'h0, 1'b0, "RUN clear in test mode");
      wait_idle("views in test mode");
    endtask

    // Every entry of both tables against the bench's copy, as one check. The
    // copy then takes what was read, so that the streams that follow are
    // judged apart from the table writes.
    task automatic table_read_back(input string label);
      logic [31:0] low;
      logic [31:0] high;
      logic [63:0] word;
      logic [15:0] address;
      int wrong;

      wrong = 0;
      for (int i = 0; i < 64 + 1024; i++) begin
        address = (i < 64) ? COEF_BASE + 16'(8 * i) : CHAN_BASE + 16'(8 * (i - 64));
        word = (i < 64) ? coef_table[i] : chan_table[i - 64];
        read_register(address, low);
        read_register(address + 16'd4, high);
        if ({high, low} !== word) begin
          wrong++;
          if (wrong <= 4) begin
            $display("%s: %s[%0d] reads low %08h high %08h, written low %08h high %08h", label,
                     (i < 64) ? "COEF" : "CHAN", (i < 64) ? i : i - 64, low, high, word[31:0], word[63:32]);
          end
        end
        if (i < 64) begin
          coef_table[i] = {high, low};
        end else begin
          chan_table[i - 64] = {high, low};
        end
      end
      if (wrong > 0) begin
        fail($sformatf("%s: %0d of %0d table entries read back other than written", label, wrong, 64 + 1024));
      end
    endtask

    // MBIST_STATUS AGAINST A CORE RESET
    // Each trial completes a run with the planted fault, selects MBIST_STATUS
    // and lets core_rst_n fall a lead before the rising tck edge in
    // Capture-DR. The capture must give the run's status or the cleared one,
    // never done with other fail bits.
    task automatic bist_failing_run(input logic [STATUS_BITS-1:0] done_status, input string label);
      logic [STATUS_BITS-1:0] status;
      int polls;

      tap_start(1'b1);
      wait_bist_active(1'b1, label);
      core_cycles(BIST_RUN_CYCLES - 4 * BIST_POLL_CYCLES);
      wait_bist_active(1'b0, label);
      tap_start(1'b0);
      polls = 0;
      tap_status(status);
      while (status[0] !== 1'b1 && polls < 40) begin
        tap_status(status);
        polls++;
      end
      if (status !== done_status) begin
        fail($sformatf("%s: MBIST_STATUS %b, expected %b", label, status, done_status));
      end
    endtask

    task automatic status_reset_sweep(input logic [STATUS_BITS-1:0] done_status);
      logic [63:0] captured;
      logic [STATUS_BITS-1:0] status;
      real lead_ns;
      int falls;
      int kept;
      int cleared;
      string text;

      kept = 0;
      cleared = 0;
      text = "";
      for (int step = 1; step <= BIST_SWEEP_STEPS; step++) begin
        lead_ns = real'(step) * BIST_SWEEP_STEP_NS;
        bist_failing_run(done_status, $sformatf("failing run before a reset %0.1f ns ahead of capture", lead_ns));
        tap_instruction(IR_MBIST_STATUS);
        falls = core_reset_falls;
        tap_reset_lead_ns = lead_ns;
        tap_data(STATUS_BITS, 64'h0, captured);
        status = captured[STATUS_BITS-1:0];
        wait_reset_pulse(falls);
        if (status === done_status) begin
          kept++;
          text = {text, "r"};
        end else if (status === '0) begin
          cleared++;
          text = {text, "0"};
        end else begin
          text = {text, "x"};
          fail($sformatf("MBIST_STATUS %b with core_rst_n falling %0.1f ns before its capture edge, expected %b or 0",
                         status, lead_ns, done_status));
        end
      end
      $display("MBIST_STATUS with core_rst_n falling %0.1f to %0.1f ns before capture: %s (r the run's status, 0 cleared)",
               BIST_SWEEP_STEP_NS, BIST_SWEEP_STEPS * BIST_SWEEP_STEP_NS, text);
      if (kept == 0 || cleared == 0) begin
        fail($sformatf("the reset sweep of MBIST_STATUS gave %0d captures of the run's status and %0d cleared", kept,
                       cleared));
      end
    endtask

    // MEMORY BIST
    task automatic run_mbist();
      logic [63:0] captured;
      logic [STATUS_BITS-1:0] status;
      int polls;
      longint accepted_before;
      longint active_from;
      longint active_cycles;
      logic [MACROS-1:0] fail_expected;
      logic [STATUS_BITS-1:0] done_status;
      int fault;

      // A fault planted in one macro from outside the bench (tb/bist_fault.sv)
      // must set that macro's fail bit alone
      fail_expected = '0;
      if ($value$plusargs("bist_fault=%d", fault)) begin
        if (fault < 0 || fault >= MACROS) begin
          fail($sformatf("+bist_fault=%0d names no macro", fault));
        end else begin
          fail_expected[fault] = 1'b1;
          $display("BIST expects a fail of macro %0d alone", fault);
        end
      end
      done_status = {fail_expected, 3'b001};

      // Identification and bypass
      tap_reset();
      tap_data(32, 64'h0, captured);
      if (captured[31:0] !== IDCODE_VALUE) begin
        fail($sformatf("IDCODE after Test-Logic-Reset %08h", captured[31:0]));
      end
      tap_check_idcode("IDCODE instruction");

      // Shifts that rest in Pause-IR and Pause-DR
      tap_shift(1'b1, 4, {60'h0, IR_IDCODE}, captured, 2);
      if (captured[3:0] !== 4'b0001) begin
        fail($sformatf("TAP instruction capture %04b with a pause", captured[3:0]));
      end
      tap_shift(1'b0, 32, 64'h0, captured, 13);
      if (captured[31:0] !== IDCODE_VALUE) begin
        fail($sformatf("IDCODE %08h with a pause", captured[31:0]));
      end
      tap_instruction(IR_BYPASS);
      tap_data(16, 64'hA5C3, captured);
      if (captured[15:0] !== 16'h4B86) begin
        fail($sformatf("BYPASS gave %04h for A5C3", captured[15:0]));
      end

      // A start while running is refused and disturbs nothing
      setup_random(4, 2);
      queue_random_view(2);
      queue_random_view(2);
      while (output_beats < 50) begin
        core_cycles(1);
      end
      tap_start(1'b1);
      tap_status(status);
      if (status !== STATUS_BITS'(3'b010)) begin
        fail($sformatf("MBIST_STATUS %b after a start while running", status));
      end
      tap_start(1'b0);
      wait_drained("stream during the refused start", 40000);
      write_expect(ADDR_CTRL, 32'h0, 1'b0, "RUN clear");
      wait_idle("before BIST");

      // Accepted start
      tap_start(1'b1);
      wait_bist_active(1'b1, "BIST start");
      active_from = core_cycle;
      tap_status(status);
      if (status[1] !== 1'b0) begin
        fail($sformatf("MBIST_STATUS %b: refused not cleared by an accepted start", status));
      end
      read_expect(COEF_BASE, 32'h0, 32'h0, 1'b1, "table read during BIST");
      write_expect(CHAN_BASE, 32'h0, 1'b1, "table write during BIST");

      // No run and no intake while BIST runs
      write_expect(ADDR_CTRL, 32'h1, 1'b1, "RUN set during BIST");
      read_expect(ADDR_PLANES, 32'd4, 32'hFFFF_FFFF, 1'b0, "register read during BIST");
      accepted_before = source_accepted;
      queue_random_beats(8, 0, -1);
      core_cycles(200);
      if (source_accepted != accepted_before) begin
        fail("beats taken while BIST runs");
      end
      source_queue.delete();

      // Run length, each end seen by a STATUS poll
      while (core_cycle < active_from + BIST_RUN_CYCLES - 4 * BIST_POLL_CYCLES) begin
        core_cycles(1);
      end
      wait_bist_active(1'b0, "BIST done");
      active_cycles = core_cycle - active_from;
      $display("BIST_ACTIVE for %0d core cycles", active_cycles);
      if (active_cycles < BIST_RUN_CYCLES - BIST_POLL_CYCLES
          || active_cycles > BIST_RUN_CYCLES + BIST_POLL_CYCLES) begin
        fail($sformatf("BIST_ACTIVE for %0d core cycles, expected %0d", active_cycles, BIST_RUN_CYCLES));
      end

      polls = 0;
      status = '0;
      while (status[0] !== 1'b1 && polls < 400) begin
        #(2000);
        tap_status(status);
        polls++;
      end
      if (status[0] !== 1'b1) begin
        fail($sformatf("BIST not done, MBIST_STATUS %b", status));
      end else if (status !== done_status) begin
        fail($sformatf("BIST done with MBIST_STATUS %b, fail bits %b, expected %b", status,
                       status[STATUS_BITS-1:3], done_status[STATUS_BITS-1:3]));
      end
      for (int m = 0; m < MACROS; m++) begin
        $display("BIST %s: %s", (m < BANKS) ? $sformatf("bank %0d", m) : (m == BANKS) ? "even channel table"
                 : (m == BANKS + 1) ? "odd channel table" : "coefficient table", status[3 + m] ? "fail" : "pass");
      end
      tap_start(1'b0);
      wait_bist_active(1'b0, "BIST end");
      tap_status(status);
      if (status !== done_status) begin
        fail($sformatf("MBIST_STATUS %b after the start bit fell", status));
      end

      // With a planted fault, core resets just before the status capture
      if ($test$plusargs("bist_reset_sweep")) begin
        if (fail_expected == '0) begin
          fail("+bist_reset_sweep needs a planted fault named by +bist_fault");
        end else begin
          status_reset_sweep(done_status);
        end
      end

      // Core reset stops a run and clears the status
      tap_start(1'b1);
      wait_bist_active(1'b1, "second BIST start");
      core_reset_level = 1'b0;
      core_cycles(20);
      tap_status(status);
      if (status !== '0) begin
        fail($sformatf("MBIST_STATUS %b during core reset", status));
      end

      // A start bit held high through the reset starts no new run
      core_reset_level = 1'b1;
      for (int i = 0; i < 4; i++) begin
        tap_status(status);
        if (status !== '0) begin
          fail($sformatf("MBIST_STATUS %b after core reset with the start bit high", status));
        end
      end
      read_expect(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF, 1'b0, "STATUS after core reset with the start bit high");

      // A new start counts once the bit has been seen at 0, and clearing the
      // bit stops that run with done at 0
      tap_start(1'b0);
      tap_start(1'b1);
      wait_bist_active(1'b1, "BIST start after core reset");
      tap_status(status);
      if (status !== STATUS_BITS'(3'b100)) begin
        fail($sformatf("MBIST_STATUS %b while running after core reset", status));
      end
      tap_start(1'b0);
      wait_bist_active(1'b0, "BIST stopped by the start bit");
      tap_status(status);
      if (status !== '0) begin
        fail($sformatf("MBIST_STATUS %b after a stopped run", status));
      end

      // Functional use with reloaded tables
      source_pending = 1'b0;
      setup_random(4, 2);
      queue_random_view(2);
      wait_drained("stream after BIST", 40000);
      write_expect(ADDR_CTRL, 32'h0, 1'b0, "RUN clear");
      wait_idle("mbist end");

      // MBIST_STATUS length, after the stopped run: ones shifted in come out
      // right behind its zeros
      tap_instruction(IR_MBIST_STATUS);
      tap_data(STATUS_BITS + 4, '1, captured);
      if (captured[STATUS_BITS-1:0] !== '0 || captured[STATUS_BITS +: 4] !== 4'hF) begin
        fail($sformatf("MBIST_STATUS shifted %b, expected %0d zeros before the ones", captured[STATUS_BITS+3:0],
                       STATUS_BITS));
      end
    endtask

  endclass

  bench_steps steps = new;

  // PIN DRIVERS
  // Every pin is driven from a module process, never from a class method:
  // the simulator did not evaluate the design's input logic again after a
  // class method wrote a pin.

  task automatic ahb_drive();
    int waited;
    bit error_pending;
    real cut_time;
    real address_ns;

    // Another slave's transfer, whose wait states hold the address phase
    if (ahb_request_shared && $urandom_range(3) == 0) begin
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b10;
      ahb_haddr = 16'($urandom);
      ahb_hwrite = 1'($urandom_range(1));
      @(negedge hclk);
      other_data_phase = 1'b1;
      other_ready = 1'b0;
      ahb_hwdata = $urandom;
      ahb_hsel = 1'b1;
      ahb_htrans = ahb_request_trans;
      ahb_haddr = ahb_request_address;
      ahb_hwrite = ahb_request_write;
      ahb_hsize = ahb_request_size;
      repeat ($urandom_range(3, 1)) @(negedge hclk);
      other_ready = 1'b1;
    end

    // Address phase
    if (ahb_request_release) begin
      hresetn = 1'b1;
      fabric_reset_level = 1'b1;
    end
    ahb_hsel = 1'b1;
    ahb_htrans = ahb_request_trans;
    ahb_haddr = ahb_request_address;
    ahb_hwrite = ahb_request_write;
    ahb_hsize = ahb_request_size;
    if (ahb_request_core_reset) begin
      @(posedge hclk);
      #2;
      core_reset_level = 1'b0;
      core_rst_n = 1'b0;
    end
    if (ahb_request_reset_ns > 0.0) begin
      pulse_delay_ns = HCLK_PERIOD_NS / 2.0 + ahb_request_reset_ns;
      -> pulse_request;
    end

    // Data phase
    @(negedge hclk);
    address_ns = $realtime - HCLK_PERIOD_NS / 2.0;
    other_data_phase = 1'b0;
    ahb_data_phase = 1'b1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = 16'($urandom);
    ahb_hsize = 3'd2;
    ahb_hwdata = ahb_request_write ? ahb_request_wdata : $urandom;

    // Fabric reset late enough for the core to have taken the request and
    // before its acknowledge can return
    if (ahb_request_cut_ns > 0.0) begin
      cut_time = $realtime - HCLK_PERIOD_NS / 2.0 + ahb_request_cut_ns;
      forever begin
        if ($realtime + HCLK_PERIOD_NS / 2.0 >= cut_time) begin
          break;
        end
        if (ahb_hreadyout === 1'b1) begin
          steps.fail($sformatf("access to %04h completed before the fabric reset could cut it",
                               ahb_request_address));
        end
        if ($realtime + HCLK_PERIOD_NS >= cut_time) begin
          break;
        end
        @(negedge hclk);
      end
      #(cut_time - $realtime);
      hresetn = 1'b0;
      fabric_reset_level = 1'b0;
      #1;
      ahb_data_phase = 1'b0;
      repeat (6) begin
        @(negedge hclk);
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
          steps.fail("AHB outputs not OKAY during fabric reset");
        end
      end
      ahb_result_error = 1'b1;
      return;
    end

    // An ERROR response takes two cycles, the first with hreadyout low
    waited = 0;
    error_pending = 1'b0;
    forever begin
      if (error_pending) begin
        if (ahb_hresp !== 1'b1 || ahb_hreadyout !== 1'b1) begin
          steps.fail($sformatf("AHB %04h: ERROR response not completed in its second cycle",
                               ahb_request_address));
        end
        break;
      end
      if (ahb_hreadyout === 1'b1) begin
        if (ahb_hresp !== 1'b0) begin
          steps.fail($sformatf("AHB %04h: ERROR response without its first cycle", ahb_request_address));
        end
        break;
      end
      if (ahb_hresp === 1'b1) begin
        error_pending = 1'b1;
      end
      waited++;
      if (waited >= ahb_wait_limit) begin
        steps.fail($sformatf("AHB %04h: no response after %0d cycles", ahb_request_address, waited));
        break;
      end
      @(negedge hclk);
    end
    ahb_result_error = (ahb_hresp === 1'b1);
    ahb_result_rdata = ahb_hrdata;
    ahb_result_waits = waited;
    ahb_result_address_ns = address_ns;
    ahb_result_end_ns = $realtime + HCLK_PERIOD_NS / 2.0;
    if (!ahb_result_error && ahb_request_trans[1]) begin
      steps.wait_access(ahb_request_write, ahb_request_address, ahb_request_wdata, ahb_hrdata, address_ns,
                        $realtime);
    end
    @(posedge hclk);
    #1;
    ahb_data_phase = 1'b0;
  endtask

  initial begin
    forever begin
      @(negedge hclk);
      if (ahb_request) begin
        ahb_drive();
        ahb_request = 1'b0;
      end else begin
        hresetn = fabric_reset_level;

        // Zero-wait transfers to other slaves
        ahb_hsel = 1'b0;
        ahb_htrans = ($urandom_range(3) == 0) ? 2'b10 : 2'b00;
        ahb_haddr = 16'($urandom);
        ahb_hwrite = 1'($urandom_range(1));
        ahb_hwdata = $urandom;
      end
    end
  end

  initial begin
    forever begin
      @(negedge tck);
      trst_n = test_reset_level;
      if (tap_tms_queue.size() > 0) begin
        if (tap_reset_lead_ns > 0.0) begin
          pulse_delay_ns = 2.5 * TCK_PERIOD_NS - tap_reset_lead_ns;
          tap_reset_lead_ns = 0.0;
          -> pulse_request;
        end
        tms = tap_tms_queue.pop_front();
        tdi = tap_tdi_queue.pop_front();
        tap_tdo_queue.push_back(tdo);
      end
    end
  end

  // CORE CYCLE
  // Inputs change and outputs are sampled on the falling edge, half a period
  // away from the edge that registers them.
  always @(negedge core_clk) begin
    bit ready;

    core_cycle++;
    core_rst_n = core_reset_level;
    test_mode = test_mode_level;

    // Core reset clears the configuration, the stream state and what was in flight
    if (!core_rst_n && core_reset_cycles == 0) begin
      planes_setting = RESET_PLANES;
      tiles_setting = RESET_TILES;
      run_setting = 1'b0;
      frame_synced = 1'b0;
      frame_beat = 0;
      expected_queue.delete();
    end

    // Output side
    ready = steps.sink_ready();
    bp_tready = ready;
    if (!core_rst_n) begin
      core_reset_cycles++;
      bp_since_reset = 1'b1;
      if (checks_armed && core_reset_cycles > 1) begin
        if (bp_tvalid !== 1'b0) begin
          steps.fail("bp_tvalid is not low during core reset");
        end
        if (bp_tlast !== 1'b0 || bp_tuser !== 1'b0) begin
          steps.fail($sformatf("bp_tlast %b bp_tuser %b during core reset", bp_tlast, bp_tuser));
        end
        if (fm_tready !== 1'b0) begin
          steps.fail("fm_tready is not low during core reset");
        end
      end
      previous_bp_valid = 1'b0;
    end else begin
      core_reset_cycles = 0;

      // Framing flags stay 0 from the reset to the first beat
      if (bp_tvalid === 1'b1) begin
        bp_since_reset = 1'b0;
      end else if (checks_armed && bp_since_reset && (bp_tlast !== 1'b0 || bp_tuser !== 1'b0)) begin
        steps.fail($sformatf("bp_tlast %b bp_tuser %b after core reset before the first beat",
                             bp_tlast, bp_tuser));
      end

      if (checks_armed) begin
        steps.wait_cycle(ready);
        if (previous_bp_valid && !previous_bp_ready) begin
          if (bp_tvalid !== 1'b1 || {bp_tuser, bp_tlast, bp_tdata} !== previous_bp_beat) begin
            steps.fail("bp_tvalid withdrawn or beat changed while stalled");
          end
        end
        if (bp_tvalid === 1'b1 && ready) begin
          steps.check_output_beat();
        end
        previous_bp_valid = (bp_tvalid === 1'b1);
        previous_bp_ready = ready;
        previous_bp_beat = {bp_tuser, bp_tlast, bp_tdata};
      end
    end

    // Input side
    if (!source_pending && source_queue.size() > 0) begin
      if (source_gap_left > 0) begin
        source_gap_left--;
      end else if (source_gap_percent > 0 && $urandom_range(99) < source_gap_percent) begin
        source_gap_left = ($urandom_range(7) == 0) ? $urandom_range(60, 10) : $urandom_range(2);
      end else begin
        source_beat = source_queue.pop_front();
        source_pending = 1'b1;
      end
    end
    if (source_pending) begin
      fm_tvalid = 1'b1;
      fm_tdata = source_beat.data;
      fm_tlast = source_beat.last;
      fm_tuser = source_beat.user;
    end else begin
      // Noise on the idle bus must be ignored
      fm_tvalid = 1'b0;
      fm_tdata = {$urandom, $urandom};
      fm_tlast = 1'($urandom_range(1));
      fm_tuser = 1'($urandom_range(1));
    end
    if (checks_armed && core_rst_n && source_pending && fm_tready === 1'b1) begin
      source_pending = 1'b0;
      source_accepted++;
      if (first_accept_cycle < 0) begin
        first_accept_cycle = core_cycle;
        end
        last_accept_cycle = core_cycle;
      steps.frame_accept(source_beat);
    end
    if (window_armed) begin
      window_accept.push_back(checks_armed && core_rst_n && fm_tvalid === 1'b1 && fm_tready === 1'b1);
      window_output.push_back(checks_armed && core_rst_n && bp_tvalid === 1'b1 && ready);
      window_edge_ns.push_back($realtime + core_period_ns / 2.0);
    end
  end

  always @(posedge hclk) begin
    hclk_edges++;
  end

  // The pulse ends at the falling core edge after pulse_low_ns
  initial begin
    forever begin
      @(pulse_request);
      #(pulse_delay_ns);
      core_reset_level = 1'b0;
      core_rst_n = 1'b0;
      #(pulse_low_ns);
      core_reset_level = 1'b1;
    end
  end

  // A core reset clears OUT_WAIT and the wait register behind it
  always @(negedge core_rst_n) begin
    core_reset_falls++;
    core_reset_fall_ns = $realtime;
    held_previous = 1'b0;
    hold_run_from_ns = -1.0;
    steps.wait_floor(0, $realtime);
  end

  // AHB bus checks outside transfers
  always @(negedge hclk) begin
    if (checks_armed && !ahb_data_phase) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        steps.fail($sformatf("AHB not OKAY with no transfer pending (hreadyout %b hresp %b, hresetn %b)",
                       ahb_hreadyout, ahb_hresp, hresetn));
      end
    end
  end

  // MAIN
  initial begin
    real watchdog_ns;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "helical";
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 8.68;
    end

    fork
      forever #(core_period_ns / 2.0) core_clk = ~core_clk;
      forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
      forever #(TCK_PERIOD_NS / 2.0) tck = ~tck;
    join_none

    // Watchdog
    watchdog_ns = (test_name == "helical" || test_name == "corner_cases") ? 3.0e6
                : (test_name == "mbist" || test_name == "reset_test") ? 2.0e6 : 1.5e6;
    if (test_name == "mbist" && $test$plusargs("bist_reset_sweep")) begin
      watchdog_ns += BIST_SWEEP_STEPS * 0.2e6;
    end
    fork
      begin
        #(watchdog_ns);
        $display("[%0t] ERROR watchdog expired", $realtime);
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none

    // The design file's identification must name one revision
    if (IDCODE_VALUE[31:28] != 4'(REVISION) || CONFIG_VALUE[11:8] != CONFIG_REVISION) begin
      steps.fail($sformatf("bench defines: IDCODE %08h and CONFIG %08h do not both give revision %0d",
                           IDCODE_VALUE, CONFIG_VALUE, REVISION));
    end

    steps.reset_all();
    begin
      logic [31:0] config_word;
      steps.read_register(ADDR_CONFIG, config_word);
      if (config_word !== CONFIG_VALUE) begin
        steps.fail($sformatf("CONFIG %08h, expected %08h", config_word, CONFIG_VALUE));
      end
    end

    if (test_name == "helical") begin
      steps.run_case("helical", 1'b0, 1'b1, 1'b0);
    end else if (test_name == "peak") begin
      steps.run_case((lanes == 1) ? "peak_1l" : "peak", 1'b0, 1'b0, 1'b1);
    end else if (test_name == "rows") begin
      sink_mode = 3;
      steps.run_case("rows", 1'b0, 1'b0, 1'b0);
    end else if (test_name == "backpressure") begin
      steps.run_case("small", 1'b1, 1'b0, 1'b0);
      steps.run_out_wait();
    end else if (test_name == "framing") begin
      steps.run_framing();
    end else if (test_name == "tlast") begin
      steps.run_tlast();
    end else if (test_name == "ahb") begin
      steps.run_ahb();
    end else if (test_name == "reset_core") begin
      steps.run_reset_core();
    end else if (test_name == "reset_fabric") begin
      steps.run_reset_fabric();
    end else if (test_name == "reset_test") begin
      steps.run_reset_test();
    end else if (test_name == "mbist") begin
      steps.run_mbist();
    end else if (test_name == "corner_cases") begin
      steps.run_tap_pause();
      steps.run_commit_sweep();
      steps.run_test_mode_views();
    end else begin
      steps.fail({"unknown test ", test_name});
    end

    if (expected_queue.size() != 0) begin
      steps.fail($sformatf("%0d expected beats never left", expected_queue.size()));
    end
    $display("%0d output beats checked, %0d input beats taken, %0d cycles", output_beats,
             source_accepted, core_cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", error_count);
    end
    $finish;
  end

endmodule
