`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS = 8;
  localparam real SHIFT_PERIOD_NS = 50.0;
  localparam int  EXTRA_BITS = 128;        // compared after the first bit comes out

  // PORTS
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b1;
  logic [63:0] fm_tdata = '0;
  logic        fm_tvalid = 1'b0;
  logic        fm_tlast = 1'b0;
  logic        fm_tuser = 1'b0;
  logic        fm_tready;
  logic [63:0] bp_tdata;
  logic        bp_tvalid;
  logic        bp_tlast;
  logic        bp_tuser;
  logic        bp_tready = 1'b0;
  logic        hclk = 1'b0;
  logic        hresetn = 1'b1;
  logic        ahb_hsel = 1'b0;
  logic        ahb_hwrite = 1'b0;
  logic        ahb_hready = 1'b1;
  logic [15:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = '0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        tck = 1'b0;
  logic        trst_n = 1'b1;
  logic        tms = 1'b1;
  logic        tdi = 1'b0;
  logic        tdo;

  batken_tpr dut (.*);

  // SHIFT CLOCK
  // Every clock pin gets the shift clock in phase, so chain 6 (fabric) and
  // chain 7 (test clock) shift on the same edges as the core chains.
  always #(SHIFT_PERIOD_NS / 2.0) begin
    core_clk = ~core_clk;
    hclk = ~hclk;
    tck = ~tck;
  end

  // PATTERN
  // One 32-bit LFSR a chain, each from its own seed, so no shift of one
  // pattern matches itself or another chain.
  function automatic logic [31:0] step(logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  int          lengths [CHAINS];
  logic [31:0] state [CHAINS];
  logic        sent [CHAINS][$];
  int          compared [CHAINS];
  int          mismatches [CHAINS];
  int          longest = 0;

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), lengths[i]) || lengths[i] <= 0) begin
        $display("FAIL scan shift: no length for chain %0d", i);
        $error("scan shift failed");
        $finish;
      end
      longest = lengths[i] > longest ? lengths[i] : longest;
      state[i] = 32'h9E37_79B9 ^ (32'h0101_0101 * (i + 1));
      compared[i] = 0;
      mismatches[i] = 0;
    end

    // Inputs change and outputs are read on the falling edge
    for (int cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      @(negedge core_clk);
      for (int i = 0; i < CHAINS; i++) begin
        if (cycle >= lengths[i] && compared[i] < EXTRA_BITS) begin
          compared[i]++;
          if (scan_out[i] !== sent[i][cycle - lengths[i]]) begin
            mismatches[i]++;
            if (mismatches[i] <= 3) begin
              $error("chain %0d: bit %0d came out as %b, %b was shifted in", i, cycle - lengths[i], scan_out[i],
                     sent[i][cycle - lengths[i]]);
            end
          end
        end
        state[i] = step(state[i]);
        scan_in[i] = state[i][0];
        sent[i].push_back(state[i][0]);
      end
    end

    // VERDICT
    begin
      int failed = 0;
      for (int i = 0; i < CHAINS; i++) begin
        $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", i, lengths[i], compared[i], mismatches[i]);
        failed += (mismatches[i] != 0 || compared[i] != EXTRA_BITS);
      end
      if (failed == 0) begin
        $display("PASS scan shift: %0d chains, longest %0d flops, %0d bits each came out in order", CHAINS, longest,
                 EXTRA_BITS);
      end else begin
        $display("FAIL scan shift: %0d of %0d chains wrong", failed, CHAINS);
        $error("scan shift failed");
      end
    end
    $finish;
  end

  initial begin
    #(SHIFT_PERIOD_NS * 20000);
    $display("FAIL scan shift: watchdog");
    $error("scan shift failed");
    $finish;
  end

endmodule
