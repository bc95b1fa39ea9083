// Interpolation lane: row blend in both views, then view blend into a ray word.
module tpr_interp_lane (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            in_valid,
  input  logic [3:0][15:0] samples,        // {s11, s10, s01, s00}
  input  logic [9:0]      fraction,
  input  logic [15:0]     weight,
  input  logic [5:0]      plane,
  input  logic            clip,
  input  logic [4:0]      channel,
  input  logic [3:0]      tile,
  input  logic            first,
  input  logic            last,
  output logic            out_valid,
  output logic [31:0]     out_word,
  output logic            out_first,
  output logic            out_last
);

  assign out_valid = 1'b0;
  assign out_word = '0;
  assign out_first = 1'b0;
  assign out_last = 1'b0;

endmodule
