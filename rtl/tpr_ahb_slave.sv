// AHB-Lite slave: fabric side of the four-phase register bridge.
module tpr_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        ahb_hsel,
  input  logic        ahb_hwrite,
  input  logic        ahb_hready,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,
  output logic        bridge_req,
  output logic [15:0] bridge_addr,
  output logic        bridge_write,
  output logic [31:0] bridge_wdata,
  input  logic        bridge_ack,
  input  logic [31:0] bridge_rdata,
  input  logic        bridge_err
);

  typedef enum logic [1:0] {
    IDLE,
    START,
    WAIT,
    ERROR
  } state_t;

  state_t state;
  logic   ack_sync;
  logic   core_in_reset;
  logic   address_phase;
  logic   word_access;

  // CROSSINGS
  // The acknowledge is synchronized inverted, so that it reads high from a
  // fabric reset until the core's real level has passed both flops. A
  // synchronizer reset to 0 would let a new request start while a stale
  // acknowledge is still high.
  logic ack_low_sync;

  tpr_sync2 u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~bridge_ack),
    .q     (ack_low_sync)
  );

  assign ack_sync = ~ack_low_sync;

  tpr_sync2 u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~core_rst_n),
    .q     (core_in_reset)
  );

  // ADDRESS PHASE
  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign word_access = (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'b00);

  // TRANSFER CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
      bridge_req <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          ahb_hresp <= 1'b0;
          if (address_phase) begin
            ahb_hreadyout <= 1'b0;
            if (word_access) begin
              state <= START;
            end else begin
              state <= ERROR;
              ahb_hresp <= 1'b1;
            end
          end
        end

        START: begin
          if (core_in_reset) begin
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end else if (!ack_sync) begin
            state <= WAIT;
            bridge_req <= 1'b1;
          end
        end

        WAIT: begin
          if (ack_sync) begin
            bridge_req <= 1'b0;
            if (bridge_err) begin
              state <= ERROR;
              ahb_hresp <= 1'b1;
            end else begin
              state <= IDLE;
              ahb_hreadyout <= 1'b1;
            end
          end else if (core_in_reset) begin
            bridge_req <= 1'b0;
            state <= ERROR;
            ahb_hresp <= 1'b1;
          end
        end

        ERROR: begin
          state <= IDLE;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // PAYLOAD REGISTERS
  // These have no reset, because the core samples them only while bridge_req
  // is high and they change only while it is low.
  always_ff @(posedge clk) begin
    if ((state == IDLE) && address_phase && word_access) begin
      bridge_addr <= ahb_haddr;
      bridge_write <= ahb_hwrite;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == START) && !core_in_reset && !ack_sync) begin
      bridge_wdata <= ahb_hwdata;
    end
  end

  // READ DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'h0000_0000;
    end else if ((state == WAIT) && ack_sync) begin
      ahb_hrdata <= bridge_rdata;
    end
  end

endmodule
