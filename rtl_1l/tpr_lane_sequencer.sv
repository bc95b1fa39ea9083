// Lane sequencer: walks slots, planes and channels and fetches the lane's terms.
module tpr_lane_sequencer
  import tpr_pkg::*;
#(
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

  // With two lanes each lane takes every other channel, so a plane has 16 rays.
  localparam int INDEX_WIDTH = (LANES == 2) ? 4 : 5;
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = '1;
  localparam bit SECOND_LANE = (LANES == 2) && (LANE == 1);

  // RUN SETTINGS
  // The plane count taken at a run start is applied at the next tile boundary, so a
  // tile in progress finishes with the count it began with.
  logic [6:0] pending_planes_q;
  logic       pending_q;
  logic       apply;
  logic [5:0] start_plane;

  // Lane 1 starts at plane floor(PLANES / 2) so that it works on the partner plane of lane 0.
  assign start_plane = SECOND_LANE ? pending_planes_q[6:1] : 6'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_planes_q <= 7'(RESET_PLANES);
      pending_q <= 1'b0;
    end else if (run_start) begin
      pending_planes_q <= planes;
      pending_q <= 1'b1;
    end else if (apply) begin
      pending_q <= 1'b0;
    end
  end

  // WALK STATE
  logic [1:0]             slot_q;
  logic [6:0]             plane_count_q;
  logic [5:0]             plane_q;
  logic [5:0]             first_plane_q;
  logic [INDEX_WIDTH-1:0] index_q;
  logic                   tile_start_q;
  logic                   current_set_q;
  logic [1:0]             set_valid_q;
  logic [1:0][63:0]       set_q;

  logic [5:0] next_plane;
  logic       plane_end;
  logic       tile_end;

  assign next_plane = (7'(plane_q) + 7'd1 == plane_count_q) ? 6'd0 : plane_q + 6'd1;
  assign plane_end = index_q == LAST_INDEX;
  assign tile_end = plane_end && (next_plane == first_plane_q);
  assign apply = pending_q && tile_start_q;

  // ISSUE
  assign issue = credit && slot_full[slot_q] && set_valid_q[current_set_q] && !run_start && !apply;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= '0;
      plane_count_q <= 7'(RESET_PLANES);
      plane_q <= SECOND_LANE ? 6'(RESET_PLANES / 2) : 6'd0;
      first_plane_q <= SECOND_LANE ? 6'(RESET_PLANES / 2) : 6'd0;
      index_q <= '0;
      tile_start_q <= 1'b1;
      current_set_q <= 1'b0;
    end else if (apply) begin
      plane_count_q <= pending_planes_q;
      plane_q <= start_plane;
      first_plane_q <= start_plane;
    end else if (issue) begin
      tile_start_q <= tile_end;
      if (plane_end) begin
        index_q <= '0;
        plane_q <= next_plane;
        current_set_q <= !current_set_q;
        if (tile_end) begin
          slot_q <= slot_q + 2'd1;
        end
      end else begin
        index_q <= index_q + 1'b1;
      end
    end
  end

  // TABLE READ
  logic [4:0] channel;
  logic       odd_table;

  if (LANES == 2) begin : g_two_lanes
    assign channel = {index_q, 1'(LANE)};
  end else begin : g_one_lane
    assign channel = index_q;
  end

  assign odd_table = channel[0];

  // The address is reset as well, because the table wrappers capture it in every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_men <= 1'b0;
      odd_men <= 1'b0;
      table_addr <= '0;
    end else begin
      even_men <= issue && !odd_table;
      odd_men <= issue && odd_table;
      if (issue) begin
        table_addr <= {slot_tile[slot_q], channel[4:1]};
      end
    end
  end

  // RAY TOKENS
  // Four stages carry each ray from its table request to the cycle its channel word arrives.
  localparam int TOKEN_WIDTH = 21;   // {odd table, set, plane, channel, slot, tile, first, last}

  logic [3:0]                  token_valid_q;
  logic [3:0][TOKEN_WIDTH-1:0] token_q;
  logic [TOKEN_WIDTH-1:0]      new_token;

  assign new_token = {odd_table, current_set_q, plane_q, channel, slot_q, slot_tile[slot_q][3:0],
                      tile_start_q && slot_first[slot_q], tile_end};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_valid_q <= '0;
    end else begin
      token_valid_q <= {token_valid_q[2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    token_q <= {token_q[2:0], new_token};
  end

  logic ray_odd_table;
  logic ray_set;

  assign ray_valid = token_valid_q[3];
  assign {ray_odd_table, ray_set, ray_plane, ray_channel, ray_slot, ray_tile, ray_first, ray_last} = token_q[3];
  assign ray_terms = ray_odd_table ? odd_dout_q : even_dout_q;
  assign ray_coefficients = set_q[ray_set];

  // COEFFICIENT SETS
  // A set freed by a plane change is still read by the last rays of that plane for four cycles.
  // The reader returns data no sooner than four cycles after coef_req rises, so the refill
  // never overtakes them.
  logic fetch_enable;
  logic fetch_current;
  logic fetch_next;
  logic fetch_set_q;
  logic discard_q;

  assign fetch_enable = (run || slot_full[slot_q]) && !coef_req && !run_start && !apply;
  assign fetch_current = !set_valid_q[current_set_q];
  assign fetch_next = !set_valid_q[!current_set_q];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_req <= 1'b0;
      coef_plane <= '0;
      fetch_set_q <= 1'b0;
      discard_q <= 1'b0;
    end else begin
      if (coef_valid) begin
        coef_req <= 1'b0;
        discard_q <= 1'b0;
      end else if (fetch_enable && (fetch_current || fetch_next)) begin
        coef_req <= 1'b1;
        coef_plane <= fetch_current ? plane_q : next_plane;
        fetch_set_q <= fetch_current ? current_set_q : !current_set_q;
      end

      // A fetch still in flight when the sets are invalidated is dropped on arrival.
      if ((run_start || apply) && coef_req && !coef_valid) begin
        discard_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set_valid_q <= '0;
    end else if (run_start || apply) begin
      set_valid_q <= '0;
    end else begin
      if (issue && plane_end) begin
        set_valid_q[current_set_q] <= 1'b0;
      end

      if (coef_valid && !discard_q) begin
        set_valid_q[fetch_set_q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coef_valid && !discard_q) begin
      set_q[fetch_set_q] <= coef_data;
    end
  end

  // SLOT DONE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done_valid <= 1'b0;
      done_slot <= '0;
    end else begin
      done_valid <= grant && grant_last;
      done_slot <= grant_slot;
    end
  end

  // ACTIVITY
  assign busy = coef_req || (|token_valid_q) || even_men || odd_men || done_valid;
  assign wake = run_start || pending_q || slot_full[slot_q] || (run && !(&set_valid_q));

endmodule
