// Interpolation lane: row blend in both views, then view blend into a ray word.
module tpr_interp_lane (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [3:0][15:0] samples,        // {s11, s10, s01, s00}
  input  logic [9:0]       fraction,
  input  logic [15:0]      weight,
  input  logic [5:0]       plane,
  input  logic             clip,
  input  logic [4:0]       channel,
  input  logic [3:0]       tile,
  input  logic             first,
  input  logic             last,
  output logic             out_valid,
  output logic [31:0]      out_word,
  output logic             out_first,
  output logic             out_last
);

  // Ray fields that ride along unchanged: {tile, channel, clip, plane, first, last}
  localparam int TAG_WIDTH = 18;

  logic [5:0] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:0], in_valid};
    end
  end

  // STAGE 1: ROW DIFFERENCES
  logic [TAG_WIDTH-1:0] tag_1;
  logic [9:0]           fraction_1;
  logic [15:0]          weight_1;
  logic [15:0]          view0_row0_1;
  logic [15:0]          view1_row0_1;
  logic signed [16:0]   view0_step_1;
  logic signed [16:0]   view1_step_1;

  always_ff @(posedge clk) begin
    tag_1 <= {tile, channel, clip, plane, first, last};
    fraction_1 <= fraction;
    weight_1 <= weight;
    view0_row0_1 <= samples[0];
    view1_row0_1 <= samples[2];
    view0_step_1 <= $signed({1'b0, samples[1]}) - $signed({1'b0, samples[0]});
    view1_step_1 <= $signed({1'b0, samples[3]}) - $signed({1'b0, samples[2]});
  end

  // STAGE 2: ROW PRODUCTS
  logic [TAG_WIDTH-1:0] tag_2;
  logic [15:0]          weight_2;
  logic [15:0]          view0_row0_2;
  logic [15:0]          view1_row0_2;
  logic signed [27:0]   view0_product_2;
  logic signed [27:0]   view1_product_2;

  always_ff @(posedge clk) begin
    tag_2 <= tag_1;
    weight_2 <= weight_1;
    view0_row0_2 <= view0_row0_1;
    view1_row0_2 <= view1_row0_1;
    view0_product_2 <= $signed({1'b0, fraction_1}) * view0_step_1;
    view1_product_2 <= $signed({1'b0, fraction_1}) * view1_step_1;
  end

  // STAGE 3: ROW BLENDS
  // The rounding constant 512 sits in the zero low bits of s00 << 10, so each blend is one add.
  logic signed [27:0]   view0_sum;
  logic signed [27:0]   view1_sum;
  logic [TAG_WIDTH-1:0] tag_3;
  logic [15:0]          weight_3;
  logic [15:0]          view0_3;
  logic [15:0]          view1_3;

  assign view0_sum = $signed({2'b00, view0_row0_2, 10'd512}) + view0_product_2;
  assign view1_sum = $signed({2'b00, view1_row0_2, 10'd512}) + view1_product_2;

  always_ff @(posedge clk) begin
    tag_3 <= tag_2;
    weight_3 <= weight_2;
    view0_3 <= view0_sum[25:10];
    view1_3 <= view1_sum[25:10];
  end

  // STAGE 4: VIEW DIFFERENCE
  logic [TAG_WIDTH-1:0] tag_4;
  logic [15:0]          weight_4;
  logic [15:0]          view0_4;
  logic signed [16:0]   view_step_4;

  always_ff @(posedge clk) begin
    tag_4 <= tag_3;
    weight_4 <= weight_3;
    view0_4 <= view0_3;
    view_step_4 <= $signed({1'b0, view1_3}) - $signed({1'b0, view0_3});
  end

  // STAGE 5: VIEW PRODUCT
  logic [TAG_WIDTH-1:0] tag_5;
  logic [15:0]          view0_5;
  logic signed [33:0]   view_product_5;

  always_ff @(posedge clk) begin
    tag_5 <= tag_4;
    view0_5 <= view0_4;
    view_product_5 <= $signed({1'b0, weight_4}) * view_step_4;
  end

  // STAGE 6: VIEW BLEND AND RAY WORD
  logic signed [33:0] view_sum;

  assign view_sum = $signed({2'b00, view0_5, 16'h8000}) + view_product_5;

  assign out_valid = valid[5];

  always_ff @(posedge clk) begin
    out_word <= {tag_5[17:2], view_sum[31:16]};
    out_first <= tag_5[1];
    out_last <= tag_5[0];
  end

endmodule
