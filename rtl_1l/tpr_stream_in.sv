// Stream input: frame-memory beats through pin registers and a two-entry skid buffer.
module tpr_stream_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] fm_tdata,
  input  logic        fm_tvalid,
  input  logic        fm_tlast,
  input  logic        fm_tuser,
  output logic        fm_tready,
  input  logic        intake_enable,  // writer can take beats
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic        beat_last,
  output logic        beat_first,     // fm_tuser of the beat
  input  logic        beat_pop
);

  // PIN REGISTERS
  // The ready is retimed beside fm_tvalid so that no gate sits between a pin and its flop.
  logic [65:0] pin_beat_q;
  logic        pin_valid_q;
  logic        pin_ready_q;
  logic        arrived;

  always_ff @(posedge clk) begin
    pin_beat_q <= {fm_tuser, fm_tlast, fm_tdata};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_valid_q <= 1'b0;
      pin_ready_q <= 1'b0;
    end else begin
      pin_valid_q <= fm_tvalid;
      pin_ready_q <= fm_tready;
    end
  end

  assign arrived = pin_valid_q && pin_ready_q;

  // SKID BUFFER
  // Entry 0 is the oldest beat. When both entries are empty the writer takes
  // the pin register directly, so a steady stream passes at full rate.
  logic [1:0][65:0] skid_beat_q;
  logic [1:0]       skid_valid_q;
  logic [65:0]      head;

  // head select
  assign head = skid_valid_q[0] ? skid_beat_q[0] : pin_beat_q;
  assign beat_valid = skid_valid_q[0] || arrived;
  assign beat_data = head[63:0];
  assign beat_last = head[64];
  assign beat_first = head[65];

  // shift and fill
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid_q <= 2'b00;
    end else if (beat_pop && skid_valid_q[0]) begin
      skid_valid_q[0] <= skid_valid_q[1] || arrived;
      skid_valid_q[1] <= skid_valid_q[1] && arrived;
    end else if (!beat_pop && arrived) begin
      skid_valid_q[0] <= 1'b1;
      skid_valid_q[1] <= skid_valid_q[0];
    end
  end

  always_ff @(posedge clk) begin
    if (beat_pop && skid_valid_q[0]) begin
      skid_beat_q[0] <= skid_valid_q[1] ? skid_beat_q[1] : pin_beat_q;
      skid_beat_q[1] <= pin_beat_q;
    end else if (!beat_pop && arrived) begin
      if (!skid_valid_q[0]) begin
        skid_beat_q[0] <= pin_beat_q;
      end else begin
        skid_beat_q[1] <= pin_beat_q;
      end
    end
  end

  // READY
  // fm_tready takes effect one edge late and a beat spends a cycle in the pin
  // register, so the count includes the beat that may still arrive.
  logic [2:0] held;

  always_comb begin
    held = 3'(skid_valid_q[0]) + 3'(skid_valid_q[1]) + 3'(arrived) + 3'(fm_tready) - 3'(beat_pop);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fm_tready <= 1'b0;
    end else begin
      fm_tready <= intake_enable && held <= 3'd1;
    end
  end

endmodule
