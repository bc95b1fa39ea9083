// Bank crossbar: conflict check, grant, bank read address select and sample routing.
module tpr_crossbar
  import tpr_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [LANES-1:0]            head_valid,
  input  logic [LANES-1:0][3:0]       head_row,
  input  logic [LANES-1:0][4:0]       head_channel,
  input  logic [LANES-1:0][1:0]       head_slot,
  input  logic [LANES-1:0]            result_credit,
  output logic [LANES-1:0]            grant,
  output logic [LANES-1:0]            sample_valid,
  output logic [LANES-1:0][3:0][15:0] samples,       // {s11, s10, s01, s00}
  output logic [7:0]                  b_men,
  output logic [7:0][8:0]             b_addr,
  input  logic [7:0][15:0]            b_dout_q
);

  assign grant = '0;
  assign sample_valid = '0;
  assign samples = '0;
  assign b_men = '0;
  assign b_addr = '0;

endmodule
