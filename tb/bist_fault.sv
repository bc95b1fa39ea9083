// Stuck-at-0 fault on one read data bit of one macro, planted for the BIST
// runs of tools/bist_faults.sh (not part of the sign-off bench, which sees the
// ports alone). The bound instance under +bist_fault_at=INSTANCE forces the bit
// while BIST_EN is high, on port A or on the port named by
// +bist_fault_port=B, so March C- must read a wrong value there while
// functional reads stay intact.
module tpr_bist_fault #(
  parameter int PORTS = 2,
  parameter int BIT = 0
) (
  input logic clk,
  input logic bist_en
);

  string  target = "";
  string  port = "A";
  bit     planted = 1'b0;
  longint forced_edges = 0;

  initial begin
    if ($value$plusargs("bist_fault_at=%s", target)) begin
      planted = ($sformatf("%m") == {"tb_batken_tpr.dut.", target, ".u_bist_fault"});
    end
    void'($value$plusargs("bist_fault_port=%s", port));
    if (planted && !(port == "A" || (port == "B" && PORTS == 2))) begin
      $error("%m: no port %s to plant a fault on", port);
      planted = 1'b0;
    end
  end

  always @(bist_en) begin
    if (planted && port == "A") begin
      if (bist_en === 1'b1) begin
        force u_macro.A_DOUT[BIT] = 1'b0;
      end else begin
        release u_macro.A_DOUT[BIT];
      end
    end
  end

  if (PORTS == 2) begin : gen_port_b
    always @(bist_en) begin
      if (planted && port == "B") begin
        if (bist_en === 1'b1) begin
          force u_macro.B_DOUT[BIT] = 1'b0;
        end else begin
          release u_macro.B_DOUT[BIT];
        end
      end
    end
  end

  always @(posedge clk) begin
    if (planted && bist_en === 1'b1) begin
      forced_edges++;
    end
  end

  final begin
    if (planted) begin
      $display("FAULT planted at %m port %s bit %0d, held for %0d edges", port, BIT, forced_edges);
    end
  end

endmodule

// BINDINGS
// The bit lies in the upper half of the word, which the wide banks use for
// odd rows. Each level has one of the two bank wrappers.
bind tpr_bank tpr_bist_fault #(.PORTS(2), .BIT(13)) u_bist_fault (
  .clk     (u_macro.A_CLK),
  .bist_en (u_macro.A_BIST_EN)
);

bind tpr_bank_512x32 tpr_bist_fault #(.PORTS(2), .BIT(29)) u_bist_fault (
  .clk     (u_macro.A_CLK),
  .bist_en (u_macro.A_BIST_EN)
);

bind tpr_sram_512x64 tpr_bist_fault #(.PORTS(1), .BIT(61)) u_bist_fault (
  .clk     (u_macro.A_CLK),
  .bist_en (u_macro.A_BIST_EN)
);

bind tpr_sram_64x64 tpr_bist_fault #(.PORTS(1), .BIT(61)) u_bist_fault (
  .clk     (u_macro.A_CLK),
  .bist_en (u_macro.A_BIST_EN)
);
