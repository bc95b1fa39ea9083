// Batken-TPR one-lane derivative with four wide sample banks.
module batken_tpr_1l
  import tpr_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic [63:0] fm_tdata,
  input  logic        fm_tvalid,
  input  logic        fm_tlast,
  input  logic        fm_tuser,
  output logic        fm_tready,

  output logic [63:0] bp_tdata,
  output logic        bp_tvalid,
  output logic        bp_tlast,
  output logic        bp_tuser,
  input  logic        bp_tready,

  input  logic        hclk,
  input  logic        hresetn,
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

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo
);

  localparam int LANES = 1;
  localparam logic [31:0] IDCODE_1L = 32'h2B7E_1001;

  // RESETS AND TEST CONTROLS
  logic core_rst_sync_n;
  logic test_rst_sync_n;
  logic test_enable;

  // The instantiated clock gates open on scan_en alone, as the inferred ones
  // do, so that with test_mode at 1 and scan_en at 0 every register loads as
  // in functional operation.
  assign test_enable = scan_en;

  tpr_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  tpr_reset_sync u_test_reset_sync (
    .clk       (tck),
    .rst_n_in  (trst_n),
    .test_mode (test_mode),
    .rst_n_out (test_rst_sync_n)
  );

  // The flow stitches the scan chains after placement.
  assign scan_out = 8'h00;

  // CONFIGURATION AND STATUS
  logic       run;
  logic       run_start;
  logic [6:0] planes;
  logic [5:0] tiles;
  logic       idle;
  logic       bist_active;

  // FRAME-MEMORY INTAKE
  logic        intake_enable;
  logic        beat_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic        beat_first;
  logic        beat_pop;

  tpr_stream_in u_stream_in (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .fm_tdata      (fm_tdata),
    .fm_tvalid     (fm_tvalid),
    .fm_tlast      (fm_tlast),
    .fm_tuser      (fm_tuser),
    .fm_tready     (fm_tready),
    .intake_enable (intake_enable),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_first    (beat_first),
    .beat_pop      (beat_pop)
  );

  // TILE WRITER
  logic [7:0]            a_men;
  logic [7:0]            a_wen;
  logic [8:0]            a_addr;
  logic [3:0][15:0]      a_din;
  logic [3:0]            slot_full;
  logic [3:0][4:0]       slot_tile;
  logic [3:0]            slot_first;
  logic [LANES-1:0]      done_valid;
  logic [LANES-1:0][1:0] done_slot;
  logic                  frame_error;
  logic                  tlast_error;
  logic                  writer_busy;

  tpr_tile_writer #(
    .LANES (LANES)
  ) u_tile_writer (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .run           (run),
    .tiles         (tiles),
    .bist_active   (bist_active),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_first    (beat_first),
    .beat_pop      (beat_pop),
    .intake_enable (intake_enable),
    .a_men         (a_men),
    .a_wen         (a_wen),
    .a_addr        (a_addr),
    .a_din         (a_din),
    .slot_full     (slot_full),
    .slot_tile     (slot_tile),
    .slot_first    (slot_first),
    .done_valid    (done_valid),
    .done_slot     (done_slot),
    .frame_error   (frame_error),
    .tlast_error   (tlast_error),
    .busy          (writer_busy)
  );

  // SAMPLE BANKS
  // Bank 2 * view + pair class. The writer enables the four row classes of a
  // view together, so class 2k stands for pair k.
  logic [3:0]       b_men;
  logic [3:0][8:0]  b_addr;
  logic [3:0][31:0] a_dout_q;
  logic [3:0][31:0] b_dout_q;

  logic             bist_en;
  logic             bist_bank_a_men;
  logic             bist_bank_b_men;
  logic             bist_channel_men;
  logic             bist_coef_men;
  logic             bist_wen;
  logic [8:0]       bist_addr;
  logic             bist_data;
  logic [31:0]      bist_bank_din;
  logic [63:0]      bist_table_din;

  assign bist_bank_din = {32{bist_data}};
  assign bist_table_din = {64{bist_data}};

  tpr_bank_512x32 u_bank_0 (
    .clk         (core_clk),
    .a_men       (a_men[0]),
    .a_wen       (a_wen[0]),
    .a_addr      (a_addr),
    .a_din       ({a_din[1], a_din[0]}),
    .a_dout_q    (a_dout_q[0]),
    .b_men       (b_men[0]),
    .b_addr      (b_addr[0]),
    .b_dout_q    (b_dout_q[0]),
    .bist_en     (bist_en),
    .a_bist_men  (bist_bank_a_men),
    .a_bist_wen  (bist_wen),
    .a_bist_addr (bist_addr),
    .a_bist_din  (bist_bank_din),
    .b_bist_men  (bist_bank_b_men),
    .b_bist_wen  (bist_wen),
    .b_bist_addr (bist_addr),
    .b_bist_din  (bist_bank_din)
  );

  tpr_bank_512x32 u_bank_1 (
    .clk         (core_clk),
    .a_men       (a_men[2]),
    .a_wen       (a_wen[2]),
    .a_addr      (a_addr),
    .a_din       ({a_din[3], a_din[2]}),
    .a_dout_q    (a_dout_q[1]),
    .b_men       (b_men[1]),
    .b_addr      (b_addr[1]),
    .b_dout_q    (b_dout_q[1]),
    .bist_en     (bist_en),
    .a_bist_men  (bist_bank_a_men),
    .a_bist_wen  (bist_wen),
    .a_bist_addr (bist_addr),
    .a_bist_din  (bist_bank_din),
    .b_bist_men  (bist_bank_b_men),
    .b_bist_wen  (bist_wen),
    .b_bist_addr (bist_addr),
    .b_bist_din  (bist_bank_din)
  );

  tpr_bank_512x32 u_bank_2 (
    .clk         (core_clk),
    .a_men       (a_men[4]),
    .a_wen       (a_wen[4]),
    .a_addr      (a_addr),
    .a_din       ({a_din[1], a_din[0]}),
    .a_dout_q    (a_dout_q[2]),
    .b_men       (b_men[2]),
    .b_addr      (b_addr[2]),
    .b_dout_q    (b_dout_q[2]),
    .bist_en     (bist_en),
    .a_bist_men  (bist_bank_a_men),
    .a_bist_wen  (bist_wen),
    .a_bist_addr (bist_addr),
    .a_bist_din  (bist_bank_din),
    .b_bist_men  (bist_bank_b_men),
    .b_bist_wen  (bist_wen),
    .b_bist_addr (bist_addr),
    .b_bist_din  (bist_bank_din)
  );

  tpr_bank_512x32 u_bank_3 (
    .clk         (core_clk),
    .a_men       (a_men[6]),
    .a_wen       (a_wen[6]),
    .a_addr      (a_addr),
    .a_din       ({a_din[3], a_din[2]}),
    .a_dout_q    (a_dout_q[3]),
    .b_men       (b_men[3]),
    .b_addr      (b_addr[3]),
    .b_dout_q    (b_dout_q[3]),
    .bist_en     (bist_en),
    .a_bist_men  (bist_bank_a_men),
    .a_bist_wen  (bist_wen),
    .a_bist_addr (bist_addr),
    .a_bist_din  (bist_bank_din),
    .b_bist_men  (bist_bank_b_men),
    .b_bist_wen  (bist_wen),
    .b_bist_addr (bist_addr),
    .b_bist_din  (bist_bank_din)
  );

  // BANK READER
  logic            head_valid;
  logic [3:0]      head_row;
  logic [4:0]      head_channel;
  logic [1:0]      head_slot;
  logic            result_credit;
  logic            grant;
  logic            sample_valid;
  logic [3:0][15:0] samples;

  tpr_bank_reader u_bank_reader (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .head_valid    (head_valid),
    .head_row      (head_row),
    .head_channel  (head_channel),
    .head_slot     (head_slot),
    .result_credit (result_credit),
    .grant         (grant),
    .sample_valid  (sample_valid),
    .samples       (samples),
    .b_men         (b_men),
    .b_addr        (b_addr),
    .b_dout_q      (b_dout_q)
  );

  // LANES
  logic [LANES-1:0]       lane_even_men;
  logic [LANES-1:0]       lane_odd_men;
  logic [LANES-1:0][8:0]  lane_table_addr;
  logic [63:0]            even_dout_q;
  logic [63:0]            odd_dout_q;
  logic [LANES-1:0]       coef_req;
  logic [LANES-1:0][5:0]  coef_plane;
  logic [LANES-1:0]       coef_valid;
  logic [63:0]            coef_data;
  logic [LANES-1:0]       result_valid;
  logic [LANES-1:0][31:0] result_word;
  logic [LANES-1:0]       result_first;
  logic [LANES-1:0]       result_last;
  logic [LANES-1:0]       result_pop;
  logic [LANES-1:0]       lane_busy;

  tpr_lane #(
    .LANE  (0),
    .LANES (LANES)
  ) u_lane_0 (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .test_enable   (test_enable),
    .run           (run),
    .run_start     (run_start),
    .planes        (planes),
    .slot_full     (slot_full),
    .slot_tile     (slot_tile),
    .slot_first    (slot_first),
    .done_valid    (done_valid[0]),
    .done_slot     (done_slot[0]),
    .even_men      (lane_even_men[0]),
    .odd_men       (lane_odd_men[0]),
    .table_addr    (lane_table_addr[0]),
    .even_dout_q   (even_dout_q),
    .odd_dout_q    (odd_dout_q),
    .coef_req      (coef_req[0]),
    .coef_plane    (coef_plane[0]),
    .coef_valid    (coef_valid[0]),
    .coef_data     (coef_data),
    .head_valid    (head_valid),
    .head_row      (head_row),
    .head_channel  (head_channel),
    .head_slot     (head_slot),
    .result_credit (result_credit),
    .grant         (grant),
    .sample_valid  (sample_valid),
    .samples       (samples),
    .result_valid  (result_valid[0]),
    .result_word   (result_word[0]),
    .result_first  (result_first[0]),
    .result_last   (result_last[0]),
    .result_pop    (result_pop[0]),
    .busy          (lane_busy[0])
  );

  // COEFFICIENT READER
  logic       reader_men;
  logic [5:0] reader_addr;
  logic [63:0] coef_dout_q;
  logic       reader_busy;

  tpr_coef_reader #(
    .LANES (LANES)
  ) u_coef_reader (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .lane_req     (coef_req),
    .lane_plane   (coef_plane),
    .lane_valid   (coef_valid),
    .lane_data    (coef_data),
    .table_men    (reader_men),
    .table_addr   (reader_addr),
    .table_dout_q (coef_dout_q),
    .busy         (reader_busy)
  );

  // OUTPUT PACKER
  logic packer_busy;
  logic out_wait;

  tpr_output_packer #(
    .LANES (LANES)
  ) u_output_packer (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .result_valid (result_valid),
    .result_word  (result_word),
    .result_first (result_first),
    .result_last  (result_last),
    .result_pop   (result_pop),
    .bp_tdata     (bp_tdata),
    .bp_tvalid    (bp_tvalid),
    .bp_tlast     (bp_tlast),
    .bp_tuser     (bp_tuser),
    .bp_tready    (bp_tready),
    .busy         (packer_busy),
    .out_wait     (out_wait)
  );

  // IDLE
  // Beats held in the intake skid buffer do not count, because with RUN at 0
  // the writer never takes them and the block would never read idle.
  always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
    if (!core_rst_sync_n) begin
      idle <= 1'b0;
    end else begin
      idle <= ~(writer_busy | (|lane_busy) | reader_busy | packer_busy);
    end
  end

  // TABLE REQUEST MUXES
  // Register access to the tables is allowed only with RUN at 0, IDLE at 1 and
  // no BIST, so it never meets a lane or coefficient read on the same port.
  logic        regs_even_men;
  logic        regs_odd_men;
  logic        regs_coef_men;
  logic        regs_table_wen;
  logic [8:0]  regs_table_addr;
  logic [63:0] regs_table_din;

  logic        even_req_men;
  logic        even_req_wen;
  logic [8:0]  even_req_addr;
  logic        odd_req_men;
  logic        odd_req_wen;
  logic [8:0]  odd_req_addr;
  logic        coef_req_men;
  logic        coef_req_wen;
  logic [5:0]  coef_req_addr;

  assign even_req_men = regs_even_men | lane_even_men[0];
  assign even_req_wen = regs_even_men & regs_table_wen;
  assign even_req_addr = regs_even_men ? regs_table_addr : lane_table_addr[0];

  assign odd_req_men = regs_odd_men | lane_odd_men[LANES-1];
  assign odd_req_wen = regs_odd_men & regs_table_wen;
  assign odd_req_addr = regs_odd_men ? regs_table_addr : lane_table_addr[LANES-1];

  assign coef_req_men = regs_coef_men | reader_men;
  assign coef_req_wen = regs_coef_men & regs_table_wen;
  assign coef_req_addr = regs_coef_men ? regs_table_addr[5:0] : reader_addr;

  // TABLES
  tpr_sram_512x64 u_table_even (
    .clk       (core_clk),
    .clear_n   (core_rst_sync_n),
    .req_men   (even_req_men),
    .req_wen   (even_req_wen),
    .req_addr  (even_req_addr),
    .req_din   (regs_table_din),
    .dout_q    (even_dout_q),
    .bist_en   (bist_en),
    .bist_men  (bist_channel_men),
    .bist_wen  (bist_wen),
    .bist_addr (bist_addr),
    .bist_din  (bist_table_din)
  );

  tpr_sram_512x64 u_table_odd (
    .clk       (core_clk),
    .clear_n   (core_rst_sync_n),
    .req_men   (odd_req_men),
    .req_wen   (odd_req_wen),
    .req_addr  (odd_req_addr),
    .req_din   (regs_table_din),
    .dout_q    (odd_dout_q),
    .bist_en   (bist_en),
    .bist_men  (bist_channel_men),
    .bist_wen  (bist_wen),
    .bist_addr (bist_addr),
    .bist_din  (bist_table_din)
  );

  tpr_sram_64x64 u_coef_table (
    .clk       (core_clk),
    .clear_n   (core_rst_sync_n),
    .req_men   (coef_req_men),
    .req_wen   (coef_req_wen),
    .req_addr  (coef_req_addr),
    .req_din   (regs_table_din),
    .dout_q    (coef_dout_q),
    .bist_en   (bist_en),
    .bist_men  (bist_coef_men),
    .bist_wen  (bist_wen),
    .bist_addr (bist_addr[5:0]),
    .bist_din  (bist_table_din)
  );

  // AHB SLAVE AND BRIDGE
  logic        bridge_req;
  logic [15:0] bridge_addr;
  logic        bridge_write;
  logic [31:0] bridge_wdata;
  logic        bridge_ack;
  logic [31:0] bridge_rdata;
  logic        bridge_err;

  tpr_ahb_slave u_ahb_slave (
    .clk           (hclk),
    .rst_n         (hresetn),
    .core_rst_n    (core_rst_sync_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hready    (ahb_hready),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .bridge_req    (bridge_req),
    .bridge_addr   (bridge_addr),
    .bridge_write  (bridge_write),
    .bridge_wdata  (bridge_wdata),
    .bridge_ack    (bridge_ack),
    .bridge_rdata  (bridge_rdata),
    .bridge_err    (bridge_err)
  );

  logic        cmd_valid;
  logic        cmd_write;
  logic [15:0] cmd_addr;
  logic [31:0] cmd_wdata;
  logic        rsp_valid;
  logic [31:0] rsp_rdata;
  logic        rsp_err;

  tpr_bridge_core u_bridge_core (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .bridge_req   (bridge_req),
    .bridge_addr  (bridge_addr),
    .bridge_write (bridge_write),
    .bridge_wdata (bridge_wdata),
    .bridge_ack   (bridge_ack),
    .bridge_rdata (bridge_rdata),
    .bridge_err   (bridge_err),
    .cmd_valid    (cmd_valid),
    .cmd_write    (cmd_write),
    .cmd_addr     (cmd_addr),
    .cmd_wdata    (cmd_wdata),
    .rsp_valid    (rsp_valid),
    .rsp_rdata    (rsp_rdata),
    .rsp_err      (rsp_err)
  );

  // REGISTERS
  logic host_busy;

  tpr_regs #(
    .LANES    (LANES),
    .BANK_ORG (1),
    .REVISION (4'd2)
  ) u_regs (
    .clk         (core_clk),
    .rst_n       (core_rst_sync_n),
    .test_enable (test_enable),
    .cmd_valid   (cmd_valid),
    .cmd_write   (cmd_write),
    .cmd_addr    (cmd_addr),
    .cmd_wdata   (cmd_wdata),
    .rsp_valid   (rsp_valid),
    .rsp_rdata   (rsp_rdata),
    .rsp_err     (rsp_err),
    .idle        (idle),
    .bist_active (bist_active),
    .frame_error (frame_error),
    .tlast_error (tlast_error),
    .out_wait    (out_wait),
    .run         (run),
    .run_start   (run_start),
    .planes      (planes),
    .tiles       (tiles),
    .host_busy   (host_busy),
    .even_men    (regs_even_men),
    .odd_men     (regs_odd_men),
    .coef_men    (regs_coef_men),
    .table_wen   (regs_table_wen),
    .table_addr  (regs_table_addr),
    .table_din   (regs_table_din),
    .even_dout_q (even_dout_q),
    .odd_dout_q  (odd_dout_q),
    .coef_dout_q (coef_dout_q)
  );

  // MEMORY BIST
  logic        mbist_start;
  logic        mbist_done;
  logic        mbist_refused;
  logic [6:0]  mbist_fail;

  tpr_mbist #(
    .BANKS      (4),
    .BANK_WIDTH (32)
  ) u_mbist (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .test_enable  (test_enable),
    .start        (mbist_start),
    .run          (run),
    .idle         (idle),
    .host_busy    (host_busy),
    .active       (bist_active),
    .done         (mbist_done),
    .refused      (mbist_refused),
    .fail         (mbist_fail),
    .bist_en      (bist_en),
    .bank_a_men   (bist_bank_a_men),
    .bank_b_men   (bist_bank_b_men),
    .channel_men  (bist_channel_men),
    .coef_men     (bist_coef_men),
    .wen          (bist_wen),
    .addr         (bist_addr),
    .data         (bist_data),
    .a_dout_q     (a_dout_q),
    .b_dout_q     (b_dout_q),
    .even_dout_q  (even_dout_q),
    .odd_dout_q   (odd_dout_q),
    .coef_dout_q  (coef_dout_q)
  );

  // TEST ACCESS PORT
  tpr_tap #(
    .FAIL_BITS (7),
    .IDCODE    (IDCODE_1L)
  ) u_tap (
    .tck           (tck),
    .rst_n         (test_rst_sync_n),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_refused (mbist_refused),
    .mbist_active  (bist_active),
    .mbist_fail    (mbist_fail)
  );

endmodule
