// Lane: sequencer, geometry, ray queue, interpolation and result FIFO of one lane.
module tpr_lane #(
  parameter int LANE = 0,
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  input  logic             run,
  input  logic             run_start,
  input  logic [6:0]       planes,

  input  logic [3:0]       slot_full,
  input  logic [3:0][4:0]  slot_tile,
  input  logic [3:0]       slot_first,
  output logic             done_valid,
  output logic [1:0]       done_slot,

  output logic             even_men,
  output logic             odd_men,
  output logic [8:0]       table_addr,
  input  logic [63:0]      even_dout_q,
  input  logic [63:0]      odd_dout_q,

  output logic             coef_req,
  output logic [5:0]       coef_plane,
  input  logic             coef_valid,
  input  logic [63:0]      coef_data,

  output logic             head_valid,
  output logic [3:0]       head_row,
  output logic [4:0]       head_channel,
  output logic [1:0]       head_slot,
  output logic             result_credit,
  input  logic             grant,
  input  logic             sample_valid,
  input  logic [3:0][15:0] samples,        // {s11, s10, s01, s00}

  output logic             result_valid,
  output logic [31:0]      result_word,
  output logic             result_first,
  output logic             result_last,
  input  logic             result_pop,

  output logic             busy
);

  // Each limit covers the rays in flight over the round trip from credit to release,
  // which is what one ray per cycle needs.
  localparam int RAY_QUEUE_DEPTH = 9;
  localparam int RESULT_DEPTH = 11;

  // CLOCK GATE
  // The gate stays open during reset, so that a two-state simulation, which sees no falling
  // reset edge at time zero, still resets the lane on a clock edge.
  logic gclk;
  logic wake;
  logic sequencer_busy;

  tpr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (wake || busy || !rst_n),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // SEQUENCER
  logic        ray_credit_q;
  logic        issue;
  logic        ray_valid;
  logic [63:0] ray_coefficients;
  logic [63:0] ray_terms;
  logic [5:0]  ray_plane;
  logic [4:0]  ray_channel;
  logic [1:0]  ray_slot;
  logic [3:0]  ray_tile;
  logic        ray_first;
  logic        ray_last;
  logic        head_last;

  tpr_lane_sequencer #(
    .LANE  (LANE),
    .LANES (LANES)
  ) u_sequencer (
    .clk              (gclk),
    .rst_n            (rst_n),
    .run              (run),
    .run_start        (run_start),
    .planes           (planes),
    .slot_full        (slot_full),
    .slot_tile        (slot_tile),
    .slot_first       (slot_first),
    .credit           (ray_credit_q),
    .issue            (issue),
    .even_men         (even_men),
    .odd_men          (odd_men),
    .table_addr       (table_addr),
    .even_dout_q      (even_dout_q),
    .odd_dout_q       (odd_dout_q),
    .coef_req         (coef_req),
    .coef_plane       (coef_plane),
    .coef_valid       (coef_valid),
    .coef_data        (coef_data),
    .ray_valid        (ray_valid),
    .ray_coefficients (ray_coefficients),
    .ray_terms        (ray_terms),
    .ray_plane        (ray_plane),
    .ray_channel      (ray_channel),
    .ray_slot         (ray_slot),
    .ray_tile         (ray_tile),
    .ray_first        (ray_first),
    .ray_last         (ray_last),
    .grant            (grant),
    .grant_slot       (head_slot),
    .grant_last       (head_last),
    .done_valid       (done_valid),
    .done_slot        (done_slot),
    .busy             (sequencer_busy),
    .wake             (wake)
  );

  // RAY CREDIT
  localparam int RAY_COUNT_WIDTH = $clog2(RAY_QUEUE_DEPTH + 1);

  logic [RAY_COUNT_WIDTH-1:0] ray_count_q;
  logic [RAY_COUNT_WIDTH-1:0] ray_count_next;

  assign ray_count_next = ray_count_q + RAY_COUNT_WIDTH'(issue) - RAY_COUNT_WIDTH'(grant);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ray_count_q <= '0;
      ray_credit_q <= 1'b0;
    end else begin
      ray_count_q <= ray_count_next;
      ray_credit_q <= ray_count_next < RAY_COUNT_WIDTH'(RAY_QUEUE_DEPTH);
    end
  end

  // GEOMETRY
  localparam int GEOMETRY_TAG_WIDTH = 35;   // {weight, plane, channel, slot, tile, first, last}

  logic                          row_valid;
  logic [3:0]                    row;
  logic [9:0]                    fraction;
  logic                          clip;
  logic [GEOMETRY_TAG_WIDTH-1:0] row_tag;

  tpr_geometry #(
    .TAG_WIDTH (GEOMETRY_TAG_WIDTH)
  ) u_geometry (
    .clk           (gclk),
    .rst_n         (rst_n),
    .in_valid      (ray_valid),
    .coefficients  (ray_coefficients),
    .channel_terms (ray_terms[47:0]),
    .in_tag        ({ray_terms[63:48], ray_plane, ray_channel, ray_slot, ray_tile, ray_first, ray_last}),
    .out_valid     (row_valid),
    .out_row       (row),
    .out_fraction  (fraction),
    .out_clip      (clip),
    .out_tag       (row_tag)
  );

  // RAY QUEUE
  // Entry: {row, fraction, clip, weight, plane, channel, slot, tile, first, last}
  localparam int RAY_WIDTH = 50;

  logic [RAY_WIDTH-1:0] head;
  logic [9:0]           head_fraction;
  logic                 head_clip;
  logic [15:0]          head_weight;
  logic [5:0]           head_plane;
  logic [3:0]           head_tile;
  logic                 head_first;

  tpr_fifo #(
    .WIDTH (RAY_WIDTH),
    .DEPTH (RAY_QUEUE_DEPTH)
  ) u_ray_queue (
    .clk        (gclk),
    .rst_n      (rst_n),
    .push       (row_valid),
    .push_data  ({row, fraction, clip, row_tag}),
    .pop        (grant),
    .head_valid (head_valid),
    .head_data  (head)
  );

  assign {head_row, head_fraction, head_clip, head_weight, head_plane, head_channel, head_slot, head_tile,
          head_first, head_last} = head;

  // SAMPLE ALIGNMENT
  // The ray fields wait for the samples that arrive a fixed number of cycles after the grant.
  localparam int SAMPLE_TAG_WIDTH = 44;   // {fraction, clip, weight, plane, channel, tile, first, last}

  logic [tpr_pkg::SAMPLE_LATENCY-1:0][SAMPLE_TAG_WIDTH-1:0] sample_tag_q;
  logic [9:0]  sample_fraction;
  logic        sample_clip;
  logic [15:0] sample_weight;
  logic [5:0]  sample_plane;
  logic [4:0]  sample_channel;
  logic [3:0]  sample_tile;
  logic        sample_first;
  logic        sample_last;

  always_ff @(posedge gclk) begin
    sample_tag_q <= {sample_tag_q[tpr_pkg::SAMPLE_LATENCY-2:0],
                     head_fraction, head_clip, head_weight, head_plane, head_channel, head_tile, head_first, head_last};
  end

  assign {sample_fraction, sample_clip, sample_weight, sample_plane, sample_channel, sample_tile, sample_first,
          sample_last} = sample_tag_q[tpr_pkg::SAMPLE_LATENCY-1];

  // INTERPOLATION
  logic        blend_valid;
  logic [31:0] blend_word;
  logic        blend_first;
  logic        blend_last;

  tpr_interp_lane u_interp (
    .clk       (gclk),
    .rst_n     (rst_n),
    .in_valid  (sample_valid),
    .samples   (samples),
    .fraction  (sample_fraction),
    .weight    (sample_weight),
    .plane     (sample_plane),
    .clip      (sample_clip),
    .channel   (sample_channel),
    .tile      (sample_tile),
    .first     (sample_first),
    .last      (sample_last),
    .out_valid (blend_valid),
    .out_word  (blend_word),
    .out_first (blend_first),
    .out_last  (blend_last)
  );

  // RESULT FIFO
  tpr_fifo #(
    .WIDTH (34),
    .DEPTH (RESULT_DEPTH)
  ) u_result_fifo (
    .clk        (gclk),
    .rst_n      (rst_n),
    .push       (blend_valid),
    .push_data  ({blend_first, blend_last, blend_word}),
    .pop        (result_pop),
    .head_valid (result_valid),
    .head_data  ({result_first, result_last, result_word})
  );

  // RESULT CREDIT
  localparam int RESULT_COUNT_WIDTH = $clog2(RESULT_DEPTH + 1);

  logic [RESULT_COUNT_WIDTH-1:0] result_count_q;
  logic [RESULT_COUNT_WIDTH-1:0] result_count_next;

  assign result_count_next = result_count_q + RESULT_COUNT_WIDTH'(grant) - RESULT_COUNT_WIDTH'(result_pop);

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      result_count_q <= '0;
      result_credit <= 1'b0;
    end else begin
      result_count_q <= result_count_next;
      result_credit <= result_count_next < RESULT_COUNT_WIDTH'(RESULT_DEPTH);
    end
  end

  // ACTIVITY
  assign busy = sequencer_busy || (ray_count_q != 0) || (result_count_q != 0);

endmodule
