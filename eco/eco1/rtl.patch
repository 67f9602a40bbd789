diff -ruN a/rtl/graupel_pte.sv b/rtl/graupel_pte.sv
--- a/rtl/graupel_pte.sv
+++ b/rtl/graupel_pte.sv
@@ -70,6 +70,9 @@
   wire [1:0]       sts_buffer_busy;
   wire [15:0]      sts_pulse_count;
   wire [15:0]      sts_drop_count;
+  wire             cnt_pulse_write;
+  wire             cnt_drop_write;
+  wire [15:0]      cnt_value;
   wire             sts_engine_busy;
   wire             sts_report_busy;
   wire [5:0]       sts_next_slot;
@@ -154,6 +157,9 @@
     .sts_buffer_busy     (sts_buffer_busy),
     .sts_pulse_count     (sts_pulse_count),
     .sts_drop_count      (sts_drop_count),
+    .cnt_pulse_write     (cnt_pulse_write),
+    .cnt_drop_write      (cnt_drop_write),
+    .cnt_value           (cnt_value),
     .job_valid           (job_valid),
     .job_ready           (job_ready),
     .job_start           (job_start),
@@ -488,6 +494,9 @@
     .sts_next_slot       (sts_next_slot),
     .sts_unsent          (sts_unsent),
     .sts_next_seq        (sts_next_seq),
+    .cnt_pulse_write     (cnt_pulse_write),
+    .cnt_drop_write      (cnt_drop_write),
+    .cnt_value           (cnt_value),
     .tmpl_req            (tmpl_req),
     .tmpl_we             (tmpl_we),
     .tmpl_addr           (tmpl_addr),
diff -ruN a/rtl/pte_detector.sv b/rtl/pte_detector.sv
--- a/rtl/pte_detector.sv
+++ b/rtl/pte_detector.sv
@@ -21,6 +21,9 @@
   output logic [1:0]        sts_buffer_busy,
   output logic [15:0]       sts_pulse_count,
   output logic [15:0]       sts_drop_count,
+  input  wire               cnt_pulse_write,
+  input  wire               cnt_drop_write,
+  input  wire  [15:0]       cnt_value,
 
   output logic              job_valid,
   input  wire               job_ready,
@@ -432,20 +435,30 @@
 
   // COUNTERS
   // Both gates also open while rst_n is low, so that a simulation that starts in reset, where rst_n never falls,
-  // still clears the counters.
-  logic pulse_clk;
-  logic drop_clk;
+  // still clears the counters. A gate opens for its event or a register write, so without a write the next
+  // count is the count plus one. A write takes the written value out of the count in the same clock as that
+  // clock's event. The difference and the comparison are formed side by side, to keep the path from the
+  // register crossing short.
+  logic        pulse_clk;
+  logic        drop_clk;
+  logic [15:0] pulse_less;
+  logic [16:0] drop_less;         // count less the value plus the event, with the carry out
+  logic        drop_floor;        // the value exceeds the count
+
+  assign pulse_less = sts_pulse_count - cnt_value + 16'(open_capture);
+  assign drop_less  = {1'b0, sts_drop_count} - {1'b0, cnt_value} + 17'(drop_pulse);
+  assign drop_floor = sts_drop_count < cnt_value;
 
   pte_clock_gate u_pulse_gate (
     .clk         (clk),
-    .enable      (open_capture | ~rst_n),
+    .enable      (open_capture | cnt_pulse_write | ~rst_n),
     .test_enable (scan_en),
     .gated_clk   (pulse_clk)
   );
 
   pte_clock_gate u_drop_gate (
     .clk         (clk),
-    .enable      ((drop_pulse & (sts_drop_count != 16'hFFFF)) | ~rst_n),
+    .enable      ((drop_pulse & (sts_drop_count != 16'hFFFF)) | cnt_drop_write | ~rst_n),
     .test_enable (scan_en),
     .gated_clk   (drop_clk)
   );
@@ -453,6 +466,8 @@
   always_ff @(posedge pulse_clk or negedge rst_n) begin
     if (!rst_n)
       sts_pulse_count <= 16'd0;
+    else if (cnt_pulse_write)
+      sts_pulse_count <= pulse_less;
     else
       sts_pulse_count <= sts_pulse_count + 16'd1;
   end
@@ -460,8 +475,14 @@
   always_ff @(posedge drop_clk or negedge rst_n) begin
     if (!rst_n)
       sts_drop_count <= 16'd0;
-    else
+    else if (!cnt_drop_write)
       sts_drop_count <= sts_drop_count + 16'd1;
+    else if (drop_floor)
+      sts_drop_count <= 16'(drop_pulse);
+    else if (drop_less[16])
+      sts_drop_count <= 16'hFFFF;
+    else
+      sts_drop_count <= drop_less[15:0];
   end
 
 endmodule
diff -ruN a/rtl/pte_regif.sv b/rtl/pte_regif.sv
--- a/rtl/pte_regif.sv
+++ b/rtl/pte_regif.sv
@@ -45,6 +45,10 @@
   input  wire  [5:0]        sts_unsent,
   input  wire  [7:0]        sts_next_seq,
 
+  output logic              cnt_pulse_write,
+  output logic              cnt_drop_write,
+  output logic [15:0]       cnt_value,
+
   output logic              tmpl_req,
   output logic              tmpl_we,
   output logic [9:0]        tmpl_addr,
@@ -58,7 +62,7 @@
   input  wire  [31:0]       ring_rdata
 );
 
-  localparam logic [31:0] ID = {16'h0001, 12'h000, 4'(LANES)};
+  localparam logic [31:0] ID = {16'h0002, 12'h000, 4'(LANES)};
 
   logic        cross_req;         // request level, clk_reg to clk_core
   logic        cross_ack;         // acknowledge level, clk_core to clk_reg
@@ -355,6 +359,12 @@
     );
   end
 
+  // COUNTER WRITES
+  // Done by the counters themselves, which take the written value out of their count
+  assign cnt_pulse_write = config_write & (core_addr[5:0] == 6'h21);
+  assign cnt_drop_write  = config_write & (core_addr[5:0] == 6'h22);
+  assign cnt_value       = core_wdata[15:0];
+
   // CONTROL
   always_ff @(posedge word_clk[1] or negedge rst_n) begin
     if (!rst_n) begin
