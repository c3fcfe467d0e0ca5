--- a/ncs_capture.sv
+++ b/ncs_capture.sv
@@ -24,6 +24,7 @@
 );
 
   logic        take;
+  logic        ready;
   logic [10:0] count;
   logic        last;
   logic        closing;
@@ -38,13 +39,16 @@
   logic [63:0] first_pair;
   logic [63:0] second_pair;
 
+  // The port drops with the reset itself, not at the next edge, so no sample
+  // is taken while the capture is cleared.
+  assign smp_ready = ready & rst_n;
   assign take = smp_valid & smp_ready;
   assign first_done = take && !cap_start && count[1:0] == 2'd1;
   assign word_done = take && !cap_start && count[1:0] == 2'd3;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      smp_ready <= 1'b0;
+      ready <= 1'b0;
       count <= '0;
       last <= 1'b0;
       closing <= 1'b0;
@@ -60,7 +64,7 @@
       closing <= 1'b0;
       cap_done <= closing;
       if (cap_start) begin
-        smp_ready <= 1'b1;
+        ready <= 1'b1;
         count <= '0;
         last <= 1'b0;
         pair_held <= 1'b0;
@@ -68,7 +72,7 @@
         count <= count + 1'b1;
         last <= (count == 11'd2046);
         if (last) begin
-          smp_ready <= 1'b0;
+          ready <= 1'b0;
           closing <= 1'b1;
         end
       end
@@ -86,7 +90,7 @@
 
       // cut: a held first pair goes out alone
       if (cap_abort) begin
-        smp_ready <= 1'b0;
+        ready <= 1'b0;
         if (!cap_start && (first_done || (pair_held && !word_done))) begin
           pair_held <= 1'b0;
           write_half <= 1'b1;
