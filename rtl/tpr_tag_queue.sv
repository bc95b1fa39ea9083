// Tag queue: delays a tag by DEPTH cycles, with one entry written in each cycle.
module tpr_tag_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 3
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_tag,
  output logic [WIDTH-1:0] out_tag
);

  localparam int POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(DEPTH - 1);

  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [POINTER_WIDTH-1:0]    pointer;

  // POINTER
  // The pointer moves on every clock edge, as a shift register would, so the queue
  // follows the clock gate of its pipeline and needs no valid of its own.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (pointer == LAST_ENTRY) begin
      pointer <= '0;
    end else begin
      pointer <= pointer + 1'b1;
    end
  end

  // ENTRIES
  // The entry under the pointer was written DEPTH edges ago and is overwritten at the next edge.
  always_ff @(posedge clk) begin
    entry[pointer] <= in_tag;
  end

  assign out_tag = entry[pointer];

endmodule
