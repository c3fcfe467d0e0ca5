--- a/ncs_capture.sv
+++ b/ncs_capture.sv
@@ -24,6 +24,7 @@
 );
 
   logic        take;
+  logic        ready;
   logic [10:0] count;
   logic        last;
   logic        closing;
@@ -32,11 +33,14 @@
   logic [7:0]  write_row;
   logic [63:0] write_word;
 
+  // The port drops with the reset itself, not at the next edge, so no sample
+  // is taken while the capture is cleared.
+  assign smp_ready = ready & rst_n;
   assign take = smp_valid & smp_ready;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      smp_ready <= 1'b0;
+      ready <= 1'b0;
       count <= '0;
       last <= 1'b0;
       closing <= 1'b0;
@@ -47,14 +51,14 @@
       closing <= 1'b0;
       cap_done <= closing;
       if (cap_start) begin
-        smp_ready <= 1'b1;
+        ready <= 1'b1;
         count <= '0;
         last <= 1'b0;
       end else if (take) begin
         count <= count + 1'b1;
         last <= (count == 11'd2046);
         if (last) begin
-          smp_ready <= 1'b0;
+          ready <= 1'b0;
           closing <= 1'b1;
         end
         if (count[0]) begin
@@ -62,7 +66,7 @@
         end
       end
       if (cap_abort) begin
-        smp_ready <= 1'b0;
+        ready <= 1'b0;
       end
     end
   end
--- a/ncs_link.sv
+++ b/ncs_link.sv
@@ -5,7 +5,9 @@
 // Both framers are reset by the fabric reset alone, so they stay framed through
 // a main-domain reset: the rest of a cut command packet is dropped, a cut report
 // packet is padded with zero words, and a link STATUS packet follows at the next
-// report packet boundary once the main domain is back.
+// report packet boundary once the main domain is back. The other domain's reset
+// reaches a framer or the sequencer only through one sampling flop, while the
+// port handshakes and the report FIFO's output stop as a reset asserts.
 
 module ncs_link
   import ncs_pkg::*;
@@ -45,6 +47,7 @@
   logic [FAB_HOLD-1:0]     fab_hold;
   logic                    fab_fifo_rst_n;
   logic [1:0]              fab_up;
+  logic                    main_seen_n;
   logic                    main_down;
   logic                    main_up;
   logic                    main_fifo_sync_n;
@@ -59,11 +62,13 @@
   logic                    cmd_drop;
   logic                    cmd_drop_next;
   logic                    cmd_cut;
+  logic                    cmd_open;
 
   logic                    rq_valid;
   logic [31:0]             rq_data;
   logic                    rq_take;
   logic                    slot_free;
+  logic                    rpt_full;
   logic                    at_boundary;
   logic [15:0]             rpt_left;
   logic [15:0]             rpt_left_next;
@@ -125,22 +130,33 @@
   // test mode takes the FIFO resets straight from the ports
   assign fab_fifo_rst_n = fab_fifo_sync_n & (fab_hold[FAB_HOLD-1] | test_mode);
   assign main_fifo_rst_n = main_fifo_sync_n & (main_hold[MAIN_HOLD-1] | test_mode);
-  assign fab_in_reset = !main_fifo_rst_n;
+
+  // fabric reset as seen from the main side
+  // The FIFO reset asserts at any time, so the sequencer takes it from the last
+  // hold flop alone, which every state bit then sees with the same value. It
+  // falls at the same edge as the FIFO reset.
+  assign fab_in_reset = test_mode ? !main_fifo_sync_n : !main_hold[MAIN_HOLD-1];
 
   // main domain reset as seen from the fabric
-  // The two fabric synchronizers can release a cycle apart after a fabric reset,
-  // so a main reset counts only once the fabric has run for two cycles.
+  // A main reset asserts at any time, so the framers and the link status read
+  // it through one flop. The two fabric synchronizers can release a cycle
+  // apart after a fabric reset, so a main reset counts only once the fabric
+  // has run for two cycles.
+  always_ff @(posedge fab_clk) begin
+    main_seen_n <= fab_fifo_sync_n;
+  end
+
   always_ff @(posedge fab_clk) begin
     if (!fab_rst_n) begin
       fab_up <= '0;
       main_up <= 1'b0;
     end else begin
       fab_up <= {fab_up[0], 1'b1};
-      main_up <= fab_fifo_sync_n;
+      main_up <= main_seen_n;
     end
   end
 
-  assign main_down = fab_up[1] & !fab_fifo_sync_n;
+  assign main_down = fab_up[1] & !main_seen_n;
 
   // crossing FIFOs
   ncs_async_fifo #(
@@ -176,6 +192,9 @@
   );
 
   // command framer
+  // Ready drops with either reset itself, so no word is taken at an edge where
+  // the command FIFO is already cleared.
+  assign cmd_ready = cmd_open & fab_fifo_rst_n;
   assign cmd_accept = cmd_valid & cmd_ready;
   assign cmd_push = cmd_accept & !cmd_drop;
 
@@ -203,21 +222,27 @@
     if (!fab_rst_n) begin
       cmd_left <= '0;
       cmd_drop <= 1'b0;
-      cmd_ready <= 1'b0;
+      cmd_open <= 1'b0;
     end else begin
       cmd_left <= cmd_left_next;
       cmd_drop <= cmd_drop_next;
-      cmd_ready <= fab_fifo_rst_n && (cmd_drop_next || (cmd_free > {3'b000, cmd_push}));
+      cmd_open <= fab_fifo_rst_n && (cmd_drop_next || (cmd_free > {3'b000, cmd_push}));
     end
   end
 
   // report framer sources, status first at a packet boundary
-  assign slot_free = !rpt_valid || rpt_ready;
+  // The status head waits for the FIFO reset to end as the flops see it. The
+  // report FIFO's output stops as a main reset asserts, so a word fetched
+  // before the reset is not sent after it.
+  assign rpt_valid = rpt_full & fab_rst_n;
+  assign slot_free = !rpt_full || rpt_ready;
   assign at_boundary = (rpt_left == '0);
-  assign send_status_head = slot_free && at_boundary && status_pending && fab_fifo_rst_n;
+  assign send_status_head = slot_free && at_boundary && status_pending && main_seen_n
+                            && (fab_hold[FAB_HOLD-1] || test_mode);
   assign send_status_body = slot_free && !at_boundary && status_body;
   assign send_pad = slot_free && !at_boundary && !status_body && rpt_pad;
-  assign send_fifo = slot_free && rq_valid && !status_body && !rpt_pad && !(at_boundary && status_pending);
+  assign send_fifo = slot_free && rq_valid && fab_fifo_sync_n && !status_body && !rpt_pad
+                     && !(at_boundary && status_pending);
   assign send = send_status_head || send_status_body || send_pad || send_fifo;
   assign rq_take = send_fifo;
 
@@ -247,15 +272,15 @@
   // report framer
   always_ff @(posedge fab_clk) begin
     if (!fab_rst_n) begin
-      rpt_valid <= 1'b0;
+      rpt_full <= 1'b0;
       rpt_left <= '0;
       rpt_pad <= 1'b0;
       status_body <= 1'b0;
     end else begin
       if (send) begin
-        rpt_valid <= 1'b1;
+        rpt_full <= 1'b1;
       end else if (rpt_ready) begin
-        rpt_valid <= 1'b0;
+        rpt_full <= 1'b0;
       end
       rpt_left <= rpt_left_next;
       if (send_status_head) begin
@@ -288,7 +313,7 @@
       cmd_cut <= 1'b0;
     end else begin
       // only a main reset that begins while the fabric runs is reported
-      if (main_up && !fab_fifo_sync_n) begin
+      if (main_up && !main_seen_n) begin
         status_pending <= 1'b1;
       end
 
