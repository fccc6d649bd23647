--- a/rtl/sca_lane.sv
+++ b/rtl/sca_lane.sv
@@ -113,8 +113,8 @@
     end
   end
 
-  // Word attributes, used when the word is read. Revision B gates the D
-  // input of decay_enable_q with repeat_q's D input.
+  // Word attributes, used when the word is read. A hop that repeats the same
+  // sounding occasion is not decayed.
   logic            decay_enable_q;
   /* verilator lint_off UNUSEDSIGNAL */
   (* keep *) logic repeat_q;
@@ -123,7 +123,7 @@
   logic [3:0]      factor_q;
 
   always_ff @(posedge clk) begin
-    decay_enable_q <= issue_decay_enable;
+    decay_enable_q <= issue_decay_enable && !issue_repeat;
     repeat_q       <= issue_repeat;
     clear_q        <= issue_clear;
     factor_q       <= issue_factor;
--- a/rtl/sca_registers.sv
+++ b/rtl/sca_registers.sv
@@ -42,10 +42,8 @@
   logic [4:0][3:0] factor_q;
   logic [4:0][7:0] window_q;
 
-  // Revision B hooks, unloaded in revision A
-  /* verilator lint_off UNUSEDSIGNAL */
+  // Accumulator saturation
   (* keep *) logic saturation_any_q;
-  /* verilator lint_on UNUSEDSIGNAL */
   (* keep *) logic status_sat_q;
 
   // Decode the word offset. Byte address bits 1 and 0 are not carried.
@@ -113,7 +111,7 @@
     end else begin
       format_error_q <= event_format_error | (format_error_q & ~status_clear[0]);
       marker_error_q <= event_marker_error | (marker_error_q & ~status_clear[1]);
-      status_sat_q   <= status_sat_q & ~status_clear[2];
+      status_sat_q   <= saturation_any_q | (status_sat_q & ~status_clear[2]);
     end
   end
 
