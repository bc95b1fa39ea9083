// Dumps the bench's design for power from the first beat taken at the stream input.
module tpr_power_dump;

  string vcd_file = "";
  bit    dumping = 1'b0;
  real   stream_start_ns = -1.0;
  real   stream_end_ns = -1.0;
  int    input_beats = 0;
  int    output_beats = 0;

  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      $fatal(1, "no +vcd=FILE given");
    end
    $dumpfile(vcd_file);
    $dumpvars(1, tb_batken_tpr.dut);
    $dumpoff;
  end

  // STREAM WINDOW
  // From the first rising edge that takes an input beat to the last one
  // that sends an output beat
  always @(posedge tb_batken_tpr.core_clk) begin
    if (tb_batken_tpr.core_rst_n === 1'b1 && tb_batken_tpr.fm_tvalid === 1'b1
        && tb_batken_tpr.fm_tready === 1'b1) begin
      input_beats++;
      if (!dumping) begin
        dumping = 1'b1;
        stream_start_ns = $realtime;
        $dumpon;
      end
    end
    if (tb_batken_tpr.core_rst_n === 1'b1 && tb_batken_tpr.bp_tvalid === 1'b1
        && tb_batken_tpr.bp_tready === 1'b1) begin
      output_beats++;
      stream_end_ns = $realtime;
    end
  end

  final begin
    $display("POWER dump_start_ns %0.3f", stream_start_ns);
    $display("POWER dump_end_ns %0.3f", $realtime);
    $display("POWER stream_start_ns %0.3f", stream_start_ns);
    $display("POWER stream_end_ns %0.3f", stream_end_ns);
    $display("POWER stream_beats %0d in %0d out", input_beats, output_beats);
  end

endmodule
