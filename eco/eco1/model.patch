--- a/tb/pte_model_pkg.sv
+++ b/tb/pte_model_pkg.sv
@@ -42,7 +42,26 @@
   localparam logic [11:0] ADDR_TEMPLATE_STORE  = 12'h400;
   localparam logic [11:0] ADDR_RING            = 12'h800;
 
-  localparam logic [31:0] ID_REVISION = 32'h0001_0000;
+  localparam logic [31:0] ID_REVISION = 32'h0002_0000;
+
+  // COUNTERS
+  // A register write of value takes it out of the counter in one clock, together with that clock's event.
+  function automatic int pulse_count_after(int count, int value, bit write, bit counted);
+    int next;
+    next = count + int'(counted);
+    if (write)
+      next -= value & 16'hFFFF;
+    return next & 16'hFFFF;
+  endfunction
+
+  function automatic int drop_count_after(int count, int value, bit write, bit counted);
+    int next;
+    next = count;
+    if (write)
+      next = next > (value & 16'hFFFF) ? next - (value & 16'hFFFF) : 0;
+    next += int'(counted);
+    return next > 16'hFFFF ? 16'hFFFF : next;
+  endfunction
 
   typedef struct packed {
     logic [9:0]  base;
