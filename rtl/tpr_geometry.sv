// Geometry unit: row position of a ray on the detector and its clip flag.
module tpr_geometry #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  input  logic [63:0]          coefficients,   // {D, C, B, A}
  input  logic [47:0]          channel_terms,  // {g, cos, sin}
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [3:0]           out_row,
  output logic [9:0]           out_fraction,
  output logic                 out_clip,
  output logic [TAG_WIDTH-1:0] out_tag
);

  assign out_valid = 1'b0;
  assign out_row = '0;
  assign out_fraction = '0;
  assign out_clip = 1'b0;
  assign out_tag = '0;

endmodule
