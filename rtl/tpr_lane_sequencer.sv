// Lane sequencer: walks slots, planes and channels and fetches the lane's terms.
module tpr_lane_sequencer #(
  parameter int LANE = 0,
  parameter int LANES = 2
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            run,
  input  logic            run_start,
  input  logic [6:0]      planes,

  input  logic [3:0]      slot_full,
  input  logic [3:0][4:0] slot_tile,
  input  logic [3:0]      slot_first,

  input  logic            credit,          // registered, from the ray queue
  output logic            issue,

  output logic            even_men,
  output logic            odd_men,
  output logic [8:0]      table_addr,
  input  logic [63:0]     even_dout_q,
  input  logic [63:0]     odd_dout_q,

  output logic            coef_req,
  output logic [5:0]      coef_plane,
  input  logic            coef_valid,
  input  logic [63:0]     coef_data,

  output logic            ray_valid,
  output logic [63:0]     ray_coefficients,
  output logic [63:0]     ray_terms,
  output logic [5:0]      ray_plane,
  output logic [4:0]      ray_channel,
  output logic [1:0]      ray_slot,
  output logic [3:0]      ray_tile,
  output logic            ray_first,
  output logic            ray_last,

  input  logic            grant,
  input  logic [1:0]      grant_slot,
  input  logic            grant_last,
  output logic            done_valid,
  output logic [1:0]      done_slot,

  output logic            busy,
  output logic            wake
);

  assign issue = 1'b0;
  assign even_men = 1'b0;
  assign odd_men = 1'b0;
  assign table_addr = '0;
  assign coef_req = 1'b0;
  assign coef_plane = '0;
  assign ray_valid = 1'b0;
  assign ray_coefficients = '0;
  assign ray_terms = '0;
  assign ray_plane = '0;
  assign ray_channel = '0;
  assign ray_slot = '0;
  assign ray_tile = '0;
  assign ray_first = 1'b0;
  assign ray_last = 1'b0;
  assign done_valid = 1'b0;
  assign done_slot = '0;
  assign busy = 1'b0;
  assign wake = 1'b0;

endmodule
