// Tile writer: fills the sample banks from the frame-memory stream.
module tpr_tile_writer #(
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
  output logic                  tlast_error,  // one-cycle pulse, early or late fm_tlast
  output logic                  busy          // a slot full or filling
);

  logic [7:0] beat_count_q;   // next beat of the filling slot, 0 at a tile boundary
  logic       resync_q;
  logic [1:0] write_slot_q;
  logic [4:0] tile_index_q;   // tile of the current view last begun
  logic       complete_q;     // beat 255 of a good tile is on the port A pins

  // INTAKE
  logic in_tile;
  logic accept;

  assign in_tile = beat_count_q != 8'd0;
  assign accept = !bist_active && (in_tile || (run && !slot_full[write_slot_q]));
  assign intake_enable = accept;

  // FRAMING
  logic       last_position;
  logic       index_overflow;
  logic       start_tile;
  logic       write_beat;
  logic       finish_tile;
  logic       framing_fault;
  logic       tlast_fault;
  logic       enter_resync;
  logic [4:0] start_index;

  assign last_position = beat_count_q == 8'd255;
  assign index_overflow = ({1'b0, tile_index_q} + 6'd1) >= tiles;
  assign start_index = beat_first ? 5'd0 : tile_index_q + 5'd1;

  // beat decode
  always_comb begin
    beat_pop = 1'b0;
    start_tile = 1'b0;
    write_beat = 1'b0;
    finish_tile = 1'b0;
    framing_fault = 1'b0;
    tlast_fault = 1'b0;
    enter_resync = 1'b0;

    if (beat_valid && accept) begin
      beat_pop = 1'b1;
      if (resync_q) begin
        // discard up to a first beat
        start_tile = beat_first && !beat_last;
      end else if (!in_tile) begin
        // beat 0
        if (beat_last || (!beat_first && index_overflow)) begin
          framing_fault = 1'b1;
          tlast_fault = beat_last;
          enter_resync = 1'b1;
        end else begin
          start_tile = 1'b1;
        end
      end else if (beat_first) begin
        // A misplaced first beat drops the tile and stays at the head, so it is
        // taken again as beat 0 of tile 0 once RUN and a free slot allow.
        // With fm_tlast as well it is an early fm_tlast.
        framing_fault = 1'b1;
        tlast_fault = beat_last;
        beat_pop = beat_last;
        enter_resync = beat_last;
      end else if (beat_last != last_position) begin
        // early or late fm_tlast
        framing_fault = 1'b1;
        tlast_fault = 1'b1;
        enter_resync = 1'b1;
      end else begin
        write_beat = 1'b1;
        finish_tile = last_position;
      end
    end
  end

  // TILE STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_count_q <= 8'd0;
      resync_q <= 1'b1;
      write_slot_q <= 2'd0;
      tile_index_q <= 5'd0;
    end else begin
      if (start_tile) begin
        beat_count_q <= 8'd1;
        resync_q <= 1'b0;
        tile_index_q <= start_index;
      end else if (framing_fault) begin
        beat_count_q <= 8'd0;
      end else if (finish_tile) begin
        beat_count_q <= 8'd0;
        write_slot_q <= write_slot_q + 2'd1;
      end else if (write_beat) begin
        beat_count_q <= beat_count_q + 8'd1;
      end

      if (enter_resync) begin
        resync_q <= 1'b1;
      end
    end
  end

  // slot tags
  always_ff @(posedge clk) begin
    if (start_tile) begin
      slot_tile[write_slot_q] <= start_index;
      slot_first[write_slot_q] <= beat_first;
    end
  end

  // PORT A REGISTERS
  // Address and data load on every offered beat and a_men alone qualifies the
  // write, to keep the framing decision off their enables. A tile always
  // starts with beat_count_q at 0, so the count is the beat index.
  logic write;

  assign write = start_tile || write_beat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men <= 8'h00;
      complete_q <= 1'b0;
    end else begin
      a_men <= !write ? 8'h00 : beat_count_q[7] ? 8'hF0 : 8'h0F;
      complete_q <= finish_tile;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      a_addr <= {write_slot_q, beat_count_q[1:0], beat_count_q[6:2]};
      a_din <= beat_data;
    end
  end

  assign a_wen = a_men;

  // SLOTS
  // A slot turns full one cycle after its last beat reaches the port A pins,
  // on the edge that writes it, so a lane read can never overtake that write.
  logic [3:0][LANES-1:0] lane_done_q;
  logic [3:0][LANES-1:0] lane_done;

  // lanes finished
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int l = 0; l < LANES; l++) begin
        lane_done[s][l] = lane_done_q[s][l] || (slot_full[s] && done_valid[l] && done_slot[l] == 2'(s));
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_full <= 4'b0000;
      lane_done_q <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (&lane_done[s]) begin
          slot_full[s] <= 1'b0;
          lane_done_q[s] <= '0;
        end else begin
          lane_done_q[s] <= lane_done[s];
        end

        if (complete_q && a_addr[8:7] == 2'(s)) begin
          slot_full[s] <= 1'b1;
        end
      end
    end
  end

  // STATUS
  // tlast_error marks the framing errors that are early or late fm_tlast, in
  // the same cycle as frame_error.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_error <= 1'b0;
      tlast_error <= 1'b0;
    end else begin
      frame_error <= framing_fault;
      tlast_error <= tlast_fault;
    end
  end

  assign busy = (|slot_full) || in_tile || (|a_men);

endmodule
