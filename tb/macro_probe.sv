module tpr_macro_probe #(
  parameter int PORTS = 2,
  parameter int ADDR_WIDTH = 9
) (
  input logic                       clk,
  input logic [1:0]                 dly,
  input logic [1:0]                 men,
  input logic [1:0]                 wen,
  input logic [1:0]                 ren,
  input logic [1:0][ADDR_WIDTH-1:0] addr,
  input logic [1:0]                 bist_en,
  input logic [1:0]                 bist_men,
  input logic [1:0]                 bist_wen,
  input logic [1:0]                 bist_ren,
  input logic [1:0][ADDR_WIDTH-1:0] bist_addr
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam string PORT_NAME [2] = '{"A", "B"};

  longint edges = 0;
  longint changes = 0;
  longint unknown = 0;
  longint busy_changes = 0;
  longint conflicts = 0;
  longint bad_delay = 0;
  bit     started = 1'b0;
  logic [1:0] bist_en_q;
  logic [1:0] men_q;
  logic [1:0] bist_men_q;

  // ACCESS AT AN EDGE
  // Datasheet, Operation Tables: BIST_EN selects the pins that a port obeys.
  // The result is {write, read or write}.
  function automatic logic [1:0] access(input int port);
    logic enable;
    enable = bist_en[port] ? bist_men[port] : men[port];
    access[0] = enable & (bist_en[port] ? (bist_ren[port] | bist_wen[port]) : (ren[port] | wen[port]));
    access[1] = enable & (bist_en[port] ? bist_wen[port] : wen[port]);
  endfunction

  function automatic logic [ADDR_WIDTH-1:0] word(input int port);
    return bist_en[port] ? bist_addr[port] : addr[port];
  endfunction

  always @(posedge clk) begin
    logic known;
    logic checking;
    logic [1:0] access_a;
    logic [1:0] access_b;

    edges++;
    known = 1'b1;
    for (int port = 0; port < PORTS; port++) begin
      known &= !$isunknown({bist_en[port], men[port], bist_men[port]});
    end

    // UNKNOWN ENABLES
    // Checking starts one edge after every enable is first known, since the
    // BIST pin registers have no reset. An unknown enable after that is a
    // violation.
    checking = started && known;
    if (started && !known) begin
      unknown++;
      $error("%m: BIST_EN or an enable unknown at %0.3f ns (BIST_EN %b, MEN %b, BIST_MEN %b)",
             $realtime, bist_en, men, bist_men);
    end
    started |= known;

    // IDLE AROUND BIST_EN
    // Datasheet, Operation Tables: no read, write or write-through in the
    // cycle before and the cycle after a change of BIST_EN, so MEN and
    // BIST_MEN must be 0 at the last edge that samples the old value and at
    // the first edge that samples the new one. The behavioural model ignores
    // this, and BIST_EN has no setup or hold arc in the Liberty views.
    if (checking) begin
      for (int port = 0; port < PORTS; port++) begin
        if (bist_en[port] !== bist_en_q[port]) begin
          changes++;
          if (men_q[port] || bist_men_q[port] || men[port] || bist_men[port]) begin
            busy_changes++;
            $error("%m: port %s BIST_EN %b -> %b at %0.3f ns next to an enabled access (MEN %b %b, BIST_MEN %b %b)",
                   PORT_NAME[port], bist_en_q[port], bist_en[port], $realtime,
                   men_q[port], men[port], bist_men_q[port], bist_men[port]);
          end
        end
      end
    end

    // PORT CONFLICT
    // Datasheet, Introduction: the two ports have no conflict handling. We
    // fail a write on one port to the word that the other port uses at the
    // same edge, and allow two reads, on which the datasheet says nothing.
    if (checking && PORTS == 2) begin
      access_a = access(0);
      access_b = access(1);
      if (access_a[0] && access_b[0] && (access_a[1] || access_b[1]) && word(0) === word(1)) begin
        conflicts++;
        $error("%m: ports A and B on word %0d at %0.3f ns with a write (A %s, B %s)",
               word(0), $realtime, access_a[1] ? "write" : "read", access_b[1] ? "write" : "read");
      end
    end

    // DELAY PINS
    // Datasheet, Introduction: every DLY pin tied to 1
    for (int port = 0; port < PORTS; port++) begin
      if (dly[port] !== 1'b1) begin
        bad_delay++;
        $error("%m: port %s DLY is %b at %0.3f ns", PORT_NAME[port], dly[port], $realtime);
      end
    end

    bist_en_q = bist_en;
    men_q = men;
    bist_men_q = bist_men;
  end

  final begin
    $display("PROBE macro_pins %m edges %0d bist_en_changes %0d busy_changes %0d conflicts %0d unknown %0d bad_delay %0d violations %0d",
             edges, changes, busy_changes, conflicts, unknown, bad_delay, busy_changes + conflicts + unknown + bad_delay);
  end

endmodule

// BINDINGS
// Bound for the probe runs only, since the sign-off bench sees the ports
// alone. The rules are those of the SG13G2 SRAM datasheets of the four macros
// (RM_IHPSG13_2P_512x16_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist,
// RM_IHPSG13_1P_512x64_c2_bm_bist and RM_IHPSG13_1P_64x64_c2_bm_bist), which
// agree on them. Port B of the single-port tables is tied off and left
// unchecked. Each level has one of the two bank wrappers, and the simulator
// warns about the binding of the other.
bind tpr_bank tpr_macro_probe #(.PORTS(2), .ADDR_WIDTH(9)) u_macro_probe (
  .clk       (u_macro.A_CLK),
  .dly       ({u_macro.B_DLY, u_macro.A_DLY}),
  .men       ({u_macro.B_MEN, u_macro.A_MEN}),
  .wen       ({u_macro.B_WEN, u_macro.A_WEN}),
  .ren       ({u_macro.B_REN, u_macro.A_REN}),
  .addr      ({u_macro.B_ADDR, u_macro.A_ADDR}),
  .bist_en   ({u_macro.B_BIST_EN, u_macro.A_BIST_EN}),
  .bist_men  ({u_macro.B_BIST_MEN, u_macro.A_BIST_MEN}),
  .bist_wen  ({u_macro.B_BIST_WEN, u_macro.A_BIST_WEN}),
  .bist_ren  ({u_macro.B_BIST_REN, u_macro.A_BIST_REN}),
  .bist_addr ({u_macro.B_BIST_ADDR, u_macro.A_BIST_ADDR})
);

bind tpr_bank_512x32 tpr_macro_probe #(.PORTS(2), .ADDR_WIDTH(9)) u_macro_probe (
  .clk       (u_macro.A_CLK),
  .dly       ({u_macro.B_DLY, u_macro.A_DLY}),
  .men       ({u_macro.B_MEN, u_macro.A_MEN}),
  .wen       ({u_macro.B_WEN, u_macro.A_WEN}),
  .ren       ({u_macro.B_REN, u_macro.A_REN}),
  .addr      ({u_macro.B_ADDR, u_macro.A_ADDR}),
  .bist_en   ({u_macro.B_BIST_EN, u_macro.A_BIST_EN}),
  .bist_men  ({u_macro.B_BIST_MEN, u_macro.A_BIST_MEN}),
  .bist_wen  ({u_macro.B_BIST_WEN, u_macro.A_BIST_WEN}),
  .bist_ren  ({u_macro.B_BIST_REN, u_macro.A_BIST_REN}),
  .bist_addr ({u_macro.B_BIST_ADDR, u_macro.A_BIST_ADDR})
);

