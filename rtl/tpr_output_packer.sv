// Output packer: pairs rays into backprojector beats.
module tpr_output_packer #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LANES-1:0]      result_valid,
  input  logic [LANES-1:0][31:0] result_word,
  input  logic [LANES-1:0]      result_first,
  input  logic [LANES-1:0]      result_last,
  output logic [LANES-1:0]      result_pop,
  output logic [63:0]           bp_tdata,
  output logic                  bp_tvalid,
  output logic                  bp_tlast,
  output logic                  bp_tuser,
  input  logic                  bp_tready,
  output logic                  busy          // output or holding register full
);

  assign result_pop = '0;
  assign bp_tdata = '0;
  assign bp_tvalid = 1'b0;
  assign bp_tlast = 1'b0;
  assign bp_tuser = 1'b0;
  assign busy = 1'b0;

endmodule
