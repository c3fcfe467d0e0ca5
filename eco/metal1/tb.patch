--- a/ncs_tb.sv
+++ b/ncs_tb.sv
@@ -42,6 +42,10 @@
   localparam logic [1:0] CAPTURE_CUT = 2'b01;
   localparam logic [1:0] WINDOW_CUT = 2'b10;
 
+  // Revision in bits [9:6] of a sequencer STATUS body. The bench keeps its own
+  // value instead of the package's, so that a wrong tie fails every STATUS.
+  localparam logic [3:0] REVISION = 4'd3;
+
   // smp_ready falls within this many clk cycles of an ABORT header taken into
   // an empty command FIFO during a capture
   localparam int ABORT_READY_LIMIT = 8;
@@ -385,7 +389,7 @@
     logic [31:0] words[$];
     string name;
     words.push_back(header(RPT_STATUS, 8'd0, 16'd1));
-    words.push_back({16'(windows), 10'd0, 2'(passes - 1), 3'd0, bad});
+    words.push_back({16'(windows), 6'd0, REVISION, 2'(passes - 1), 3'd0, bad});
     name = $sformatf("STATUS of %0d passes and %0d windows", passes, windows);
     if (bad)
       name = {name, " with the bad-command flag"};
@@ -2278,7 +2282,7 @@
       if (!wrong)
         wrong = collected[collected.size() - 2].words.size() != 2
                 || collected[collected.size() - 2].words[0] !== header(RPT_STATUS, 8'd0, 16'd1)
-                || collected[collected.size() - 2].words[1] !== {16'd0, 10'd0, 2'd3, 4'd0}
+                || collected[collected.size() - 2].words[1] !== {16'd0, 6'd0, REVISION, 2'd3, 4'd0}
                 || !is_ack(collected[collected.size() - 1].words, 2'b00, 4, 0);
       if (wrong)
         fail($sformatf("main reset between a window cut and its ACK: expected the padded RESULT, maybe a padded ACK, a STATUS and a clear ACK, seen %s",
