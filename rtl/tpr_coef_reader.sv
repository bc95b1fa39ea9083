// Coefficient reader: serves the lanes' set requests in turn from the coefficient table.
module tpr_coef_reader #(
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

  assign lane_valid = '0;
  assign lane_data = table_dout_q;
  assign table_men = 1'b0;
  assign table_addr = '0;
  assign busy = 1'b0;

endmodule
