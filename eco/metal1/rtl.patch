--- a/ncs_pkg.sv
+++ b/ncs_pkg.sv
@@ -40,4 +40,8 @@
   localparam logic [7:0] TAG_SEQUENCER = 8'd0;
   localparam logic [7:0] TAG_LINK      = 8'd1;
 
+  // revision in bits [9:6] of the sequencer's STATUS body: zero in releases
+  // 1.0 to 1.2, 3 in release 1.3 (a metal-only change, each bit from a tie)
+  localparam logic [3:0] REVISION = 4'd3;
+
 endpackage
--- a/ncs_seq.sv
+++ b/ncs_seq.sv
@@ -205,7 +205,7 @@
     end else begin
       case (push_index)
         3'd0: push_word = {RPT_STATUS, TAG_SEQUENCER, REPORT_STATUS_LENGTH};
-        default: push_word = {windows_done, 10'd0, cfg_passes_m1, 3'b000, status_bad};
+        default: push_word = {windows_done, 6'd0, REVISION, cfg_passes_m1, 3'b000, status_bad};
       endcase
     end
   end
