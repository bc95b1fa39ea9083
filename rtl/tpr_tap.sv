// Test access port: IEEE 1149.1 controller with the memory BIST registers.
module tpr_tap
  import tpr_pkg::*;
#(
  parameter int          FAIL_BITS = 11,
  parameter logic [31:0] IDCODE = IDCODE_VALUE
) (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        mbist_start,
  input  logic        mbist_done,
  input  logic        mbist_refused,
  input  logic        mbist_active,
  input  logic [FAIL_BITS-1:0] mbist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } state_t;

  state_t state;
  state_t next_state;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR: next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR: next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default: next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // BIST STATUS
  // Fail bits are taken only while the synchronized done is 1. A core reset
  // clears done in the core and keeps the fail bits, so until done has fallen
  // here they are still the run's. They change only when the core accepts a
  // new start, which clears done at the same edge; that start comes from an
  // Update-DR of MBIST_CTRL, and selecting MBIST_STATUS again takes an IR
  // scan of more tck edges than the start and done need to cross.
  logic        done_sync;
  logic        refused_sync;
  logic        active_sync;
  localparam int STATUS_BITS = FAIL_BITS + 3;

  logic [FAIL_BITS-1:0]   fail_stable;
  logic [STATUS_BITS-1:0] status_word;

  tpr_sync2 u_done_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (mbist_done),
    .q     (done_sync)
  );

  tpr_sync2 u_refused_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (mbist_refused),
    .q     (refused_sync)
  );

  tpr_sync2 u_active_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (mbist_active),
    .q     (active_sync)
  );

  assign fail_stable = done_sync ? mbist_fail : '0;
  assign status_word = {fail_stable, active_sync, refused_sync, done_sync};

  // INSTRUCTION REGISTER
  logic [3:0] ir;
  logic [3:0] ir_shift;
  logic [3:0] ir_shift_next;

  always_comb begin
    case (state)
      CAPTURE_IR: ir_shift_next = 4'b0001;
      SHIFT_IR: ir_shift_next = {tdi, ir_shift[3:1]};
      default: ir_shift_next = ir_shift;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift <= 4'b0001;
      ir <= IR_IDCODE;
    end else begin
      ir_shift <= ir_shift_next;
      if (state == TEST_LOGIC_RESET) begin
        ir <= IR_IDCODE;
      end else if (state == UPDATE_IR) begin
        ir <= ir_shift;
      end
    end
  end

  // DATA REGISTERS
  logic [31:0] dr_shift;
  logic [31:0] dr_capture;
  logic [31:0] dr_shifted;
  logic [31:0] dr_shift_next;

  always_comb begin
    case (ir)
      IR_IDCODE: dr_capture = IDCODE;
      IR_MBIST_CTRL: dr_capture = {31'd0, mbist_start};
      IR_MBIST_STATUS: dr_capture = 32'(status_word);
      default: dr_capture = 32'd0;
    endcase
  end

  // Shared shift register, tdi at the top of the selected length
  always_comb begin
    dr_shifted = {1'b0, dr_shift[31:1]};
    case (ir)
      IR_IDCODE: dr_shifted[31] = tdi;
      IR_MBIST_STATUS: dr_shifted[STATUS_BITS-1] = tdi;
      default: dr_shifted[0] = tdi;
    endcase
  end

  always_comb begin
    case (state)
      CAPTURE_DR: dr_shift_next = dr_capture;
      SHIFT_DR: dr_shift_next = dr_shifted;
      default: dr_shift_next = dr_shift;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= 32'd0;
      mbist_start <= 1'b0;
    end else begin
      dr_shift <= dr_shift_next;
      if (state == TEST_LOGIC_RESET) begin
        mbist_start <= 1'b0;
      end else if ((state == UPDATE_DR) && (ir == IR_MBIST_CTRL)) begin
        mbist_start <= dr_shift[0];
      end
    end
  end

  // TEST DATA OUTPUT
  // tdo is loaded on the rising edge with the bit that the next rising edge
  // shifts out, half a cycle ahead of the usual falling-edge output. The
  // instruction path is chosen by the state being entered, so that Shift-IR
  // entered from Exit2-IR resumes with the instruction register's next bit.
  logic ir_path;

  assign ir_path = (next_state == SHIFT_IR);

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= ir_path ? ir_shift_next[0] : dr_shift_next[0];
    end
  end

endmodule
