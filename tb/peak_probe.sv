// Peak-window probe, bound into the top for the peak run only (not part of the
// sign-off bench, which sees the ports alone). It finds from the design's own
// signals the longest run of core cycles in which both lanes are granted and
// the tile writer takes a beat, and prints its first and last cycle as times
// of the rising edge, in the form the bench prints its window.
module tpr_peak_probe #(
  parameter int LANES = 2
) (
  input logic             clk,
  input logic             rst_n,
  input logic [LANES-1:0] grant,
  input logic             beat_pop
);

  longint cycle = 0;
  longint run_first = -1;
  real    run_first_ns = 0.0;
  longint best_first = -1;
  longint best_last = -1;
  real    best_first_ns = 0.0;
  real    best_last_ns = 0.0;
  real    last_ns = 0.0;

  always @(posedge clk) begin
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
  end

  final begin
    $display("PROBE peak_start_ns %0.3f", best_first_ns);
    $display("PROBE peak_end_ns %0.3f", best_last_ns);
    $display("PROBE peak_cycles %0d", best_last - best_first + 1);
  end

endmodule

bind batken_tpr tpr_peak_probe #(.LANES(LANES)) u_peak_probe (
  .clk      (core_clk),
  .rst_n    (core_rst_sync_n),
  .grant    (grant),
  .beat_pop (beat_pop)
);
