diff -ruN a/rtl/sss_record_output.v b/rtl/sss_record_output.v
--- a/rtl/sss_record_output.v	2026-12-26 09:00:24.669927399 +0000
+++ b/rtl/sss_record_output.v	2026-12-26 09:00:49.122422327 +0000
@@ -7,6 +7,7 @@
 
   input  wire        selector_valid,
   input  wire [26:0] selector_record,  // {last, no_site, pick, score, row, col}
+  input  wire        pick_adjusted,
   input  wire        selector_busy,
   output wire        selector_accept,
   input  wire        error_pending,
@@ -25,6 +26,7 @@
   reg       last;
   reg       no_site;
   reg       error;
+  reg       adjusted;
   reg [2:0] cause;
   reg [7:0] sequence_number;
 
@@ -79,6 +81,15 @@
     end
   end
 
+  // Reset, unlike the fields above, since the spare flop that holds it in the
+  // metal-only ECO takes the logic reset, and equivalence compares resets.
+  always @(posedge record_clk or negedge rst_n) begin
+    if (!rst_n)
+      adjusted <= 1'b0;
+    else
+      adjusted <= selector_accept & pick_adjusted;
+  end
+
   // SEQUENCE NUMBER
   // Counts outcomes. The field of a record is the count before its own outcome.
   wire outcome_end = load & (selector_accept ? selector_record[26] : 1'b1);
@@ -103,6 +114,6 @@
     end
   end
 
-  assign site_data = {13'd0, cause, record_sequence, 5'd0, error, no_site, last, 5'd0, pick, score, 1'b0, col, 1'b0, row};
+  assign site_data = {13'd0, cause, record_sequence, 4'd0, adjusted, error, no_site, last, 5'd0, pick, score, 1'b0, col, 1'b0, row};
 
 endmodule
diff -ruN a/rtl/sss_selector.v b/rtl/sss_selector.v
--- a/rtl/sss_selector.v	2026-12-26 09:00:24.669828213 +0000
+++ b/rtl/sss_selector.v	2026-12-26 09:09:26.348392435 +0000
@@ -18,6 +18,7 @@
 
   output reg         record_valid,
   output reg  [26:0] record,         // {last, no_site, pick, score, row, col}
+  output reg         pick_adjusted,  // site count 0 or above 8
   input  wire        record_accept,
   output wire        busy
 );
@@ -186,9 +187,21 @@
     .gated_clk   (fields_clk)
   );
 
+  // A site count of 0 asks for eight picks, as every count above 8 does.
+  wire count_in_range = (site_count_in != 4'd0) & (site_count_in <= 4'd8);
+
   always @(posedge fields_clk) begin
     divert_coef <= divert_coef_in;
-    pick_limit <= (site_count_in > 4'd8) ? 4'd8 : site_count_in;
+    pick_limit <= count_in_range ? site_count_in : 4'd8;
+  end
+
+  // Reset, unlike the other fields, since the spare flop that holds it in the
+  // metal-only ECO takes the logic reset, and equivalence compares resets.
+  always @(posedge fields_clk or negedge rst_n) begin
+    if (!rst_n)
+      pick_adjusted <= 1'b0;
+    else
+      pick_adjusted <= ~count_in_range;
   end
 
   // EXCLUSION RADIUS SQUARE
@@ -236,15 +249,8 @@
           if (insert)
             insert_count <= insert_count + 7'd1;
           if (all_inserted) begin
-            if (pick_limit == 4'd0) begin
-              if (record_free) begin
-                record_valid <= 1'b1;
-                state <= STATE_IDLE;
-              end
-            end else begin
-              state <= STATE_SELECT;
-              phase_count <= 4'd0;
-            end
+            state <= STATE_SELECT;
+            phase_count <= 4'd0;
           end
         end
         STATE_SELECT: begin
@@ -305,11 +311,10 @@
 
   wire decide_record = (state == STATE_DECIDE) & decide_go & (held_valid | ~found);
   wire flush_record = (state == STATE_FLUSH) & record_free;
-  wire empty_record = (state == STATE_COLLECT) & all_inserted & (pick_limit == 4'd0) & record_free;
 
   sss_clock_gate u_gate_record (
     .clk         (clk),
-    .enable      (decide_record | flush_record | empty_record),
+    .enable      (decide_record | flush_record),
     .test_enable (scan_en),
     .gated_clk   (record_clk)
   );
diff -ruN a/rtl/sss_top.v b/rtl/sss_top.v
--- a/rtl/sss_top.v	2026-12-26 09:00:24.669981010 +0000
+++ b/rtl/sss_top.v	2026-12-26 09:00:49.124178963 +0000
@@ -221,6 +221,7 @@
   wire        selector_record_valid;
   wire [26:0] selector_record;
   wire        selector_accept;
+  wire        pick_adjusted;
 
   sss_selector u_selector (
     .clk                 (clk),
@@ -237,6 +238,7 @@
     .score_high          (score_high),
     .record_valid        (selector_record_valid),
     .record              (selector_record),
+    .pick_adjusted       (pick_adjusted),
     .record_accept       (selector_accept),
     .busy                (selector_busy)
   );
@@ -248,6 +250,7 @@
     .scan_en         (scan_en),
     .selector_valid  (selector_record_valid),
     .selector_record (selector_record),
+    .pick_adjusted   (pick_adjusted),
     .selector_busy   (selector_busy),
     .selector_accept (selector_accept),
     .error_pending   (error_pending),
