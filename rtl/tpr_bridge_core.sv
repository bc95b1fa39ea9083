// Register bridge, core side: takes the fabric request and returns the response.
module tpr_bridge_core (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        bridge_req,
  input  logic [15:0] bridge_addr,
  input  logic        bridge_write,
  input  logic [31:0] bridge_wdata,
  output logic        bridge_ack,
  output logic [31:0] bridge_rdata,
  output logic        bridge_err,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [15:0] cmd_addr,
  output logic [31:0] cmd_wdata,
  input  logic        rsp_valid,
  input  logic [31:0] rsp_rdata,
  input  logic        rsp_err
);

  typedef enum logic [1:0] {
    IDLE,
    BUSY,
    ACK
  } state_t;

  state_t state;
  logic   req_sync;
  logic   withdrawn;
  logic   take;

  tpr_sync2 u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (bridge_req),
    .q     (req_sync)
  );

  assign take = (state == IDLE) & req_sync;

  // HANDSHAKE
  // A request withdrawn by a fabric reset before the core answers still
  // completes here, but is not acknowledged, because the fabric side may
  // already have raised a new request that this acknowledge would complete.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      bridge_ack <= 1'b0;
      cmd_valid <= 1'b0;
      withdrawn <= 1'b0;
    end else begin
      cmd_valid <= take;
      case (state)
        IDLE: begin
          withdrawn <= 1'b0;
          if (req_sync) begin
            state <= BUSY;
          end
        end

        BUSY: begin
          if (!req_sync) begin
            withdrawn <= 1'b1;
          end
          if (rsp_valid) begin
            if (withdrawn || !req_sync) begin
              state <= IDLE;
            end else begin
              state <= ACK;
              bridge_ack <= 1'b1;
            end
          end
        end

        ACK: begin
          if (!req_sync) begin
            state <= IDLE;
            bridge_ack <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // COMMAND REGISTERS
  always_ff @(posedge clk) begin
    if (take) begin
      cmd_write <= bridge_write;
      cmd_addr <= bridge_addr;
      cmd_wdata <= bridge_wdata;
    end
  end

  // RESPONSE HOLDING REGISTER
  // No reset, so an access acknowledged just before a core reset still
  // returns the data it read.
  always_ff @(posedge clk) begin
    if ((state == BUSY) && rsp_valid) begin
      bridge_rdata <= rsp_rdata;
      bridge_err <= rsp_err;
    end
  end

endmodule
