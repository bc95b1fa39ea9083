// Memory BIST: March C- on every port of the sample banks and tables through their BIST pins.
module tpr_mbist #(
  parameter int BANKS = 8,
  parameter int BANK_WIDTH = 16
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             start,
  input  logic             run,
  input  logic             idle,
  input  logic             host_busy,
  output logic             active,
  output logic             done,
  output logic             refused,
  output logic [BANKS+2:0] fail,
  output logic             bist_en,
  output logic             bank_a_men,
  output logic             bank_b_men,
  output logic             channel_men,
  output logic             coef_men,
  output logic             wen,
  output logic [8:0]       addr,
  output logic             data,
  input  logic [BANKS-1:0][BANK_WIDTH-1:0] a_dout_q,
  input  logic [BANKS-1:0][BANK_WIDTH-1:0] b_dout_q,
  input  logic [63:0]      even_dout_q,
  input  logic [63:0]      odd_dout_q,
  input  logic [63:0]      coef_dout_q
);

  localparam logic [1:0] PHASE_BANK_A = 2'd0;
  localparam logic [1:0] PHASE_BANK_B = 2'd1;
  localparam logic [1:0] PHASE_CHANNEL = 2'd2;
  localparam logic [1:0] PHASE_COEF = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    ENTER,
    MARCH,
    DRAIN,
    LEAVE,
    QUIET
  } state_t;

  state_t     state;
  logic       start_sync;
  logic       armed;
  logic       aborted;
  logic [1:0] wait_count;
  logic [1:0] phase;
  logic [2:0] element;
  logic [8:0] address;
  logic       second;

  // START LEVEL
  // The inverted level is synchronized, so that a start held high across a
  // core reset reads high from the reset on and never looks like a new start
  // that would wipe tables reloaded since the last run.
  logic start_low_sync;

  tpr_sync2 u_start_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (~start),
    .q     (start_low_sync)
  );

  assign start_sync = ~start_low_sync;

  // CLOCK GATE
  // The clock also runs during core reset, so that the BIST pin registers are
  // cleared synchronously.
  logic gclk;
  logic clock_enable;

  assign clock_enable = start_sync | ~armed | (state != IDLE) | ~rst_n;

  tpr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gclk        (gclk)
  );

  // MARCH C- ORDER
  // Elements up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  logic [8:0] last_address;
  logic       descending;
  logic       next_descending;
  logic       op_write;
  logic       op_read;
  logic       step_address;
  logic       element_end;
  logic       decide;
  logic       accept;

  assign last_address = (phase == PHASE_COEF) ? 9'd63 : 9'd511;
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign next_descending = (element == 3'd2) | (element == 3'd3);
  assign op_write = (element == 3'd0) | ((element != 3'd5) & second);
  assign op_read = ~op_write;
  assign step_address = (element == 3'd0) | (element == 3'd5) | second;
  assign element_end = descending ? (address == 9'd0) : (address == last_address);

  // A start waits while a register command is in progress, so that it never
  // meets a write that sets RUN or a table access in the same cycle.
  assign decide = (state == IDLE) & start_sync & armed & ~host_busy;
  assign accept = decide & ~run & idle;

  // SEQUENCER
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      armed <= 1'b0;
      aborted <= 1'b0;
      wait_count <= 2'd0;
      phase <= PHASE_BANK_A;
      element <= 3'd0;
      address <= 9'd0;
      second <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      active <= 1'b0;
    end else begin
      if (!start_sync) begin
        armed <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (decide) begin
            armed <= 1'b0;
            if (accept) begin
              state <= ENTER;
              active <= 1'b1;
              done <= 1'b0;
              refused <= 1'b0;
              aborted <= 1'b0;
              phase <= PHASE_BANK_A;
              element <= 3'd0;
              address <= 9'd0;
              second <= 1'b0;
            end else begin
              refused <= 1'b1;
            end
          end
        end

        ENTER: begin
          if (!start_sync) begin
            state <= DRAIN;
            aborted <= 1'b1;
          end else begin
            state <= MARCH;
          end
          wait_count <= 2'd0;
        end

        MARCH: begin
          if (!start_sync) begin
            state <= DRAIN;
            aborted <= 1'b1;
          end else if (!step_address) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            if (!element_end) begin
              address <= descending ? address - 9'd1 : address + 9'd1;
            end else if (element != 3'd5) begin
              element <= element + 3'd1;
              address <= next_descending ? last_address : 9'd0;
            end else if (phase != PHASE_COEF) begin
              phase <= phase + 2'd1;
              element <= 3'd0;
              address <= 9'd0;
            end else begin
              state <= DRAIN;
            end
          end
        end

        DRAIN: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            state <= LEAVE;
          end
        end

        LEAVE: begin
          state <= QUIET;
        end

        QUIET: begin
          state <= IDLE;
          active <= 1'b0;
          done <= ~aborted;
        end

        default: begin
          state <= IDLE;
          active <= 1'b0;
        end
      endcase
    end
  end

  // BIST PIN REGISTERS
  // No asynchronous reset, because a reset edge inside the macros' hold window
  // would upset them. Under reset the enables clear first and BIST_EN one
  // cycle later, so that BIST_EN never changes next to an access.
  logic march_op;
  logic any_men;

  assign march_op = (state == MARCH) & start_sync;
  assign any_men = bank_a_men | bank_b_men | channel_men | coef_men;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      bist_en <= bist_en & any_men;
      bank_a_men <= 1'b0;
      bank_b_men <= 1'b0;
      channel_men <= 1'b0;
      coef_men <= 1'b0;
    end else begin
      bist_en <= (state == ENTER) | (state == MARCH) | (state == DRAIN);
      bank_a_men <= march_op & (phase == PHASE_BANK_A);
      bank_b_men <= march_op & (phase == PHASE_BANK_B);
      channel_men <= march_op & (phase == PHASE_CHANNEL);
      coef_men <= march_op & (phase == PHASE_COEF);
    end
  end

  // The write enable rests at 0 outside the march, because the macros charge
  // every BIST clock edge that sees BIST_WEN high, enabled or not.
  always_ff @(posedge gclk) begin
    wen <= march_op & op_write;
    addr <= address;
    data <= element[0];
  end

  // READ CHECK
  logic [2:0]      check;
  logic [2:0][1:0] check_phase;
  logic [2:0]      check_expect;
  logic [BANKS-1:0] a_mismatch;
  logic [BANKS-1:0] b_mismatch;
  logic            even_mismatch;
  logic            odd_mismatch;
  logic            coef_mismatch;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      check <= 3'b000;
      check_phase <= '0;
      check_expect <= 3'b000;
    end else begin
      check <= {check[1:0], march_op & op_read};
      check_phase <= {check_phase[1:0], phase};
      check_expect <= {check_expect[1:0], ~element[0]};
    end
  end

  for (genvar k = 0; k < BANKS; k++) begin : gen_bank_compare
    assign a_mismatch[k] = (a_dout_q[k] != {BANK_WIDTH{check_expect[2]}});
    assign b_mismatch[k] = (b_dout_q[k] != {BANK_WIDTH{check_expect[2]}});
  end

  assign even_mismatch = (even_dout_q != {64{check_expect[2]}});
  assign odd_mismatch = (odd_dout_q != {64{check_expect[2]}});
  assign coef_mismatch = (coef_dout_q != {64{check_expect[2]}});

  // FAIL BITS
  // No reset: a core reset clears done and leaves these as the last run left
  // them, so that the TAP, which takes them only while its synchronized done
  // reads 1, never sees done at 1 with bits that the run did not give. They
  // clear only when a run is accepted, which clears done at the same edge.
  always_ff @(posedge gclk) begin
    if (accept) begin
      fail <= '0;
    end else if (check[2]) begin
      case (check_phase[2])
        PHASE_BANK_A: fail[BANKS-1:0] <= fail[BANKS-1:0] | a_mismatch;
        PHASE_BANK_B: fail[BANKS-1:0] <= fail[BANKS-1:0] | b_mismatch;
        PHASE_CHANNEL: fail[BANKS+1:BANKS] <= fail[BANKS+1:BANKS] | {odd_mismatch, even_mismatch};
        default: fail[BANKS+2] <= fail[BANKS+2] | coef_mismatch;
      endcase
    end
  end

endmodule
