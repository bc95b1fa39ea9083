// Timing of three interface bounds, bound into the top for the bounds runs.
module tpr_bounds_probe (
  input logic        core_clk,
  input logic        core_rst_n,        // after the core's reset synchronizer
  input logic        hclk,
  input logic        hresetn,
  input logic        tck,
  input logic        trst_n,
  input logic        test_rst_n,        // after the TAP's reset synchronizer
  input logic        ahb_hsel,
  input logic        ahb_hready,
  input logic [1:0]  ahb_htrans,
  input logic        ahb_hwrite,
  input logic [15:0] ahb_haddr,
  input logic        ahb_hreadyout,
  input logic        ahb_hresp,
  input logic        core_in_reset,     // the fabric side's view of the core reset
  input logic        bp_tvalid,
  input logic        bp_tready,
  input logic        bp_tlast,
  input logic [3:0]  slot_full,
  input logic        writer_busy,
  input logic        idle,
  input logic        start_update,      // Update-DR with MBIST_CTRL selected
  input logic        start_shifted,     // the start bit that Update-DR loads
  input logic        bist_start,
  input logic        bist_active
);

  timeunit 1ns;
  timeprecision 1ps;

  // BOUNDS
  // The stated bounds, in cycles. A bad case tightens one by its plusarg.
  int ahb_limit = 12;
  int ahb_reset_limit = 14;
  int idle_limit = 1;
  int bist_limit = 9;

  // A transfer is timed only at the rated clocks: hclk at 50 MHz and the core
  // clock at the period of the run or faster. The bench also slows the core
  // clock to 100 ns, where the AHB bound does not apply.
  localparam real HCLK_RATED_NS = 20.0;
  localparam real CLOCK_TOLERANCE = 1.01;
  real core_rated_ns = 8.68;

  initial begin
    void'($value$plusargs("bound_ahb=%d", ahb_limit));
    void'($value$plusargs("bound_ahb_reset=%d", ahb_reset_limit));
    void'($value$plusargs("bound_idle=%d", idle_limit));
    void'($value$plusargs("bound_bist=%d", bist_limit));
    void'($value$plusargs("period_ns=%f", core_rated_ns));
  end

  // CLOCK PERIODS
  real core_last_ns = -1.0;
  real core_period_ns = 0.0;
  real hclk_last_ns = -1.0;
  real hclk_period_ns = 0.0;

  // WORST CASES
  // The first event of each largest value, with the phase of the edge or
  // reset that started it after the last core_clk edge, and the phases of
  // every event of that value in picoseconds
  typedef struct {
    int    value;
    int    count;
    real   at_ns;
    real   phase_ns;
    string detail;
  } worst_t;

  worst_t ahb_worst = '{0, 0, 0.0, 0.0, ""};
  worst_t back_to_back_worst = '{0, 0, 0.0, 0.0, ""};
  worst_t reset_worst = '{0, 0, 0.0, 0.0, ""};
  worst_t bist_clear_worst = '{0, 0, 0.0, 0.0, ""};
  worst_t bist_reset_worst = '{0, 0, 0.0, 0.0, ""};
  bit     ahb_phases [int];
  bit     back_to_back_phases [int];
  bit     reset_phases [int];
  bit     bist_clear_phases [int];
  bit     bist_reset_phases [int];

  function automatic void note_worst(inout worst_t worst, ref bit phases [int], input int value,
                                     input real at_ns, input real phase_ns, input string detail);
    if (value > worst.value) begin
      worst = '{value, 1, at_ns, phase_ns, detail};
      phases.delete();
    end else if (value == worst.value) begin
      worst.count++;
    end
    if (value == worst.value) begin
      phases[int'(phase_ns * 1000.0)] = 1'b1;
    end
  endfunction

  // Phases 20 ps or less apart are joined into one range
  function automatic string phase_ranges(ref bit phases [int]);
    string text;
    int first;
    int last;
    bit open;
    text = "";
    open = 1'b0;
    foreach (phases[ps]) begin
      if (open && ps - last > 20) begin
        text = {text, (first == last) ? $sformatf(" %0.3f", first / 1000.0)
                                      : $sformatf(" %0.3f-%0.3f", first / 1000.0, last / 1000.0)};
        open = 1'b0;
      end
      if (!open) begin
        first = ps;
        open = 1'b1;
      end
      last = ps;
    end
    if (open) begin
      text = {text, (first == last) ? $sformatf(" %0.3f", first / 1000.0)
                                    : $sformatf(" %0.3f-%0.3f", first / 1000.0, last / 1000.0)};
    end
    return text;
  endfunction

  // An edge at the same time as a core_clk edge may be seen before or after
  // the core_clk block has run, so a phase of a whole period is taken as 0.
  function automatic real core_phase(input real at_ns);
    real phase;
    phase = at_ns - core_last_ns;
    if (core_period_ns > 0.0 && phase > core_period_ns - 0.0005) begin
      phase -= core_period_ns;
    end
    return phase;
  endfunction

  function automatic void print_worst(input string kind, input worst_t worst, ref bit phases [int]);
    $display("PROBE worst %s %0d count %0d at %0.3f ns phase %0.3f ns %s", kind, worst.value,
             worst.count, worst.at_ns, worst.phase_ns, worst.detail);
    $display("PROBE phases %s %0d:%s", kind, worst.value, phase_ranges(phases));
  endfunction

  // AHB TRANSFERS
  bit          transfer_open = 1'b0;
  int          transfer_cycles = 0;
  bit          transfer_back_to_back = 1'b0;
  bit          transfer_reset_seen = 1'b0;
  bit          transfer_rated = 1'b1;
  real         transfer_start_ns = 0.0;
  real         transfer_phase_ns = 0.0;
  bit          transfer_write = 1'b0;
  logic [15:0] transfer_address = '0;
  real         reset_fall_ns = 0.0;
  longint      hclk_edge = 0;
  longint      last_end_edge = -1;

  int ahb_events = 0;
  int ahb_largest = 0;
  int back_to_back_events = 0;
  int back_to_back_largest = 0;
  int reset_events = 0;
  int reset_largest = 0;
  int unrated = 0;
  int abandoned = 0;

  // IDLE AFTER THE LAST BEAT
  // Tiles are counted as the writer fills their slots and as their last beat
  // leaves. A last beat that leaves with every filled tile sent, and with no
  // tile begun in the next cycle, is the last beat of the last tile begun.
  longint     core_edge = 0;
  int         tiles_filled = 0;
  int         tiles_sent = 0;
  logic [3:0] slot_full_q = '0;
  bit         last_beat_seen = 1'b0;
  bit         idle_pending = 1'b0;
  longint     last_beat_edge = 0;
  real        last_beat_ns = 0.0;

  int idle_events = 0;
  int idle_largest = 0;

  // BIST STOP
  bit    bist_pending = 1'b0;
  real   bist_event_ns = 0.0;
  bit    bist_by_reset = 1'b0;
  real   bist_event_phase_ns = 0.0;
  int    bist_edges = 0;

  int bist_clear_events = 0;
  int bist_clear_largest = 0;
  int bist_reset_events = 0;
  int bist_reset_largest = 0;

  function automatic string bist_cause(input bit by_reset);
    return by_reset ? "trst_n falling" : "the Update-DR edge that cleared the start bit";
  endfunction

  // CORE CLOCK
  always @(posedge core_clk) begin
    longint elapsed;

    if (core_last_ns >= 0.0) begin
      core_period_ns = $realtime - core_last_ns;
    end
    core_last_ns = $realtime;
    if (transfer_open && core_period_ns > core_rated_ns * CLOCK_TOLERANCE) begin
      transfer_rated = 1'b0;
    end
    core_edge++;

    // Idle after the last beat. Values are sampled before the edge, so IDLE
    // seen here was loaded at the edge before.
    if (core_rst_n !== 1'b1) begin
      tiles_filled = 0;
      tiles_sent = 0;
      slot_full_q = '0;
      last_beat_seen = 1'b0;
      idle_pending = 1'b0;
    end else begin
      if (last_beat_seen) begin
        last_beat_seen = 1'b0;
        idle_pending = (writer_busy === 1'b0);
      end
      if (idle_pending) begin
        elapsed = core_edge - 1 - last_beat_edge;
        if (idle === 1'b1) begin
          idle_pending = 1'b0;
          idle_events++;
          idle_largest = (int'(elapsed) > idle_largest) ? int'(elapsed) : idle_largest;
        end else if (elapsed >= idle_limit) begin
          $fatal(1, "bound exceeded: IDLE did not rise within %0d core cycles of the last beat of the last tile begun, which left at %0.3f ns",
                 idle_limit, last_beat_ns);
        end
      end
      tiles_filled += $countones(slot_full & ~slot_full_q);
      slot_full_q = slot_full;
      if (bp_tvalid === 1'b1 && bp_tready === 1'b1 && bp_tlast === 1'b1) begin
        tiles_sent++;
        if (tiles_sent >= tiles_filled) begin
          last_beat_seen = 1'b1;
          last_beat_edge = core_edge;
          last_beat_ns = $realtime;
        end
      end
    end

    // BIST stop, in core edges after the event
    if (bist_pending && $realtime > bist_event_ns) begin
      if (core_rst_n !== 1'b1) begin
        bist_pending = 1'b0;
      end else if (bist_active === 1'b0) begin
        bist_pending = 1'b0;
        if (bist_by_reset) begin
          bist_reset_events++;
          bist_reset_largest = (bist_edges > bist_reset_largest) ? bist_edges : bist_reset_largest;
          note_worst(bist_reset_worst, bist_reset_phases, bist_edges, bist_event_ns, bist_event_phase_ns,
                     "trst_n fell");
        end else begin
          bist_clear_events++;
          bist_clear_largest = (bist_edges > bist_clear_largest) ? bist_edges : bist_clear_largest;
          note_worst(bist_clear_worst, bist_clear_phases, bist_edges, bist_event_ns, bist_event_phase_ns,
                     "tck edge leaving Update-DR");
        end
      end else if (bist_edges >= bist_limit) begin
        $fatal(1, "bound exceeded: STATUS.BIST_ACTIVE did not fall within %0d core cycles of %s at %0.3f ns",
               bist_limit, bist_cause(bist_by_reset), bist_event_ns);
      end
      bist_edges++;
    end
  end

  // BIST STOP EVENTS
  // The start bit falls at the rising tck edge that leaves Update-DR. A second
  // event while one is timed is left out, since the first has the earlier
  // deadline.
  always @(posedge tck) begin
    if (!bist_pending && test_rst_n === 1'b1 && start_update === 1'b1 && start_shifted === 1'b0
        && bist_start === 1'b1 && bist_active === 1'b1) begin
      bist_pending = 1'b1;
      bist_by_reset = 1'b0;
      bist_event_ns = $realtime;
      bist_event_phase_ns = core_phase($realtime);
      bist_edges = 0;
    end
  end

  always @(negedge trst_n) begin
    if (!bist_pending && bist_active === 1'b1) begin
      bist_pending = 1'b1;
      bist_by_reset = 1'b1;
      bist_event_ns = $realtime;
      bist_event_phase_ns = core_phase($realtime);
      bist_edges = 0;
    end
  end

  // CORE RESET
  always @(negedge core_rst_n) begin
    reset_fall_ns = $realtime;
  end

  // FABRIC CLOCK
  // A transfer begins at the edge of its address phase and ends at the first
  // later edge with ahb_hreadyout at 1, in its ERROR response the second
  // cycle. Its value is the count of hclk cycles between the two edges.
  always @(posedge hclk) begin
    bit    error;
    bit    reset_error;
    int    limit;
    string outcome;
    string detail;

    if (hclk_last_ns >= 0.0) begin
      hclk_period_ns = $realtime - hclk_last_ns;
    end
    hclk_last_ns = $realtime;
    hclk_edge++;

    if (hresetn !== 1'b1) begin
      if (transfer_open) begin
        abandoned++;
      end
      transfer_open = 1'b0;
    end else begin
      if (transfer_open) begin
        transfer_cycles++;
        transfer_reset_seen |= (core_in_reset === 1'b1) || (core_rst_n !== 1'b1);
        if (hclk_period_ns > HCLK_RATED_NS * CLOCK_TOLERANCE) begin
          transfer_rated = 1'b0;
        end

        // Ended. A transfer that a core reset cut may have been answered
        // before the reset, and then has the bound of any other.
        if (ahb_hreadyout === 1'b1) begin
          transfer_open = 1'b0;
          last_end_edge = hclk_edge;
          error = (ahb_hresp === 1'b1);
          reset_error = error && transfer_reset_seen;
          limit = reset_error ? ahb_reset_limit : ahb_limit;
          outcome = reset_error ? "in ERROR by a core reset" : error ? "in ERROR" : "OKAY";
          detail = $sformatf("%s 0x%04h%s ended %s", transfer_write ? "write" : "read", transfer_address,
                             transfer_back_to_back ? " back to back" : "", outcome);
          if (!transfer_rated) begin
            unrated++;
          end else begin
            if (reset_error) begin
              reset_events++;
              reset_largest = (transfer_cycles > reset_largest) ? transfer_cycles : reset_largest;
              note_worst(reset_worst, reset_phases, transfer_cycles, transfer_start_ns, transfer_phase_ns,
                         $sformatf("%s, core reset %0.3f ns after the address phase", detail,
                                   reset_fall_ns - transfer_start_ns));
            end else begin
              ahb_events++;
              ahb_largest = (transfer_cycles > ahb_largest) ? transfer_cycles : ahb_largest;
              note_worst(ahb_worst, ahb_phases, transfer_cycles, transfer_start_ns, transfer_phase_ns,
                         detail);
              if (transfer_back_to_back) begin
                back_to_back_events++;
                back_to_back_largest = (transfer_cycles > back_to_back_largest) ? transfer_cycles
                                                                               : back_to_back_largest;
                note_worst(back_to_back_worst, back_to_back_phases, transfer_cycles, transfer_start_ns,
                           transfer_phase_ns, detail);
              end
            end
            if (transfer_cycles > limit) begin
              $fatal(1, "bound exceeded: AHB transfer from %0.3f ns%s ended %s after %0d hclk cycles, more than %0d",
                     transfer_start_ns, transfer_back_to_back ? ", back to back," : "", outcome,
                     transfer_cycles, limit);
            end
          end

        // Still waiting at its bound
        end else if (transfer_rated) begin
          limit = transfer_reset_seen ? ahb_reset_limit : ahb_limit;
          if (transfer_cycles >= limit) begin
            $fatal(1, "bound exceeded: AHB transfer from %0.3f ns%s%s did not end within %0d hclk cycles",
                   transfer_start_ns, transfer_back_to_back ? ", back to back," : "",
                   transfer_reset_seen ? " with a core reset" : "", limit);
          end
        end
      end

      // Address phase, possibly at the edge that ended the last transfer
      if (ahb_hsel === 1'b1 && ahb_hready === 1'b1 && ahb_htrans[1] === 1'b1) begin
        transfer_open = 1'b1;
        transfer_cycles = 0;
        transfer_back_to_back = (last_end_edge == hclk_edge);
        transfer_reset_seen = (core_in_reset === 1'b1) || (core_rst_n !== 1'b1);
        transfer_rated = (core_period_ns <= core_rated_ns * CLOCK_TOLERANCE)
                         && (hclk_period_ns <= HCLK_RATED_NS * CLOCK_TOLERANCE);
        transfer_start_ns = $realtime;
        transfer_phase_ns = core_phase($realtime);
        transfer_write = ahb_hwrite;
        transfer_address = ahb_haddr;
      end
    end
  end

  // SUMMARY
  final begin
    $display("PROBE bound ahb_transfer limit %0d events %0d largest %0d back_to_back %0d largest %0d unrated %0d abandoned %0d",
             ahb_limit, ahb_events, ahb_largest, back_to_back_events, back_to_back_largest, unrated, abandoned);
    $display("PROBE bound ahb_reset_error limit %0d events %0d largest %0d",
             ahb_reset_limit, reset_events, reset_largest);
    $display("PROBE bound idle_after_last_beat limit %0d events %0d largest %0d",
             idle_limit, idle_events, idle_largest);
    $display("PROBE bound bist_stop limit %0d events %0d largest %0d start_cleared %0d largest %0d trst_n %0d largest %0d",
             bist_limit, bist_clear_events + bist_reset_events,
             (bist_clear_largest > bist_reset_largest) ? bist_clear_largest : bist_reset_largest,
             bist_clear_events, bist_clear_largest, bist_reset_events, bist_reset_largest);
    print_worst("ahb_transfer", ahb_worst, ahb_phases);
    print_worst("back_to_back", back_to_back_worst, back_to_back_phases);
    print_worst("ahb_reset_error", reset_worst, reset_phases);
    print_worst("start_cleared", bist_clear_worst, bist_clear_phases);
    print_worst("trst_n", bist_reset_worst, bist_reset_phases);
  end

endmodule

// BINDINGS
// One for each level. The simulator warns about the one whose top is absent.
bind batken_tpr tpr_bounds_probe u_bounds_probe (
  .core_clk      (core_clk),
  .core_rst_n    (core_rst_sync_n),
  .hclk          (hclk),
  .hresetn       (hresetn),
  .tck           (tck),
  .trst_n        (trst_n),
  .test_rst_n    (test_rst_sync_n),
  .ahb_hsel      (ahb_hsel),
  .ahb_hready    (ahb_hready),
  .ahb_htrans    (ahb_htrans),
  .ahb_hwrite    (ahb_hwrite),
  .ahb_haddr     (ahb_haddr),
  .ahb_hreadyout (ahb_hreadyout),
  .ahb_hresp     (ahb_hresp),
  .core_in_reset (u_ahb_slave.core_in_reset),
  .bp_tvalid     (bp_tvalid),
  .bp_tready     (bp_tready),
  .bp_tlast      (bp_tlast),
  .slot_full     (slot_full),
  .writer_busy   (writer_busy),
  .idle          (idle),
  .start_update  ((u_tap.state == u_tap.UPDATE_DR) && (u_tap.ir == tpr_pkg::IR_MBIST_CTRL)),
  .start_shifted (u_tap.dr_shift[0]),
  .bist_start    (u_tap.mbist_start),
  .bist_active   (bist_active)
);

bind batken_tpr_1l tpr_bounds_probe u_bounds_probe (
  .core_clk      (core_clk),
  .core_rst_n    (core_rst_sync_n),
  .hclk          (hclk),
  .hresetn       (hresetn),
  .tck           (tck),
  .trst_n        (trst_n),
  .test_rst_n    (test_rst_sync_n),
  .ahb_hsel      (ahb_hsel),
  .ahb_hready    (ahb_hready),
  .ahb_htrans    (ahb_htrans),
  .ahb_hwrite    (ahb_hwrite),
  .ahb_haddr     (ahb_haddr),
  .ahb_hreadyout (ahb_hreadyout),
  .ahb_hresp     (ahb_hresp),
  .core_in_reset (u_ahb_slave.core_in_reset),
  .bp_tvalid     (bp_tvalid),
  .bp_tready     (bp_tready),
  .bp_tlast      (bp_tlast),
  .slot_full     (slot_full),
  .writer_busy   (writer_busy),
  .idle          (idle),
  .start_update  ((u_tap.state == u_tap.UPDATE_DR) && (u_tap.ir == tpr_pkg::IR_MBIST_CTRL)),
  .start_shifted (u_tap.dr_shift[0]),
  .bist_start    (u_tap.mbist_start),
  .bist_active   (bist_active)
);
