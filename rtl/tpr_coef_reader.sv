// Coefficient reader: serves the lanes' set requests in turn from the coefficient table.
module tpr_coef_reader
  import tpr_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LANES-1:0]      lane_req,
  input  logic [LANES-1:0][5:0] lane_plane,
  output logic [LANES-1:0]      lane_valid,
  output logic [63:0]           lane_data,
  output logic                  table_men,
  output logic [5:0]            table_addr,
  input  logic [63:0]           table_dout_q,
  output logic                  busy
);

  // SELECTION
  logic [LANES-1:0] waiting;
  logic [LANES-1:0] select;
  logic [LANES-1:0] in_flight_q;

  assign waiting = lane_req & ~in_flight_q;

  if (LANES == 2) begin : g_two_lanes
    logic lane1_last_q;

    // The lane served last yields when both wait.
    assign select[1] = waiting[1] && (!waiting[0] || !lane1_last_q);
    assign select[0] = waiting[0] && !select[1];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        lane1_last_q <= 1'b0;
      end else if (|select) begin
        lane1_last_q <= select[1];
      end
    end
  end else begin : g_one_lane
    assign select = waiting;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight_q <= '0;
    end else begin
      in_flight_q <= (in_flight_q | select) & ~lane_valid;
    end
  end

  // TABLE READ
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_men <= 1'b0;
      table_addr <= '0;
    end else begin
      table_men <= |select;
      if (|select) begin
        table_addr <= lane_plane[select[LANES-1] ? LANES-1 : 0];
      end
    end
  end

  // RETURN
  // The request is registered here, so the table data appears one cycle later than the table latency.
  logic [TABLE_READ_LATENCY:0][LANES-1:0] owner_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owner_q <= '0;
    end else begin
      owner_q <= {owner_q[TABLE_READ_LATENCY-1:0], select};
    end
  end

  assign lane_valid = owner_q[TABLE_READ_LATENCY];
  assign lane_data = table_dout_q;
  assign busy = |owner_q;

endmodule
