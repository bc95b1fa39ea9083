// Register file: control, status, and host access to the three tables.
module tpr_regs
  import tpr_pkg::*;
#(
  parameter int LANES = 2,
  parameter int BANK_ORG = 0,  // 0: eight 512x16 banks, 1: four 512x32 banks
  parameter logic [3:0] REVISION = 4'd3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [15:0] cmd_addr,
  input  logic [31:0] cmd_wdata,
  output logic        rsp_valid,
  output logic [31:0] rsp_rdata,
  output logic        rsp_err,
  input  logic        idle,
  input  logic        bist_active,
  input  logic        frame_error,
  input  logic        tlast_error,
  input  logic        out_wait,
  output logic        run,
  output logic        run_start,
  output logic [6:0]  planes,
  output logic [5:0]  tiles,
  output logic        host_busy,
  output logic        even_men,
  output logic        odd_men,
  output logic        coef_men,
  output logic        table_wen,
  output logic [8:0]  table_addr,
  output logic [63:0] table_din,
  input  logic [63:0] even_dout_q,
  input  logic [63:0] odd_dout_q,
  input  logic [63:0] coef_dout_q
);

  localparam logic [1:0] TARGET_EVEN = 2'd0;
  localparam logic [1:0] TARGET_ODD = 2'd1;
  localparam logic [1:0] TARGET_COEF = 2'd2;

  logic        frame_err;
  logic        tlast_err;
  logic        out_wait_seen;

  // DECODE
  logic        select_ctrl;
  logic        select_status;
  logic        select_planes;
  logic        select_tiles;
  logic        select_config;
  logic        select_coef;
  logic        select_chan;
  logic        select_table;
  logic        select_register;
  logic [1:0]  target;
  logic [8:0]  entry;
  logic        high_half;

  assign select_ctrl = (cmd_addr[15:2] == ADDR_CTRL[15:2]);
  assign select_status = (cmd_addr[15:2] == ADDR_STATUS[15:2]);
  assign select_planes = (cmd_addr[15:2] == ADDR_PLANES[15:2]);
  assign select_tiles = (cmd_addr[15:2] == ADDR_TILES[15:2]);
  assign select_config = (cmd_addr[15:2] == ADDR_CONFIG[15:2]);
  assign select_coef = (cmd_addr[15:9] == COEF_BASE[15:9]);
  assign select_chan = (cmd_addr[15:13] == CHAN_BASE[15:13]);
  assign select_table = select_coef | select_chan;
  assign select_register = select_ctrl | select_status | select_planes | select_tiles | select_config;

  // Channel n at byte offset 8n, table n[0], entry n[9:1]
  assign target = select_coef ? TARGET_COEF : {1'b0, cmd_addr[3]};
  assign entry = select_coef ? {3'b000, cmd_addr[8:3]} : cmd_addr[12:4];
  assign high_half = cmd_addr[2];

  // ACCESS RULES
  logic        planes_in_range;
  logic        tiles_in_range;
  logic        table_allowed;
  logic        stage_valid;
  logic [1:0]  stage_target;
  logic [8:0]  stage_entry;
  logic [31:0] stage_low;
  logic        stage_match;
  logic        run_refused;
  logic        size_refused;
  logic        table_refused;
  logic        command_error;

  assign planes_in_range = (planes != 7'd0) & (planes <= 7'(MAX_PLANES));
  assign tiles_in_range = (tiles != 6'd0) & (tiles <= 6'(MAX_TILES));
  assign table_allowed = ~run & idle & ~bist_active;
  assign stage_match = stage_valid & (stage_target == target) & (stage_entry == entry);

  assign run_refused = select_ctrl & cmd_write & cmd_wdata[0] & (~planes_in_range | ~tiles_in_range | bist_active);
  // Sizes change only when idle, because lanes read PLANES at every tile boundary while slots drain
  assign size_refused = (select_planes | select_tiles) & cmd_write & (run | ~idle);
  assign table_refused = select_table & (~table_allowed | (cmd_write & high_half & ~stage_match));
  assign command_error = ~(select_register | select_table) | run_refused | size_refused | table_refused;

  // COMMANDS
  logic        accept;
  logic        write_ctrl;
  logic        write_status;
  logic        write_planes;
  logic        write_tiles;
  logic        stage_load;
  logic        commit;
  logic        read_issue;

  assign accept = cmd_valid & ~command_error;
  assign write_ctrl = accept & cmd_write & select_ctrl;
  assign write_status = accept & cmd_write & select_status;
  assign write_planes = accept & cmd_write & select_planes;
  assign write_tiles = accept & cmd_write & select_tiles;
  assign stage_load = accept & cmd_write & select_table & ~high_half;
  assign commit = accept & cmd_write & select_table & high_half;
  assign read_issue = accept & ~cmd_write & select_table;

  // CONTROL AND STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= 1'b0;
      run_start <= 1'b0;
      planes <= 7'(RESET_PLANES);
      tiles <= 6'(RESET_TILES);
      frame_err <= 1'b0;
      tlast_err <= 1'b0;
      out_wait_seen <= 1'b0;
    end else begin
      run_start <= write_ctrl & cmd_wdata[0] & ~run;
      if (write_ctrl) begin
        run <= cmd_wdata[0];
      end
      if (write_planes) begin
        planes <= cmd_wdata[6:0];
      end
      if (write_tiles) begin
        tiles <= cmd_wdata[5:0];
      end
      if (frame_error) begin
        frame_err <= 1'b1;
      end else if (write_status && cmd_wdata[1]) begin
        frame_err <= 1'b0;
      end
      if (tlast_error) begin
        tlast_err <= 1'b1;
      end else if (write_status && cmd_wdata[3]) begin
        tlast_err <= 1'b0;
      end
      if (out_wait) begin
        out_wait_seen <= 1'b1;
      end else if (write_status && cmd_wdata[4]) begin
        out_wait_seen <= 1'b0;
      end
    end
  end

  // STAGING REGISTER
  logic stage_clk;

  tpr_clock_gate u_stage_clock_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (test_enable),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_low <= cmd_wdata;
    stage_target <= target;
    stage_entry <= entry;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= 1'b1;
    end else if (commit) begin
      stage_valid <= 1'b0;
    end
  end

  // TABLE REQUESTS
  // Address and write data come straight from the command and staging
  // registers, which hold until the response has been acknowledged. A
  // commit reaches the macro two edges after its command: these request
  // registers, then the table's own. Its response follows it down
  // write_pipe, so that it leaves in the cycle whose closing edge writes the
  // macro, and a core reset that drops the write drops the response too.
  logic [3:0] read_pipe;
  logic [1:0] write_pipe;

  assign table_addr = entry;
  assign table_din = {cmd_wdata, stage_low};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_men <= 1'b0;
      odd_men <= 1'b0;
      coef_men <= 1'b0;
      table_wen <= 1'b0;
      read_pipe <= 4'b0000;
      write_pipe <= 2'b00;
    end else begin
      even_men <= (commit | read_issue) & (target == TARGET_EVEN);
      odd_men <= (commit | read_issue) & (target == TARGET_ODD);
      coef_men <= (commit | read_issue) & (target == TARGET_COEF);
      table_wen <= commit;
      read_pipe <= {read_pipe[2:0], read_issue};
      write_pipe <= {write_pipe[0], commit};
    end
  end

  assign host_busy = cmd_valid | even_men | odd_men | coef_men | (|read_pipe);

  // RESPONSE
  logic [63:0] table_word;
  logic [31:0] register_word;

  always_comb begin
    case (target)
      TARGET_EVEN: table_word = even_dout_q;
      TARGET_ODD: table_word = odd_dout_q;
      default: table_word = coef_dout_q;
    endcase
  end

  always_comb begin
    register_word = 32'h0000_0000;
    if (select_ctrl) begin
      register_word[0] = run;
    end
    if (select_status) begin
      register_word[4:0] = {out_wait_seen, tlast_err, bist_active, frame_err, idle};
    end
    if (select_planes) begin
      register_word[6:0] = planes;
    end
    if (select_tiles) begin
      register_word[5:0] = tiles;
    end
    if (select_config) begin
      register_word[3:0] = 4'(LANES);
      register_word[7:4] = 4'(BANK_ORG);
      register_word[11:8] = REVISION;
    end
  end

  // Every other command takes effect at the edge that closes its own cycle,
  // the edge that takes its response.
  assign rsp_valid = (cmd_valid & ~read_issue & ~commit) | write_pipe[1] | read_pipe[3];
  assign rsp_err = cmd_valid & command_error;
  assign rsp_rdata = read_pipe[3] ? (high_half ? table_word[63:32] : table_word[31:0]) : register_word;

endmodule
