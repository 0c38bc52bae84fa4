# ============================================================================
# command_crossing.patch  Commands kept through a core reset alone
# ============================================================================

--- a/rtl/wge_cmd_cdc.v
+++ b/rtl/wge_cmd_cdc.v
@@ -8,6 +8,7 @@
     // ring end
     input         ring_clk,
     input         ring_rst_n,
+    input         node_rst_n,
     input         load,
     input  [31:7] load_word,
     output        ready,
@@ -32,7 +33,8 @@
     wire held_clk;
 
     // The held word has no reset. A reset of either side clears both toggles,
-    // so a word left here is never taken.
+    // so a word left here is never taken, except the one command that the
+    // ring end keeps through a core reset (below).
     wge_clock_gate u_held_gate (
         .clk         (ring_clk),
         .enable      (load),
@@ -46,15 +48,47 @@
         .q   (word)
     );
 
+    // The ring end learns of a reset only through its synchronizer, two
+    // ring_clk edges after the reset falls, while the core end, on the faster
+    // clk, has already cleared its acknowledge. A command loaded at either of
+    // those two edges was answered 1 after the reset began. On a core reset
+    // alone the ring end keeps such a command through the reset (keep) and,
+    // at its first edge out of reset, toggles the request as a load would, so
+    // that the core takes the command once. The toggle stays 0 for the whole
+    // reset because a ring reset must drop the command: the ring node's reset
+    // clears keep, and the ring node's synchronizer and the ring end's see
+    // the same fall at most one edge apart, so a ring reset of three ring_clk
+    // cycles or more has cleared keep before the ring end leaves reset,
+    // whichever of them acts first. A kept command reads as pending, which
+    // refuses a write at that first edge.
+    reg load_last;
+    reg leaving;
+    reg keep;
+
+    always @(posedge ring_clk) begin
+        load_last <= load;
+        leaving   <= ~ring_rst_n;
+    end
+
+    always @(posedge ring_clk) begin
+        if (!node_rst_n) begin
+            keep <= 1'b0;
+        end else if (ring_rst_n) begin
+            keep <= load | load_last;
+        end
+    end
+
+    wire kept = keep & (~ring_rst_n | leaving);
+
     always @(posedge ring_clk) begin
         if (!ring_rst_n) begin
             request <= 1'b0;
-        end else if (load) begin
+        end else if (load | kept) begin
             request <= ~request;
         end
     end
 
-    assign pending = request ^ acknowledge_sync;
+    assign pending = (request ^ acknowledge_sync) | kept;
     assign ready   = ring_rst_n & ~pending;
 
     // ------------------------------------------------------------------------
--- a/rtl/wge_top.v
+++ b/rtl/wge_top.v
@@ -56,7 +56,9 @@
     );
 
     // Both ends of each crossing are reset by either reset, each end through
-    // its own synchronizer.
+    // its own synchronizer. The command crossing's ring end also takes the
+    // ring reset alone, so that on a core reset alone it can keep a command
+    // that it answered after the reset fell (wge_cmd_cdc).
     wire either_rst_n = rst_n & ring_rst_n;
 
     wge_reset_sync u_crossing_core_reset (
@@ -104,6 +106,7 @@
         .scan_en    (scan_en),
         .ring_clk   (ring_clk),
         .ring_rst_n (crossing_ring_rst_n),
+        .node_rst_n (node_rst_n),
         .load       (cmd_load),
         .load_word  (ring_in_data[31:7]),
         .ready      (cmd_ready),