bind tpr_sram_512x64 tpr_macro_probe #(.PORTS(1), .ADDR_WIDTH(9)) u_macro_probe (
  .clk       (u_macro.A_CLK),
  .dly       ({1'b1, u_macro.A_DLY}),
  .men       ({1'b0, u_macro.A_MEN}),
  .wen       ({1'b0, u_macro.A_WEN}),
  .ren       ({1'b0, u_macro.A_REN}),
  .addr      ({9'd0, u_macro.A_ADDR}),
  .bist_en   ({1'b0, u_macro.A_BIST_EN}),
  .bist_men  ({1'b0, u_macro.A_BIST_MEN}),
  .bist_wen  ({1'b0, u_macro.A_BIST_WEN}),
  .bist_ren  ({1'b0, u_macro.A_BIST_REN}),
  .bist_addr ({9'd0, u_macro.A_BIST_ADDR})
);

bind tpr_sram_64x64 tpr_macro_probe #(.PORTS(1), .ADDR_WIDTH(6)) u_macro_probe (
  .clk       (u_macro.A_CLK),
  .dly       ({1'b1, u_macro.A_DLY}),
  .men       ({1'b0, u_macro.A_MEN}),
  .wen       ({1'b0, u_macro.A_WEN}),
  .ren       ({1'b0, u_macro.A_REN}),
  .addr      ({6'd0, u_macro.A_ADDR}),
  .bist_en   ({1'b0, u_macro.A_BIST_EN}),
  .bist_men  ({1'b0, u_macro.A_BIST_MEN}),
  .bist_wen  ({1'b0, u_macro.A_BIST_WEN}),
  .bist_ren  ({1'b0, u_macro.A_BIST_REN}),
  .bist_addr ({6'd0, u_macro.A_BIST_ADDR})
);
