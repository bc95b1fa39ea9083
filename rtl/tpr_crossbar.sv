// Bank crossbar: conflict check, grant, bank read address select and sample routing.
module tpr_crossbar #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [LANES-1:0]            head_valid,
  input  logic [LANES-1:0][3:0]       head_row,
  input  logic [LANES-1:0][4:0]       head_channel,
  input  logic [LANES-1:0][1:0]       head_slot,
  input  logic [LANES-1:0]            result_credit,
  output logic [LANES-1:0]            grant,
  output logic [LANES-1:0]            sample_valid,
  output logic [LANES-1:0][3:0][15:0] samples,       // {s11, s10, s01, s00}
  output logic [7:0]                  b_men,
  output logic [7:0][8:0]             b_addr,
  input  logic [7:0][15:0]            b_dout_q
);

  // CLASS MASKS AND ADDRESSES
  // These come from the registered heads only and settle beside the grant, to
  // keep the grant one AND-OR and a mux select away from the bank pins.
  logic [LANES-1:0][3:0]      class_used;
  logic [LANES-1:0][3:0][8:0] class_addr;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int k = 0; k < 4; k++) begin
        class_used[l][k] = (head_row[l][1:0] == 2'(k)) || (head_row[l][1:0] + 2'd1 == 2'(k));
        class_addr[l][k] = {head_slot[l], head_row[l][3:2], head_channel[l]};
      end
      // row r + 1 of class 0 lies in the next group of four when r is in class 3
      if (head_row[l][1:0] == 2'd3) begin
        class_addr[l][0][6:5] = head_row[l][3:2] + 2'd1;
      end
    end
  end

  // ARBITER
  logic [LANES-1:0] contender;
  logic             collision;
  logic             lane1_first_q;

  assign contender = head_valid & result_credit;

  if (LANES == 2) begin : g_two_lanes
    logic classes_overlap;

    // rows r0 and r1 share a class unless they differ by 2 modulo 4
    assign classes_overlap = !((head_row[1][0] == head_row[0][0]) && (head_row[1][1] != head_row[0][1]));
    assign collision = contender[0] && contender[1] && classes_overlap;
    assign grant[0] = contender[0] && !(collision && lane1_first_q);
    assign grant[1] = contender[1] && !(collision && !lane1_first_q);
  end else begin : g_one_lane
    assign collision = 1'b0;
    assign grant[0] = contender[0];
  end

  // priority flips on every collision
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane1_first_q <= 1'b0;
    end else if (collision) begin
      lane1_first_q <= !lane1_first_q;
    end
  end

  // BANK PORT B SELECT
  // Banks k and 4 + k hold the same rows of the two views and get the same read.
  logic [3:0]      lane1_select;
  logic [3:0]      class_read;
  logic [3:0][8:0] class_address;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      lane1_select[k] = (LANES == 2) && grant[LANES-1] && class_used[LANES-1][k];
      class_read[k] = (grant[0] && class_used[0][k]) || lane1_select[k];
      class_address[k] = lane1_select[k] ? class_addr[LANES-1][k] : class_addr[0][k];
    end
  end

  assign b_men = {class_read, class_read};
  assign b_addr = {class_address, class_address};

  // READ PIPELINE
  // The macro read takes one cycle and the wrapper register another, so the
  // row class of each grant is carried two cycles to steer the returning data.
  logic [LANES-1:0]      granted_q;
  logic [LANES-1:0]      granted_delayed_q;
  logic [LANES-1:0][1:0] class_q;
  logic [LANES-1:0][1:0] class_delayed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted_q <= '0;
      granted_delayed_q <= '0;
      sample_valid <= '0;
    end else begin
      granted_q <= grant;
      granted_delayed_q <= granted_q;
      sample_valid <= granted_delayed_q;
    end
  end

  // row class of each read
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      class_q[l] <= head_row[l][1:0];
      class_delayed_q[l] <= class_q[l];
    end
  end

  // SAMPLE ROUTING
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (granted_delayed_q[l]) begin
        samples[l][0] <= b_dout_q[class_delayed_q[l]];
        samples[l][1] <= b_dout_q[class_delayed_q[l] + 2'd1];
        samples[l][2] <= b_dout_q[{1'b1, class_delayed_q[l]}];
        samples[l][3] <= b_dout_q[{1'b1, class_delayed_q[l] + 2'd1}];
      end
    end
  end

endmodule
