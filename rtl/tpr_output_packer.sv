// Output packer: pairs rays into backprojector beats.
module tpr_output_packer #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       result_valid,
  input  logic [LANES-1:0][31:0] result_word,
  input  logic [LANES-1:0]       result_first,
  input  logic [LANES-1:0]       result_last,
  output logic [LANES-1:0]       result_pop,
  output logic [63:0]            bp_tdata,
  output logic                   bp_tvalid,
  output logic                   bp_tlast,
  output logic                   bp_tuser,
  input  logic                   bp_tready,
  output logic                   busy,         // output or holding register full
  output logic                   out_wait      // a beat waited in the last cycle
);

  // PAIRING
  // bp_tready reaches the load enable and the pops without a register, because
  // a registered ready would repeat or lose a beat.
  logic        room;
  logic        load;
  logic [63:0] pair_word;
  logic        pair_first;
  logic        pair_last;
  logic        hold_valid_q;

  assign room = !bp_tvalid || bp_tready;

  if (LANES == 2) begin : g_two_lanes
    assign load = result_valid[0] && result_valid[1] && room;
    assign result_pop = {load, load};
    assign pair_word = {result_word[1], result_word[0]};
    assign pair_first = result_first[0];
    assign pair_last = result_last[0];
    assign hold_valid_q = 1'b0;
  end else begin : g_one_lane
    // Even rays wait in a holding register for the odd ray that completes the beat.
    logic [31:0] hold_word_q;
    logic        hold_first_q;

    assign load = result_valid[0] && hold_valid_q && room;
    assign result_pop[0] = result_valid[0] && (!hold_valid_q || room);
    assign pair_word = {result_word[0], hold_word_q};
    assign pair_first = hold_first_q;
    assign pair_last = result_last[0];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        hold_valid_q <= 1'b0;
      end else if (result_pop[0]) begin
        hold_valid_q <= !hold_valid_q;
      end
    end

    always_ff @(posedge clk) begin
      if (result_pop[0] && !hold_valid_q) begin
        hold_word_q <= result_word[0];
        hold_first_q <= result_first[0];
      end
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bp_tvalid <= 1'b0;
    end else if (room) begin
      bp_tvalid <= load;
    end
  end

  // WAIT AT THE PORT
  // Registered here, beside the output register and the bp_* pins, so that
  // bp_tready gains one short load; STATUS.OUT_WAIT is set a cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_wait <= 1'b0;
    end else begin
      out_wait <= bp_tvalid && !bp_tready;
    end
  end

  // Framing flags are reset so that no control output is unknown after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bp_tlast <= 1'b0;
      bp_tuser <= 1'b0;
    end else if (load) begin
      bp_tlast <= pair_last;
      bp_tuser <= pair_first;
    end
  end

  // beat data
  always_ff @(posedge clk) begin
    if (load) begin
      bp_tdata <= pair_word;
    end
  end

  assign busy = bp_tvalid || hold_valid_q;

endmodule
