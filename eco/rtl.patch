--- a/rtl/azeq_top.sv
+++ b/rtl/azeq_top.sv
@@ -84,10 +84,7 @@
   logic [3:0]       tap_error;
   logic [3:0]       sts_line_error;
 
-  // only channel 0's line count is used
-  // verilator lint_off UNUSEDSIGNAL
   logic [3:0][5:0]  line_count;
-  // verilator lint_on UNUSEDSIGNAL
 
   assign in_tdata  = {in3_tdata, in2_tdata, in1_tdata, in0_tdata};
   assign in_tvalid = {in3_tvalid, in2_tvalid, in1_tvalid, in0_tvalid};
@@ -126,19 +123,33 @@
   logic [15:0]  fit_cycles;
 
   // burst position resync
+  // Every partition's line count is loaded from channel 0's once a burst, when channel 0
+  // reaches line 32. When channel 0 reaches line 62, the counts are loaded once more, with 62,
+  // if channel 1, 2 or 3 then disagrees with it, so that a channel that lost or gained a line
+  // after line 32 starts the next burst with channel 0. The load's value follows at_end_q,
+  // which is set in the same cycle as the load.
   logic [5:0] reference_line_q;
   logic       at_middle_q;
+  logic       at_end_q;
   logic       sync_load_q;
+  logic       disagree;
+  logic [5:0] sync_count;
+
+  assign disagree = line_count[1] != 6'd62 || line_count[2] != 6'd62 || line_count[3] != 6'd62;
+  assign sync_count = {1'b1, {4{at_end_q}}, 1'b0};
 
   always_ff @(posedge core_clk or negedge core_reset_n) begin
     if (!core_reset_n) begin
       reference_line_q <= '0;
       at_middle_q      <= 1'b0;
+      at_end_q         <= 1'b0;
       sync_load_q      <= 1'b0;
     end else begin
       reference_line_q <= line_count[0];
       at_middle_q      <= reference_line_q == 6'd32;
-      sync_load_q      <= reference_line_q == 6'd32 && !at_middle_q;
+      at_end_q         <= reference_line_q == 6'd62;
+      sync_load_q      <= reference_line_q == 6'd32 && !at_middle_q
+                       || reference_line_q == 6'd62 && !at_end_q && disagree;
     end
   end
 
@@ -166,7 +177,7 @@
     .cfg_tap_shift  (cfg_tap_shift),
     .sts_line_error (sts_line_error[0]),
     .line_count     (line_count[0]),
-    .sync_count     (6'd32),
+    .sync_count     (sync_count),
     .sync_load      (sync_load_q),
     .scan_en        (scan_en),
     .test_mode      (test_mode),
@@ -197,7 +208,7 @@
     .cfg_tap_shift  (cfg_tap_shift),
     .sts_line_error (sts_line_error[1]),
     .line_count     (line_count[1]),
-    .sync_count     (6'd32),
+    .sync_count     (sync_count),
     .sync_load      (sync_load_q),
     .scan_en        (scan_en),
     .test_mode      (test_mode),
@@ -228,7 +239,7 @@
     .cfg_tap_shift  (cfg_tap_shift),
     .sts_line_error (sts_line_error[2]),
     .line_count     (line_count[2]),
-    .sync_count     (6'd32),
+    .sync_count     (sync_count),
     .sync_load      (sync_load_q),
     .scan_en        (scan_en),
     .test_mode      (test_mode),
@@ -259,7 +270,7 @@
     .cfg_tap_shift  (cfg_tap_shift),
     .sts_line_error (sts_line_error[3]),
     .line_count     (line_count[3]),
-    .sync_count     (6'd32),
+    .sync_count     (sync_count),
     .sync_load      (sync_load_q),
     .scan_en        (scan_en),
     .test_mode      (test_mode),
