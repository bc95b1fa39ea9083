diff --git a/rtl/batken_tpr.sv b/rtl/batken_tpr.sv
index 2794b5f..b714c96 100644
--- a/rtl/batken_tpr.sv
+++ b/rtl/batken_tpr.sv
@@ -481,6 +481,7 @@ module batken_tpr
 
   // OUTPUT PACKER
   logic packer_busy;
+  logic out_wait;
 
   tpr_output_packer #(
     .LANES (LANES)
@@ -497,7 +498,8 @@ module batken_tpr
     .bp_tlast     (bp_tlast),
     .bp_tuser     (bp_tuser),
     .bp_tready    (bp_tready),
-    .busy         (packer_busy)
+    .busy         (packer_busy),
+    .out_wait     (out_wait)
   );
 
   // IDLE
@@ -668,6 +670,7 @@ module batken_tpr
     .bist_active (bist_active),
     .frame_error (frame_error),
     .tlast_error (tlast_error),
+    .out_wait    (out_wait),
     .run         (run),
     .run_start   (run_start),
     .planes      (planes),
diff --git a/rtl/batken_tpr_1l.sv b/rtl/batken_tpr_1l.sv
index 17ba8cf..bdb2749 100644
--- a/rtl/batken_tpr_1l.sv
+++ b/rtl/batken_tpr_1l.sv
@@ -43,7 +43,7 @@ module batken_tpr_1l
 );
 
   localparam int LANES = 1;
-  localparam logic [31:0] IDCODE_1L = 32'h1B7E_1001;
+  localparam logic [31:0] IDCODE_1L = 32'h2B7E_1001;
 
   // RESETS AND TEST CONTROLS
   logic core_rst_sync_n;
@@ -355,6 +355,7 @@ module batken_tpr_1l
 
   // OUTPUT PACKER
   logic packer_busy;
+  logic out_wait;
 
   tpr_output_packer #(
     .LANES (LANES)
@@ -371,7 +372,8 @@ module batken_tpr_1l
     .bp_tlast     (bp_tlast),
     .bp_tuser     (bp_tuser),
     .bp_tready    (bp_tready),
-    .busy         (packer_busy)
+    .busy         (packer_busy),
+    .out_wait     (out_wait)
   );
 
   // IDLE
@@ -543,6 +545,7 @@ module batken_tpr_1l
     .bist_active (bist_active),
     .frame_error (frame_error),
     .tlast_error (tlast_error),
+    .out_wait    (out_wait),
     .run         (run),
     .run_start   (run_start),
     .planes      (planes),
diff --git a/rtl/tpr_output_packer.sv b/rtl/tpr_output_packer.sv
index 8b6c614..bb507c4 100644
--- a/rtl/tpr_output_packer.sv
+++ b/rtl/tpr_output_packer.sv
@@ -14,7 +14,8 @@ module tpr_output_packer #(
   output logic                   bp_tlast,
   output logic                   bp_tuser,
   input  logic                   bp_tready,
-  output logic                   busy          // output or holding register full
+  output logic                   busy,         // output or holding register full
+  output logic                   out_wait      // a beat waited in the last cycle
 );
 
   // PAIRING
@@ -72,6 +73,17 @@ module tpr_output_packer #(
     end
   end
 
+  // WAIT AT THE PORT
+  // Registered here, beside the output register and the bp_* pins, so that
+  // bp_tready gains one short load; STATUS.OUT_WAIT is set a cycle later.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      out_wait <= 1'b0;
+    end else begin
+      out_wait <= bp_tvalid && !bp_tready;
+    end
+  end
+
   // Framing flags are reset so that no control output is unknown after reset
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
diff --git a/rtl/tpr_pkg.sv b/rtl/tpr_pkg.sv
index 138efe8..0528414 100644
--- a/rtl/tpr_pkg.sv
+++ b/rtl/tpr_pkg.sv
@@ -42,6 +42,6 @@ package tpr_pkg;
   localparam logic [3:0] IR_MBIST_CTRL = 4'h8;
   localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
   localparam logic [3:0] IR_BYPASS = 4'hF;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1B7E_0001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2B7E_0001;
 
 endpackage
diff --git a/rtl/tpr_regs.sv b/rtl/tpr_regs.sv
index 7ab680e..18edade 100644
--- a/rtl/tpr_regs.sv
+++ b/rtl/tpr_regs.sv
@@ -19,6 +19,7 @@ module tpr_regs
   input  logic        bist_active,
   input  logic        frame_error,
   input  logic        tlast_error,
+  input  logic        out_wait,
   output logic        run,
   output logic        run_start,
   output logic [6:0]  planes,
@@ -38,9 +39,11 @@ module tpr_regs
   localparam logic [1:0] TARGET_EVEN = 2'd0;
   localparam logic [1:0] TARGET_ODD = 2'd1;
   localparam logic [1:0] TARGET_COEF = 2'd2;
+  localparam logic [3:0] REVISION = 4'd2;
 
   logic        frame_err;
   logic        tlast_err;
+  logic        out_wait_seen;
 
   // DECODE
   logic        select_ctrl;
@@ -124,6 +127,7 @@ module tpr_regs
       tiles <= 6'(RESET_TILES);
       frame_err <= 1'b0;
       tlast_err <= 1'b0;
+      out_wait_seen <= 1'b0;
     end else begin
       run_start <= write_ctrl & cmd_wdata[0] & ~run;
       if (write_ctrl) begin
@@ -145,6 +149,11 @@ module tpr_regs
       end else if (write_status && cmd_wdata[3]) begin
         tlast_err <= 1'b0;
       end
+      if (out_wait) begin
+        out_wait_seen <= 1'b1;
+      end else if (write_status && cmd_wdata[4]) begin
+        out_wait_seen <= 1'b0;
+      end
     end
   end
 
@@ -218,7 +227,7 @@ module tpr_regs
       register_word[0] = run;
     end
     if (select_status) begin
-      register_word[3:0] = {tlast_err, bist_active, frame_err, idle};
+      register_word[4:0] = {out_wait_seen, tlast_err, bist_active, frame_err, idle};
     end
     if (select_planes) begin
       register_word[6:0] = planes;
@@ -229,6 +238,7 @@ module tpr_regs
     if (select_config) begin
       register_word[3:0] = 4'(LANES);
       register_word[7:4] = 4'(BANK_ORG);
+      register_word[11:8] = REVISION;
     end
   end
 
