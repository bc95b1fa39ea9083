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

  assign fm_tready = 1'b0;
  assign beat_valid = 1'b0;
  assign beat_data = '0;
  assign beat_last = 1'b0;
  assign beat_first = 1'b0;

endmodule
