// Lane: sequencer, geometry, ray queue, interpolation and result FIFO of one lane.
module tpr_lane #(
  parameter int LANE = 0,
  parameter int LANES = 2
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,

  input  logic            run,
  input  logic            run_start,
  input  logic [6:0]      planes,

  input  logic [3:0]      slot_full,
  input  logic [3:0][4:0] slot_tile,
  input  logic [3:0]      slot_first,
  output logic            done_valid,
  output logic [1:0]      done_slot,

  output logic            even_men,
  output logic            odd_men,
  output logic [8:0]      table_addr,
  input  logic [63:0]     even_dout_q,
  input  logic [63:0]     odd_dout_q,

  output logic            coef_req,
  output logic [5:0]      coef_plane,
  input  logic            coef_valid,
  input  logic [63:0]     coef_data,

  output logic            head_valid,
  output logic [3:0]      head_row,
  output logic [4:0]      head_channel,
  output logic [1:0]      head_slot,
  output logic            result_credit,
  input  logic            grant,
  input  logic            sample_valid,
  input  logic [3:0][15:0] samples,        // {s11, s10, s01, s00}

  output logic            result_valid,
  output logic [31:0]     result_word,
  output logic            result_first,
  output logic            result_last,
  input  logic            result_pop,

  output logic            busy
);

  assign done_valid = 1'b0;
  assign done_slot = '0;
  assign even_men = 1'b0;
  assign odd_men = 1'b0;
  assign table_addr = '0;
  assign coef_req = 1'b0;
  assign coef_plane = '0;
  assign head_valid = 1'b0;
  assign head_row = '0;
  assign head_channel = '0;
  assign head_slot = '0;
  assign result_credit = 1'b0;
  assign result_valid = 1'b0;
  assign result_word = '0;
  assign result_first = 1'b0;
  assign result_last = 1'b0;
  assign busy = 1'b0;

endmodule
