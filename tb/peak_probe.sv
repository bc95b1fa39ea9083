// Peak-window probe, bound into the top for the peak run only (not part of the
// sign-off bench, which sees the ports alone). It finds from the design's own
// signals the longest run of core cycles in which every lane is granted and
// the tile writer takes a beat, and prints its first and last cycle as times
// of the rising edge, in the form the bench prints its window. It also
// measures the lag from a grant to the output beat that carries the ray, for
// the beats whose later ray was granted inside the window.
module tpr_peak_probe #(
  parameter int LANES = 2
) (
  input logic             clk,
  input logic             rst_n,
  input logic [LANES-1:0] grant,
  input logic             beat_pop,
  input logic             bp_valid,
  input logic             bp_ready
);

  longint cycle = 0;
  longint run_first = -1;
  real    run_first_ns = 0.0;
  longint best_first = -1;
  longint best_last = -1;
  real    best_first_ns = 0.0;
  real    best_last_ns = 0.0;

  // GRANT TO BEAT
  // Rays leave in grant order, one from each lane in a beat of two lanes and
  // two consecutive rays in a beat of one lane
  longint granted [LANES][$];
  longint beat_grant [$];
  longint beat_lag [$];

  always @(posedge clk) begin
    longint latest;
    longint ray_grant;

    cycle <= cycle + 1;
    if (rst_n && &grant && beat_pop) begin
      if (run_first < 0) begin
        run_first = cycle;
        run_first_ns = $realtime;
      end
      if (cycle - run_first > best_last - best_first) begin
        best_first = run_first;
        best_last = cycle;
        best_first_ns = run_first_ns;
        best_last_ns = $realtime;
      end
    end else begin
      run_first = -1;
    end

    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        granted[lane].delete();
      end
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (grant[lane]) begin
          granted[lane].push_back(cycle);
        end
      end
      if (bp_valid && bp_ready) begin
        latest = -1;
        for (int ray = 0; ray < 2; ray++) begin
          if (granted[ray % LANES].size() == 0) begin
            $error("%m: output beat at %0.3f ns with no granted ray left", $realtime);
          end else begin
            ray_grant = granted[ray % LANES].pop_front();
            latest = (ray_grant > latest) ? ray_grant : latest;
          end
        end
        beat_grant.push_back(latest);
        beat_lag.push_back(cycle - latest);
      end
    end
  end

  final begin
    longint lag_min;
    longint lag_max;
    int beats;

    lag_min = -1;
    lag_max = -1;
    beats = 0;
    foreach (beat_grant[i]) begin
      if (beat_grant[i] >= best_first && beat_grant[i] <= best_last) begin
        beats++;
        lag_min = (lag_min < 0 || beat_lag[i] < lag_min) ? beat_lag[i] : lag_min;
        lag_max = (beat_lag[i] > lag_max) ? beat_lag[i] : lag_max;
      end
    end
    $display("PROBE peak_start_ns %0.3f", best_first_ns);
    $display("PROBE peak_end_ns %0.3f", best_last_ns);
    $display("PROBE peak_cycles %0d", best_last - best_first + 1);
    $display("PROBE peak_lag_cycles %0d %0d over %0d beats", lag_min, lag_max, beats);
  end

endmodule

// BINDINGS
// One for each level. The simulator warns about the one whose top is absent.
bind batken_tpr tpr_peak_probe #(.LANES(LANES)) u_peak_probe (
  .clk      (core_clk),
  .rst_n    (core_rst_sync_n),
  .grant    (grant),
  .beat_pop (beat_pop),
  .bp_valid (bp_tvalid),
  .bp_ready (bp_tready)
);

bind batken_tpr_1l tpr_peak_probe #(.LANES(1)) u_peak_probe (
  .clk      (core_clk),
  .rst_n    (core_rst_sync_n),
  .grant    (u_bank_reader.grant),
  .beat_pop (beat_pop),
  .bp_valid (bp_tvalid),
  .bp_ready (bp_tready)
);
