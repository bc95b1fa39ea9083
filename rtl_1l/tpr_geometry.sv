// Geometry unit: row position of a ray on the detector and its clip flag.
module tpr_geometry
  import tpr_pkg::*;
#(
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

  localparam int ACC_WIDTH = 36;
  localparam int Y_WIDTH = ACC_WIDTH - TERM_FRACTION_BITS;

  // OPERANDS
  logic signed [15:0] coef_a;
  logic signed [15:0] coef_b;
  logic signed [15:0] coef_c;
  logic signed [15:0] coef_d;
  logic signed [15:0] term_sin;
  logic signed [15:0] term_cos;
  logic signed [15:0] term_g;

  assign coef_a = coefficients[15:0];
  assign coef_b = coefficients[31:16];
  assign coef_c = coefficients[47:32];
  assign coef_d = coefficients[63:48];
  assign term_sin = channel_terms[15:0];
  assign term_cos = channel_terms[31:16];
  assign term_g = channel_terms[47:32];

  // STAGE 1: PRODUCTS
  logic                        valid_1;
  logic [TAG_WIDTH-1:0]        tag_1;
  logic signed [ACC_WIDTH-1:0] offset_1;
  logic signed [31:0]          product_b_1;
  logic signed [31:0]          product_c_1;
  logic signed [31:0]          product_d_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
    end
  end

  // The rounding constant 8192 fills bit 13 of A <<< 14, whose low bits are zero, so it costs no adder.
  always_ff @(posedge clk) begin
    tag_1 <= in_tag;
    offset_1 <= {{(ACC_WIDTH - 30){coef_a[15]}}, coef_a, 1'b1, 13'd0};
    product_b_1 <= coef_b * term_sin;
    product_c_1 <= coef_c * term_cos;
    product_d_1 <= coef_d * term_g;
  end

  // STAGE 2: SUM
  logic                        valid_2;
  logic [TAG_WIDTH-1:0]        tag_2;
  logic signed [ACC_WIDTH-1:0] sum;
  logic signed [Y_WIDTH-1:0]   position_2;

  assign sum = offset_1 + ACC_WIDTH'(product_b_1) + ACC_WIDTH'(product_c_1) + ACC_WIDTH'(product_d_1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    tag_2 <= tag_1;
    position_2 <= sum[ACC_WIDTH-1:TERM_FRACTION_BITS];
  end

  // STAGE 3: ROUND AND CLIP
  logic                      below;
  logic                      above;
  logic [13:0]               clipped;

  assign below = position_2 < 0;
  assign above = position_2 > Y_WIDTH'(ROW_MAX_Q10);

  always_comb begin
    if (below) begin
      clipped = '0;
    end else if (above) begin
      clipped = 14'(ROW_MAX_Q10);
    end else begin
      clipped = position_2[13:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= tag_2;
    out_row <= clipped[13:10];
    out_fraction <= clipped[9:0];
    out_clip <= below | above;
  end

endmodule
