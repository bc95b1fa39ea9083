// Order in which the coefficient reader serves two lanes at the table.
module coef_order_check
  import tpr_pkg::*;
(
  input logic            clk,
  input logic            rst_n,
  input logic [1:0]      lane_req,
  input logic [1:0][5:0] lane_plane,
  input logic [63:0]     table_dout_q
);

  // A grant made in cycle g reads the table in g + 1 and returns in g + LAG
  localparam int LAG = TABLE_READ_LATENCY + 1;

  logic [1:0]  lane_valid;
  logic [63:0] lane_data;
  logic        table_men;
  logic [5:0]  table_addr;
  logic        busy;

  tpr_coef_reader #(
    .LANES (2)
  ) u_reader (
    .clk          (clk),
    .rst_n        (rst_n),
    .lane_req     (lane_req),
    .lane_plane   (lane_plane),
    .lane_valid   (lane_valid),
    .lane_data    (lane_data),
    .table_men    (table_men),
    .table_addr   (table_addr),
    .table_dout_q (table_dout_q),
    .busy         (busy)
  );

  // ENVIRONMENT
  // Every trace begins in the core reset, which the reader and both lanes
  // share. Requests and planes are left free. The lanes hold lane_req from
  // its rise to their lane_valid, but no property needs that, so it is not
  // assumed.
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  // HISTORY
  // The lane of a grant is seen only at lane_valid, so the ports are kept for
  // LAG cycles and every grant is judged against the cycle in which it was made.
  logic [LAG-1:0][1:0]      request_q;   // lane_req, newest first
  logic [LAG-1:0][1:0]      return_q;    // lane_valid, newest first
  logic [LAG-1:0][1:0][5:0] plane_q;
  logic [LAG-2:0]           read_q;      // table_men, newest first
  logic [LAG-2:0][5:0]      address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= '0;
      return_q <= '0;
      read_q <= '0;
    end else begin
      request_q <= {request_q[LAG-2:0], lane_req};
      return_q <= {return_q[LAG-2:0], lane_valid};
      read_q <= {read_q[LAG-3:0], table_men};
    end
  end

  always_ff @(posedge clk) begin
    plane_q <= {plane_q[LAG-2:0], lane_plane};
    address_q <= {address_q[LAG-3:0], table_addr};
  end

  // GRANT CYCLE
  // A lane still requests in the cycle its set returns, so a grant that
  // returns in cycle g is counted as in flight in g.
  logic [1:0] grant;
  logic [1:0] in_flight;
  logic [1:0] waiting;

  always_comb begin
    in_flight = '0;
    for (int stage = 0; stage < LAG; stage++) begin
      in_flight |= return_q[stage];
    end
  end

  assign grant = lane_valid;
  assign waiting = request_q[LAG-1] & ~in_flight;

  // LAST GRANT
  logic served_q;   // a grant was made since reset
  logic last_q;     // lane of the last grant
  logic passed_q;   // the other lane waited at the last grant

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served_q <= 1'b0;
      last_q <= 1'b0;
      passed_q <= 1'b0;
    end else if (|grant) begin
      served_q <= 1'b1;
      last_q <= grant[1];
      passed_q <= waiting[!grant[1]];
    end
  end

  // PROPERTIES
  always_comb begin
    if (rst_n) begin
      one_lane: assert (grant != 2'b11);

      table_read: assert (read_q[LAG-2] == |grant);

      only_waiting: assert ((grant & ~waiting) == '0);

      if (|grant) begin
        table_address: assert (address_q[LAG-2] == plane_q[LAG-1][grant[1]]);
      end

      if (&waiting) begin
        both_served: assert (|grant);
        if (served_q) begin
          turn: assert (grant[!last_q]);
        end
      end

      if (served_q && passed_q && waiting[!last_q]) begin
        no_second_pass: assert (!grant[last_q]);
      end
    end
  end

  // INDUCTION
  // From an unreachable state the reader's in-flight flags and last lane can
  // stay wrong for any number of cycles, and k-induction does not close on the
  // properties alone. These invariants tie them to its return pipeline and to
  // the last grant seen here.
  logic [1:0] issued;
  logic       newest_valid;
  logic       newest_lane;

  always_comb begin
    issued = '0;
    newest_valid = 1'b0;
    newest_lane = last_q;
    for (int stage = LAG - 1; stage >= 0; stage--) begin
      issued |= u_reader.owner_q[stage];
      if (|u_reader.owner_q[stage]) begin
        newest_valid = 1'b1;
        newest_lane = u_reader.owner_q[stage][1];
      end
    end
  end

  always_comb begin
    if (rst_n) begin
      in_flight_pipeline: assert (u_reader.in_flight_q == issued);
      if (newest_valid || served_q) begin
        last_lane: assert (u_reader.g_two_lanes.lane1_last_q == newest_lane);
      end
    end
  end

endmodule
