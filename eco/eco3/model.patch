--- a/tb/pte_model_pkg.sv
+++ b/tb/pte_model_pkg.sv
@@ -42,7 +42,10 @@
   localparam logic [11:0] ADDR_TEMPLATE_STORE  = 12'h400;
   localparam logic [11:0] ADDR_RING            = 12'h800;
 
-  localparam logic [31:0] ID_REVISION = 32'h0002_0000;
+  localparam logic [31:0] ID_REVISION = 32'h0003_0000;
+
+  // STATUS BITS
+  localparam int STATUS_CLIPPED = 5;
 
   // COUNTERS
   // A register write of value takes it out of the counter in one clock, together with that clock's event.
@@ -84,6 +87,81 @@
     return shift > 8 ? 8 : shift;
   endfunction
 
+  // A sample clips when its shifted I^2 + Q^2 is above 0xFFFF, the value that the envelope saturates to.
+  function automatic bit clips(int i, int q, int shift);
+    return ((i * i + q * q) >> effective_shift(shift)) > 65535;
+  endfunction
+
+  // CLIPPED
+  // Times are clk_core clocks as the bench counts them. A clipped pair that is on the sample port in clock c sets
+  // CLIPPED at an edge from c + 1 to c + CLIP_DELAY. An access whose request rose in clock first and whose
+  // acknowledge was seen in clock last is done by the core half at an edge from first + 1 to last. A clearing
+  // write clears what was set before its edge and keeps a clip taken at that edge. A pair that the block may
+  // have ignored, because its reset was still being released, can set the bit but need not.
+  localparam int CLIP_DELAY = 8;
+
+  class clip_status;
+    longint clips[$];      // clocks of the clipped pairs since the last core reset
+    bit taken[$];          // the block surely took that pair
+    bit cleared;           // a write has surely cleared
+    longint clear_first;   // request clock of the last such write
+    bit touched;           // a write may have cleared, aborted ones included
+    longint touch_last;    // acknowledge clock of the last such write
+
+    function new();
+      reset();
+    endfunction
+
+    function void reset();
+      clips.delete();
+      taken.delete();
+      cleared = 0;
+      clear_first = 0;
+      touched = 0;
+      touch_last = 0;
+    endfunction
+
+    function void clip(longint c, bit sure = 1);
+      clips.push_back(c);
+      taken.push_back(sure);
+    endfunction
+
+    function void clear(longint first, longint last, bit sure);
+      if (sure) begin
+        cleared = 1;
+        clear_first = first;
+        while (clips.size() > 1 && clips[1] + CLIP_DELAY <= first) begin
+          void'(clips.pop_front());
+          void'(taken.pop_front());
+        end
+      end
+      touched = 1;
+      touch_last = last;
+    endfunction
+
+    // The last clipped pair in clock c or earlier, or -1.
+    function longint latest(longint c, bit sure);
+      for (int n = clips.size() - 1; n >= 0; n--)
+        if (clips[n] <= c && (taken[n] || !sure))
+          return clips[n];
+      return -1;
+    endfunction
+
+    // A read can see the bit set when a clip may have reached it and no sure clear came surely after that clip.
+    function bit may_read_set(longint last);
+      longint c;
+      c = latest(last, 0);
+      return c >= 0 && (!cleared || c + CLIP_DELAY > clear_first);
+    endfunction
+
+    // A read must see it set when a clip surely reached it after every write that may have cleared.
+    function bit must_read_set(longint first);
+      longint c;
+      c = latest(first - CLIP_DELAY, 1);
+      return c >= 0 && (!touched || c >= touch_last);
+    endfunction
+  endclass
+
   // TEMPLATE STORE
   class mask_store;
     int upper[MASK_SAMPLES];
