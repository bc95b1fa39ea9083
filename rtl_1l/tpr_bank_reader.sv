// Bank reader of the one-lane derivative: grant, wide bank read select and half select.
module tpr_bank_reader (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  head_valid,
  input  logic [3:0]            head_row,
  input  logic [4:0]            head_channel,
  input  logic [1:0]            head_slot,
  input  logic                  result_credit,
  output logic                  grant,
  output logic                  sample_valid,
  output logic [3:0][15:0]      samples,       // {s11, s10, s01, s00}
  output logic [3:0]            b_men,         // bank 2 * view + pair class
  output logic [3:0][8:0]       b_addr,
  input  logic [3:0][31:0]      b_dout_q
);

  // GRANT
  // One lane meets no other reader, so a ray goes whenever its result has room.
  assign grant = head_valid & result_credit;

  // PAIR SELECT
  // Row r lies in pair class r[1] at group r[3:2]. An odd row also needs the
  // lower half of the other class, one group up when r is in class 1.
  logic [1:0]      pair_used;
  logic [1:0][8:0] pair_addr;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      pair_used[k] = head_row[0] || (head_row[1] == 1'(k));
      pair_addr[k] = {head_slot, head_row[3:2], head_channel};
    end
    if (head_row[0] && head_row[1]) begin
      pair_addr[0][6:5] = head_row[3:2] + 2'd1;
    end
  end

  // Banks k and 2 + k hold the same rows of the two views and get the same read.
  assign b_men = {grant & pair_used[1], grant & pair_used[0], grant & pair_used[1], grant & pair_used[0]};
  assign b_addr = {pair_addr[1], pair_addr[0], pair_addr[1], pair_addr[0]};

  // READ PIPELINE
  // The macro read takes one cycle and the wrapper register another, so the
  // row's low bits are carried two cycles to steer the returning words.
  logic       granted_q;
  logic       granted_delayed_q;
  logic [1:0] row_q;
  logic [1:0] row_delayed_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      granted_q <= 1'b0;
      granted_delayed_q <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      granted_q <= grant;
      granted_delayed_q <= granted_q;
      sample_valid <= granted_delayed_q;
    end
  end

  always_ff @(posedge clk) begin
    row_q <= head_row[1:0];
    row_delayed_q <= row_q;
  end

  // HALF SELECT
  // Even rows take both halves of one word. An odd row takes the upper half of
  // its own class and the lower half of the other.
  logic [1:0][31:0] view_word;
  logic [1:0][31:0] other_word;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      view_word[v] = b_dout_q[2 * v + int'(row_delayed_q[1])];
      other_word[v] = b_dout_q[2 * v + int'(!row_delayed_q[1])];
    end
  end

  always_ff @(posedge clk) begin
    if (granted_delayed_q) begin
      for (int v = 0; v < 2; v++) begin
        if (row_delayed_q[0]) begin
          samples[2 * v] <= view_word[v][31:16];
          samples[2 * v + 1] <= other_word[v][15:0];
        end else begin
          samples[2 * v] <= view_word[v][15:0];
          samples[2 * v + 1] <= view_word[v][31:16];
        end
      end
    end
  end

endmodule
