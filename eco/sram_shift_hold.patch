# ============================================================================
# sram_shift_hold.patch  SRAM chip enables held low in scan shift
# ============================================================================

--- a/rtl/wge_linebuf_ram.v
+++ b/rtl/wge_linebuf_ram.v
@@ -4,6 +4,7 @@
 
 module wge_linebuf_ram (
     input         clk,
+    input         scan_en,
     input         ce,
     input         we,
     input  [7:0]  address,
@@ -11,9 +12,13 @@
     output [31:0] read_data
 );
 
+    // The macro's chip enable is held low in scan shift, so that a load
+    // neither reads nor writes the macro. The write enable needs no gate,
+    // since the macro does nothing without its chip enable. In functional
+    // mode scan_en is 0 and the enable is the sequencer's.
     fakeram7_256x32 u_macro (
         .clk     (clk),
-        .ce_in   (ce),
+        .ce_in   (ce & ~scan_en),
         .we_in   (we),
         .addr_in (address),
         .wd_in   (write_data),
--- a/rtl/wge_store_ram.v
+++ b/rtl/wge_store_ram.v
@@ -4,6 +4,7 @@
 
 module wge_store_ram (
     input         clk,
+    input         scan_en,
     input         ce,
     input         we,
     input  [7:0]  address,
@@ -11,9 +12,13 @@
     output [63:0] read_data
 );
 
+    // The macro's chip enable is held low in scan shift, so that a load
+    // neither reads nor writes the macro. The write enable needs no gate,
+    // since the macro does nothing without its chip enable. In functional
+    // mode scan_en is 0 and the enable is the sequencer's.
     fakeram_256x64 u_macro (
         .clk     (clk),
-        .ce_in   (ce),
+        .ce_in   (ce & ~scan_en),
         .we_in   (we),
         .addr_in (address),
         .wd_in   (write_data),
--- a/rtl/wge_top.v
+++ b/rtl/wge_top.v
@@ -287,6 +287,7 @@
 
     wge_linebuf_ram u_linebuf0 (
         .clk        (clk),
+        .scan_en    (scan_en),
         .ce         (linebuf0_ce),
         .we         (linebuf0_we),
         .address    (linebuf0_address),
@@ -326,6 +327,7 @@
 
     wge_linebuf_ram u_linebuf1 (
         .clk        (clk),
+        .scan_en    (scan_en),
         .ce         (linebuf1_ce),
         .we         (linebuf1_we),
         .address    (linebuf1_address),
@@ -885,6 +887,7 @@
 
     wge_store_ram u_store0 (
         .clk        (clk),
+        .scan_en    (scan_en),
         .ce         (store_ce[0]),
         .we         (store_we[0]),
         .address    (store_address[7:0]),
@@ -894,6 +897,7 @@
 
     wge_store_ram u_store1 (
         .clk        (clk),
+        .scan_en    (scan_en),
         .ce         (store_ce[1]),
         .we         (store_we[1]),
         .address    (store_address[15:8]),
@@ -903,6 +907,7 @@
 
     wge_store_ram u_store2 (
         .clk        (clk),
+        .scan_en    (scan_en),
         .ce         (store_ce[2]),
         .we         (store_we[2]),
         .address    (store_address[23:16]),
