// Wide sample bank: one two-port 512x32 macro with registered read data.
module tpr_bank_512x32 (
  input  logic        clk,
  input  logic        a_men,
  input  logic        a_wen,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,
  output logic [31:0] a_dout_q,
  input  logic        b_men,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_dout_q,
  input  logic        bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic [8:0]  a_bist_addr,
  input  logic [31:0] a_bist_din,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic [8:0]  b_bist_addr,
  input  logic [31:0] b_bist_din
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic        a_read_q;
  logic        b_read_q;

  // MACRO
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (a_wen),
    .A_REN       (a_men & ~a_wen),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (a_bist_men & ~a_bist_wen),
    .A_BIST_ADDR (a_bist_addr),
    .A_BIST_DIN  (a_bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b0),
    .B_REN       (b_men),
    .B_ADDR      (b_addr),
    .B_DIN       (32'h0000_0000),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_men & ~b_bist_wen),
    .B_BIST_ADDR (b_bist_addr),
    .B_BIST_DIN  (b_bist_din),
    .B_BIST_BM   ({32{1'b1}})
  );

  // READ DATA REGISTERS
  // Each loads only in the cycle after a functional or BIST read of its
  // port, so its clock can be gated. Readers take the word in that cycle.
  always_ff @(posedge clk) begin
    if (bist_en) begin
      a_read_q <= a_bist_men & ~a_bist_wen;
      b_read_q <= b_bist_men & ~b_bist_wen;
    end else begin
      a_read_q <= a_men & ~a_wen;
      b_read_q <= b_men;
    end
  end

  always_ff @(posedge clk) begin
    if (a_read_q) begin
      a_dout_q <= a_dout;
    end
  end

  always_ff @(posedge clk) begin
    if (b_read_q) begin
      b_dout_q <= b_dout;
    end
  end

endmodule
