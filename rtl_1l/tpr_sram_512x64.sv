// Channel table: one 512x64 single-port macro with registered request and read data.
module tpr_sram_512x64 (
  input  logic        clk,
  input  logic        clear_n,
  input  logic        req_men,
  input  logic        req_wen,
  input  logic [8:0]  req_addr,
  input  logic [63:0] req_din,
  output logic [63:0] dout_q,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din
);

  logic        men_q;
  logic        wen_q;
  logic [8:0]  addr_q;
  logic [63:0] din_q;
  logic [63:0] dout;
  logic        read_q;

  // REQUEST REGISTERS
  // These have no asynchronous reset, because a reset edge inside the macro's
  // hold window would corrupt the addressed word. The core reset clears the
  // enable synchronously through clear_n instead.
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      men_q <= 1'b0;
    end else begin
      men_q <= req_men;
    end
  end

  // The macro ignores these while MEN is 0, so they load only with a
  // request and their clock can be gated.
  always_ff @(posedge clk) begin
    if (req_men) begin
      wen_q <= req_wen;
      addr_q <= req_addr;
      din_q <= req_din;
    end
  end

  // MACRO
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (men_q & ~wen_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_men & ~bist_wen),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // READ DATA REGISTER
  // It loads only in the cycle after a functional or BIST read, so its clock
  // can be gated. Readers take the word in that cycle or later.
  always_ff @(posedge clk) begin
    if (bist_en) begin
      read_q <= bist_men & ~bist_wen;
    end else begin
      read_q <= men_q & ~wen_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      dout_q <= dout;
    end
  end

endmodule
