// Macro pin trace for access counts: the enables, address and data of every port at every clock edge.
module tpr_macro_access_probe #(
  parameter string MACRO = "",
  parameter int    PORTS = 2,
  parameter int    ADDR_WIDTH = 9,
  parameter int    DATA_WIDTH = 32
) (
  input logic                       clk,
  input logic [1:0]                 men,
  input logic [1:0]                 wen,
  input logic [1:0]                 ren,
  input logic [1:0][ADDR_WIDTH-1:0] addr,
  input logic [1:0][DATA_WIDTH-1:0] din,
  input logic [1:0]                 bist_en,
  input logic [1:0]                 bist_men,
  input logic [1:0]                 bist_wen,
  input logic [1:0]                 bist_ren,
  input logic [1:0][ADDR_WIDTH-1:0] bist_addr,
  input logic [1:0][DATA_WIDTH-1:0] bist_din
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam string PORT_NAME [2] = '{"A", "B"};
  localparam string PIN_NAME [11] = '{"MEN", "WEN", "REN", "BIST_EN", "BIST_MEN", "BIST_WEN", "BIST_REN",
                                      "ADDR", "DIN", "BIST_ADDR", "BIST_DIN"};

  int    trace = 0;
  string folder;

  // One file for each macro, named by its instance, with the pin names of
  // the macro's Verilog model in the header
  initial begin
    string fields;

    if ($value$plusargs("access_trace=%s", folder)) begin
      trace = $fopen($sformatf("%s/%m.trace", folder), "w");
      if (trace == 0) begin
        $fatal(1, "%m: cannot open a trace in %s", folder);
      end
      fields = "time_ns";
      for (int port = 0; port < PORTS; port++) begin
        foreach (PIN_NAME[i]) begin
          fields = {fields, " ", PORT_NAME[port], "_", PIN_NAME[i]};
        end
      end
      $fdisplay(trace, "# macro %s instance %m", MACRO);
      $fdisplay(trace, "# %s", fields);
    end
  end

  // Values are taken before the edge's updates, as the macro samples them
  always @(posedge clk) begin
    string line;

    if (trace != 0) begin
      line = $sformatf("%0.3f", $realtime);
      for (int port = 0; port < PORTS; port++) begin
        line = {line, $sformatf(" %b %b %b %b %b %b %b %h %h %h %h", men[port], wen[port], ren[port],
                                bist_en[port], bist_men[port], bist_wen[port], bist_ren[port],
                                addr[port], din[port], bist_addr[port], bist_din[port])};
      end
      $fdisplay(trace, "%s", line);
    end
  end

  final begin
    if (trace != 0) begin
      $fclose(trace);
    end
  end

endmodule

// BINDINGS
// Bound for the access-count runs only. Each level has one of the two bank
// wrappers, and the simulator warns about the binding of the other. Port B
// of the single-port tables does not exist and is traced as idle.
bind tpr_bank tpr_macro_access_probe #(
  .MACRO("RM_IHPSG13_2P_512x16_c2_bm_bist"), .PORTS(2), .ADDR_WIDTH(9), .DATA_WIDTH(16)
) u_access_probe (
  .clk       (u_macro.A_CLK),
  .men       ({u_macro.B_MEN, u_macro.A_MEN}),
  .wen       ({u_macro.B_WEN, u_macro.A_WEN}),
  .ren       ({u_macro.B_REN, u_macro.A_REN}),
  .addr      ({u_macro.B_ADDR, u_macro.A_ADDR}),
  .din       ({u_macro.B_DIN, u_macro.A_DIN}),
  .bist_en   ({u_macro.B_BIST_EN, u_macro.A_BIST_EN}),
  .bist_men  ({u_macro.B_BIST_MEN, u_macro.A_BIST_MEN}),
  .bist_wen  ({u_macro.B_BIST_WEN, u_macro.A_BIST_WEN}),
  .bist_ren  ({u_macro.B_BIST_REN, u_macro.A_BIST_REN}),
  .bist_addr ({u_macro.B_BIST_ADDR, u_macro.A_BIST_ADDR}),
  .bist_din  ({u_macro.B_BIST_DIN, u_macro.A_BIST_DIN})
);

bind tpr_bank_512x32 tpr_macro_access_probe #(
  .MACRO("RM_IHPSG13_2P_512x32_c2_bm_bist"), .PORTS(2), .ADDR_WIDTH(9), .DATA_WIDTH(32)
) u_access_probe (
  .clk       (u_macro.A_CLK),
  .men       ({u_macro.B_MEN, u_macro.A_MEN}),
  .wen       ({u_macro.B_WEN, u_macro.A_WEN}),
  .ren       ({u_macro.B_REN, u_macro.A_REN}),
  .addr      ({u_macro.B_ADDR, u_macro.A_ADDR}),
  .din       ({u_macro.B_DIN, u_macro.A_DIN}),
  .bist_en   ({u_macro.B_BIST_EN, u_macro.A_BIST_EN}),
  .bist_men  ({u_macro.B_BIST_MEN, u_macro.A_BIST_MEN}),
  .bist_wen  ({u_macro.B_BIST_WEN, u_macro.A_BIST_WEN}),
  .bist_ren  ({u_macro.B_BIST_REN, u_macro.A_BIST_REN}),
  .bist_addr ({u_macro.B_BIST_ADDR, u_macro.A_BIST_ADDR}),
  .bist_din  ({u_macro.B_BIST_DIN, u_macro.A_BIST_DIN})
);

bind tpr_sram_512x64 tpr_macro_access_probe #(
  .MACRO("RM_IHPSG13_1P_512x64_c2_bm_bist"), .PORTS(1), .ADDR_WIDTH(9), .DATA_WIDTH(64)
) u_access_probe (
  .clk       (u_macro.A_CLK),
  .men       ({1'b0, u_macro.A_MEN}),
  .wen       ({1'b0, u_macro.A_WEN}),
  .ren       ({1'b0, u_macro.A_REN}),
  .addr      ({9'd0, u_macro.A_ADDR}),
  .din       ({64'd0, u_macro.A_DIN}),
  .bist_en   ({1'b0, u_macro.A_BIST_EN}),
  .bist_men  ({1'b0, u_macro.A_BIST_MEN}),
  .bist_wen  ({1'b0, u_macro.A_BIST_WEN}),
  .bist_ren  ({1'b0, u_macro.A_BIST_REN}),
  .bist_addr ({9'd0, u_macro.A_BIST_ADDR}),
  .bist_din  ({64'd0, u_macro.A_BIST_DIN})
);

bind tpr_sram_64x64 tpr_macro_access_probe #(
  .MACRO("RM_IHPSG13_1P_64x64_c2_bm_bist"), .PORTS(1), .ADDR_WIDTH(6), .DATA_WIDTH(64)
) u_access_probe (
  .clk       (u_macro.A_CLK),
  .men       ({1'b0, u_macro.A_MEN}),
  .wen       ({1'b0, u_macro.A_WEN}),
  .ren       ({1'b0, u_macro.A_REN}),
  .addr      ({6'd0, u_macro.A_ADDR}),
  .din       ({64'd0, u_macro.A_DIN}),
  .bist_en   ({1'b0, u_macro.A_BIST_EN}),
  .bist_men  ({1'b0, u_macro.A_BIST_MEN}),
  .bist_wen  ({1'b0, u_macro.A_BIST_WEN}),
  .bist_ren  ({1'b0, u_macro.A_BIST_REN}),
  .bist_addr ({6'd0, u_macro.A_BIST_ADDR}),
  .bist_din  ({64'd0, u_macro.A_BIST_DIN})
);
