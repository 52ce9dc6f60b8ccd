--- a/rtl/ec_channel.sv
+++ b/rtl/ec_channel.sv
@@ -12,6 +12,7 @@
   input  logic check_clk,
   input  logic rst_n,
   input  logic scan_en,
+  input  logic test_mode,
   input  logic slot_start,
 
   // command stream, one cycle ahead of the channel entry
@@ -407,6 +408,7 @@
       .check_clk         (check_clk),
       .rst_n             (rst_n),
       .scan_en           (scan_en),
+      .test_mode         (test_mode),
       .pin_clk           (pin_clk),
       .read_clk          (read_clk),
       .product_clk       (product_clk),
--- a/rtl/ec_core.sv
+++ b/rtl/ec_core.sv
@@ -6,6 +6,7 @@
   input  logic clk,
   input  logic rst_n,
   input  logic scan_en,
+  input  logic test_mode,
 
   // west edge
   input  logic [SAMPLE_BITS-1:0] fe_rx_sample,
@@ -375,6 +376,7 @@
     .check_clk       (clk),
     .rst_n           (rst_n),
     .scan_en         (scan_en),
+    .test_mode       (test_mode),
     .symbol_write    (symbol_write),
     .symbol_port     (tx_port),
     .symbol_word     (symbol_word),
@@ -417,6 +419,7 @@
       .check_clk              (clk),
       .rst_n                  (rst_n),
       .scan_en                (scan_en),
+      .test_mode              (test_mode),
       .slot_start             (slot_cycle == '0),
       .group_first            (group_first),
       .group_last             (group_last),
--- a/rtl/ec_history.sv
+++ b/rtl/ec_history.sv
@@ -7,6 +7,7 @@
   input  logic check_clk,
   input  logic rst_n,
   input  logic scan_en,
+  input  logic test_mode,
 
   // symbol writes
   input  logic symbol_write,
@@ -264,6 +265,7 @@
     .check_clk       (check_clk),
     .rst_n           (rst_n),
     .scan_en         (scan_en),
+    .test_mode       (test_mode),
     .a_enable        (a_enable_low),
     .a_write         (a_write),
     .a_address       (a_address),
@@ -290,6 +292,7 @@
     .check_clk       (check_clk),
     .rst_n           (rst_n),
     .scan_en         (scan_en),
+    .test_mode       (test_mode),
     .a_enable        (a_enable_high),
     .a_write         (a_write),
     .a_address       (a_address),
--- a/rtl/ec_lane.sv
+++ b/rtl/ec_lane.sv
@@ -7,6 +7,7 @@
   input  logic check_clk,
   input  logic rst_n,
   input  logic scan_en,
+  input  logic test_mode,
 
   // group clocks from the channel
   input  logic pin_clk,
@@ -85,6 +86,7 @@
     .check_clk       (check_clk),
     .rst_n           (rst_n),
     .scan_en         (scan_en),
+    .test_mode       (test_mode),
     .a_enable        (a_enable),
     .a_write         (1'b1),
     .a_address       (a_address),
--- a/rtl/ec_sram.sv
+++ b/rtl/ec_sram.sv
@@ -5,6 +5,8 @@
   input  logic check_clk,
   input  logic rst_n,
   input  logic scan_en,
+  // in scan test the memory is held idle
+  input  logic test_mode,
 
   // functional port a: write-back, symbol writes and one history read a pass
   input  logic a_enable,
@@ -62,6 +64,20 @@
   assign a_bist_access = bist_enable & bist_a_access;
   assign b_bist_access = bist_enable & bist_b_access;
 
+  // while test_mode is high no enable reaches the macro, so no clock edge reads, writes or
+  // writes through, in scan shift and capture alike, and BIST_EN may change at any edge
+  logic memory_on;
+  logic a_memory_enable;
+  logic b_memory_enable;
+  logic a_bist_memory_enable;
+  logic b_bist_memory_enable;
+
+  assign memory_on = ~test_mode;
+  assign a_memory_enable = a_enable & memory_on;
+  assign b_memory_enable = b_enable & memory_on;
+  assign a_bist_memory_enable = a_bist_access & memory_on;
+  assign b_bist_memory_enable = b_bist_access & memory_on;
+
   ec_clock_gate u_gate_a (
     .clk         (clk),
     .enable      (a_enable | a_bist_access),
@@ -78,7 +94,7 @@
 
   RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
     .A_CLK       (a_clk),
-    .A_MEN       (a_enable),
+    .A_MEN       (a_memory_enable),
     .A_WEN       (a_enable & a_write),
     .A_REN       (a_enable & ~a_write),
     .A_ADDR      (a_address),
@@ -88,14 +104,14 @@
     .A_DLY       (1'b1),
     .A_BIST_CLK  (a_clk),
     .A_BIST_EN   (bist_enable),
-    .A_BIST_MEN  (a_bist_access),
+    .A_BIST_MEN  (a_bist_memory_enable),
     .A_BIST_WEN  (a_bist_access & bist_a_write),
     .A_BIST_REN  (a_bist_access & ~bist_a_write),
     .A_BIST_ADDR (bist_address),
     .A_BIST_DIN  (pattern),
     .A_BIST_BM   ({MEM_DATA_BITS{1'b1}}),
     .B_CLK       (b_clk),
-    .B_MEN       (b_enable),
+    .B_MEN       (b_memory_enable),
     .B_WEN       (1'b0),
     .B_REN       (b_enable),
     .B_ADDR      (b_address),
@@ -105,7 +121,7 @@
     .B_DLY       (1'b1),
     .B_BIST_CLK  (b_clk),
     .B_BIST_EN   (bist_enable),
-    .B_BIST_MEN  (b_bist_access),
+    .B_BIST_MEN  (b_bist_memory_enable),
     .B_BIST_WEN  (b_bist_access & bist_b_write),
     .B_BIST_REN  (b_bist_access & ~bist_b_write),
     .B_BIST_ADDR (bist_address),
@@ -136,7 +152,7 @@
   // compare with the cycle before it
   bist_enable_quiet: assert property (@(posedge check_clk) disable iff (!rst_n)
     (bist_enable != $past(bist_enable)) |->
-      !(a_enable || b_enable || a_bist_access || b_bist_access) &&
-      !$past(a_enable || b_enable || a_bist_access || b_bist_access));
+      !(a_memory_enable || b_memory_enable || a_bist_memory_enable || b_bist_memory_enable) &&
+      !$past(a_memory_enable || b_memory_enable || a_bist_memory_enable || b_bist_memory_enable));
 
 endmodule
--- a/rtl/harlane_ec.sv
+++ b/rtl/harlane_ec.sv
@@ -115,6 +115,7 @@
     .clk               (clk),
     .rst_n             (core_rst_n),
     .scan_en           (scan_en),
+    .test_mode         (test_mode),
     .fe_rx_sample      (fe_rx_sample),
     .fe_rx_port        (fe_rx_port),
     .fe_rx_valid       (fe_rx_valid),
