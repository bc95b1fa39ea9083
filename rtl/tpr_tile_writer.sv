// Tile writer: fills the sample banks from the frame-memory stream.
module tpr_tile_writer
  import tpr_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  run,
  input  logic [5:0]            tiles,
  input  logic                  bist_active,
  input  logic                  beat_valid,
  input  logic [63:0]           beat_data,
  input  logic                  beat_last,
  input  logic                  beat_first,
  output logic                  beat_pop,
  output logic                  intake_enable,
  output logic [7:0]            a_men,
  output logic [7:0]            a_wen,
  output logic [8:0]            a_addr,
  output logic [3:0][15:0]      a_din,        // class k data to banks k and 4 + k
  output logic [3:0]            slot_full,
  output logic [3:0][4:0]       slot_tile,
  output logic [3:0]            slot_first,
  input  logic [LANES-1:0]      done_valid,
  input  logic [LANES-1:0][1:0] done_slot,
  output logic                  frame_error,  // one-cycle pulse
  output logic                  busy          // a slot full or filling
);

  assign beat_pop = 1'b0;
  assign intake_enable = 1'b0;
  assign a_men = '0;
  assign a_wen = '0;
  assign a_addr = '0;
  assign a_din = '0;
  assign slot_full = '0;
  assign slot_tile = '0;
  assign slot_first = '0;
  assign frame_error = 1'b0;
  assign busy = 1'b0;

endmodule
