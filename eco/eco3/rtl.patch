diff -ruN a/rtl/graupel_pte.sv b/rtl/graupel_pte.sv
--- a/rtl/graupel_pte.sv
+++ b/rtl/graupel_pte.sv
@@ -88,6 +88,7 @@
   wire [1:0][23:0]   power;
   wire               env_valid;
   wire [1:0][15:0]   env;
+  wire               env_clip;
 
   pte_sample_in u_sample_in (
     .clk          (clk_core),
@@ -116,7 +117,8 @@
     .sample_q1    (sample_q1),
     .power        (power),
     .env_valid    (env_valid),
-    .env          (env)
+    .env          (env),
+    .clip         (env_clip)
   );
 
   // DETECTOR AND CAPTURE BUFFERS
@@ -494,6 +496,7 @@
     .sts_next_slot       (sts_next_slot),
     .sts_unsent          (sts_unsent),
     .sts_next_seq        (sts_next_seq),
+    .sts_clip            (env_clip),
     .cnt_pulse_write     (cnt_pulse_write),
     .cnt_drop_write      (cnt_drop_write),
     .cnt_value           (cnt_value),
diff -ruN a/rtl/pte_envelope.sv b/rtl/pte_envelope.sv
--- a/rtl/pte_envelope.sv
+++ b/rtl/pte_envelope.sv
@@ -16,7 +16,8 @@
 
   output logic [1:0][23:0]   power,        // I^2 + Q^2 per lane, one clock ahead of env
   output logic               env_valid,
-  output logic [1:0][15:0]   env
+  output logic [1:0][15:0]   env,
+  output logic               clip          // a saturated pair enters the last stage
 );
 
   logic product_valid;
@@ -25,6 +26,7 @@
   logic power_clk;
   logic env_clk;
   logic [3:0] shift_amount;
+  logic [1:0] saturated;
 
   // VALID PIPELINE
   always_ff @(posedge clk or negedge rst_n) begin
@@ -99,11 +101,14 @@
 
     // Stage 3: shift and saturate
     assign shifted = power[lane] >> shift_amount;
+    assign saturated[lane] = |shifted[23:16];
 
     always_ff @(posedge env_clk)
-      env[lane] <= (|shifted[23:16]) ? 16'hFFFF : shifted[15:0];
+      env[lane] <= saturated[lane] ? 16'hFFFF : shifted[15:0];
   end
 
+  assign clip = power_valid & (|saturated);
+
 endmodule
 
 `default_nettype wire
diff -ruN a/rtl/pte_regif.sv b/rtl/pte_regif.sv
--- a/rtl/pte_regif.sv
+++ b/rtl/pte_regif.sv
@@ -44,6 +44,7 @@
   input  wire  [5:0]        sts_next_slot,
   input  wire  [5:0]        sts_unsent,
   input  wire  [7:0]        sts_next_seq,
+  input  wire               sts_clip,
 
   output logic              cnt_pulse_write,
   output logic              cnt_drop_write,
@@ -62,11 +63,13 @@
   input  wire  [31:0]       ring_rdata
 );
 
+  // Revision 3 reads as this with bit 16 merged in after the read mux
   localparam logic [31:0] ID = {16'h0002, 12'h000, 4'(LANES)};
 
   logic        cross_req;         // request level, clk_reg to clk_core
   logic        cross_ack;         // acknowledge level, clk_core to clk_reg
   logic [31:0] core_rdata;        // read data, held for the host half
+  logic        clipped;           // STATUS bit 5: a saturated envelope pair since the last clear
 
   // ---------------------------------------------------------------------------------------------------------------
   // HOST HALF (clk_reg)
@@ -312,8 +315,18 @@
   end
 
   // READ DATA TO THE HOST HALF
-  logic core_rdata_clk;
-  logic core_rdata_load;
+  // Release 1.3 adds the ID revision and CLIPPED in metal after the read mux, so they are merged here too. A read
+  // of ID or STATUS is always a local access, so the merge never meets a template or ring read.
+  logic        core_rdata_clk;
+  logic        core_rdata_load;
+  logic        read_id;
+  logic        read_status;
+  logic [31:0] read_data;
+  logic [31:0] read_merge;
+
+  assign read_id     = (core_addr == 12'h000);
+  assign read_status = (core_addr == 12'h020);
+  assign read_merge  = {15'd0, read_id, 10'd0, read_status & clipped, 5'd0};
 
   assign core_rdata_load = finish & ~core_we;
 
@@ -324,15 +337,18 @@
     .gated_clk   (core_rdata_clk)
   );
 
-  always_ff @(posedge core_rdata_clk) begin
+  always_comb begin
     if (tmpl_req)
-      core_rdata <= tmpl_rdata;
+      read_data = tmpl_rdata;
     else if (ring_req)
-      core_rdata <= ring_rdata;
+      read_data = ring_rdata;
     else
-      core_rdata <= local_rdata;
+      read_data = local_rdata;
   end
 
+  always_ff @(posedge core_rdata_clk)
+    core_rdata <= read_data | read_merge;
+
   // ---------------------------------------------------------------------------------------------------------------
   // REGISTER FILE (clk_core)
   // ---------------------------------------------------------------------------------------------------------------
@@ -365,6 +381,20 @@
   assign cnt_drop_write  = config_write & (core_addr[5:0] == 6'h22);
   assign cnt_value       = core_wdata[15:0];
 
+  // CLIPPED
+  // The next state is written out, without a clock gate, because the spare cells that hold it have none. A clip
+  // in the clearing clock keeps the bit set.
+  logic clip_clear;
+
+  assign clip_clear = config_write & (core_addr[5:0] == 6'h20) & core_wdata[5];
+
+  always_ff @(posedge clk_core or negedge rst_n) begin
+    if (!rst_n)
+      clipped <= 1'b0;
+    else
+      clipped <= sts_clip | (clipped & ~clip_clear);
+  end
+
   // CONTROL
   always_ff @(posedge word_clk[1] or negedge rst_n) begin
     if (!rst_n) begin
