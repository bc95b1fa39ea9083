// First-in first-out queue whose head entry is held in its own register.
module tpr_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  // The head register holds one entry, the store the other DEPTH - 1.
  localparam int STORE = DEPTH - 1;
  localparam int POINTER_WIDTH = (STORE > 1) ? $clog2(STORE) : 1;
  localparam int COUNT_WIDTH = $clog2(STORE + 1);

  logic [STORE-1:0][WIDTH-1:0] store;
  logic [POINTER_WIDTH-1:0]    write_pointer;
  logic [POINTER_WIDTH-1:0]    read_pointer;
  logic [COUNT_WIDTH-1:0]      store_count;

  logic head_free;
  logic store_empty;
  logic store_read;
  logic store_write;

  assign head_free = !head_valid || pop;
  assign store_empty = store_count == 0;
  assign store_read = head_free && !store_empty;
  assign store_write = push && !(head_free && store_empty);

  // HEAD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= push || !store_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (store_read) begin
      head_data <= store[read_pointer];
    end else if (head_free && push) begin
      head_data <= push_data;
    end
  end

  // STORE
  always_ff @(posedge clk) begin
    if (store_write) begin
      store[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      store_count <= '0;
    end else begin
      if (store_write) begin
        write_pointer <= (write_pointer == POINTER_WIDTH'(STORE - 1)) ? '0 : write_pointer + 1'b1;
      end

      if (store_read) begin
        read_pointer <= (read_pointer == POINTER_WIDTH'(STORE - 1)) ? '0 : read_pointer + 1'b1;
      end

      if (store_write && !store_read) begin
        store_count <= store_count + 1'b1;
      end else if (store_read && !store_write) begin
        store_count <= store_count - 1'b1;
      end
    end
  end

endmodule
