// Equivalence of a tag queue whose first entry's top bit is stored inverted.
module queue_bit_check #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 6
) (
  input logic             clk,
  input logic             rst_n,
  input logic [WIDTH-1:0] in_tag
);

  localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;

  logic [WIDTH-1:0] out_tag;
  logic [WIDTH-1:0] mutant_tag;

  tpr_tag_queue #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) u_queue (
    .clk     (clk),
    .rst_n   (rst_n),
    .in_tag  (in_tag),
    .out_tag (out_tag)
  );

  // MUTANT
  // The flop's output is inverted where it is held and where it is read,
  // as the sign-off's mutant of one entry bit does.
  logic [DEPTH-1:0][WIDTH-1:0] stored;
  logic [DEPTH-1:0][WIDTH-1:0] seen;
  logic [POINTER_WIDTH-1:0]    pointer;

  always_comb begin
    seen = stored;
    seen[0][WIDTH-1] = ~stored[0][WIDTH-1];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (pointer == POINTER_WIDTH'(DEPTH - 1)) begin
      pointer <= '0;
    end else begin
      pointer <= pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      stored[index] <= (POINTER_WIDTH'(index) == pointer) ? in_tag : seen[index];
    end
  end

  assign mutant_tag = seen[pointer];

  // PROPERTY
  // Each entry has been written once DEPTH edges have passed since reset
  logic [7:0] edges;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edges <= '0;
    end else if (edges != 8'hFF) begin
      edges <= edges + 1'b1;
    end
  end

  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (rst_n && edges >= 8'(DEPTH)) begin
      assert (mutant_tag == out_tag);
    end
  end

endmodule
