--- a/ncs.sv
+++ b/ncs.sv
@@ -28,6 +28,8 @@
 
   // main reset
   logic                  main_sync_n;
+  logic                  stream_open_n;
+  logic                  capture_ready;
   logic [7:0]            main_stretch;
   logic                  main_rst_n;
 
@@ -113,12 +115,24 @@
 
   assign main_rst_n = main_sync_n & (main_stretch[7] | test_mode);
 
+  // smp_ready drops with the reset itself, not at the next edge, so no sample
+  // moves while the capture is cleared. Its gate has a synchronizer of its own,
+  // so that no unit reads a net of the reset tree as data.
+  ncs_reset_sync u_rst_stream (
+    .clk       (clk),
+    .clear_n   (rst_n),
+    .test_mode (test_mode),
+    .rst_n     (stream_open_n)
+  );
+
+  assign smp_ready = capture_ready & stream_open_n;
+
   ncs_capture u_capture (
     .clk       (clk),
     .rst_n     (main_rst_n),
     .smp_valid (smp_valid),
     .smp_data  (smp_data),
-    .smp_ready (smp_ready),
+    .smp_ready (capture_ready),
     .cap_start (cap_start),
     .cap_abort (cap_abort),
     .cap_done  (cap_done),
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
@@ -59,14 +62,23 @@
   logic                    cmd_drop;
   logic                    cmd_drop_next;
   logic                    cmd_cut;
+  logic                    cmd_open;
+  logic                    cmd_took;
+  logic [15:0]             cmd_took_length;
+  logic [15:0]             cmd_left_now;
+  logic                    cmd_drop_now;
 
   logic                    rq_valid;
   logic [31:0]             rq_data;
   logic                    rq_take;
   logic                    slot_free;
+  logic                    rpt_full;
   logic                    at_boundary;
   logic [15:0]             rpt_left;
+  logic [15:0]             rpt_left_now;
   logic [15:0]             rpt_left_next;
+  logic                    rpt_fetched;
+  logic                    rpt_fetched_head;
   logic                    rpt_pad;
   logic                    rpt_padded;
   logic                    status_pending;
@@ -75,7 +87,9 @@
   logic                    send_status_head;
   logic                    send_status_body;
   logic                    send_pad;
+  logic                    fetch;
   logic                    send_fifo;
+  logic                    load;
   logic                    send;
   logic [31:0]             send_word;
 
@@ -125,22 +139,33 @@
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
@@ -176,22 +201,61 @@
   );
 
   // command framer
+  // Ready drops with either reset itself, so no word is taken at an edge where
+  // the command FIFO is already cleared. That handshake can change just before
+  // an edge, so one flop samples it and the packet counter follows a cycle
+  // later from that flop and the held length.
+  assign cmd_ready = cmd_open & fab_fifo_rst_n;
   assign cmd_accept = cmd_valid & cmd_ready;
-  assign cmd_push = cmd_accept & !cmd_drop;
+  assign cmd_push = cmd_accept & !cmd_drop_now;
 
+  always_ff @(posedge fab_clk) begin
+    if (!fab_rst_n) begin
+      cmd_took <= 1'b0;
+    end else begin
+      cmd_took <= cmd_accept;
+    end
+  end
+
+  always_ff @(posedge fab_clk) begin
+    cmd_took_length <= cmd_data[15:0];
+  end
+
+  // counter and drop state after the words taken so far
   always_comb begin
-    cmd_left_next = cmd_left;
-    if (cmd_accept) begin
+    cmd_left_now = cmd_left;
+    if (cmd_took) begin
       if (cmd_left == '0) begin
+        cmd_left_now = cmd_took_length;
+      end else begin
+        cmd_left_now = cmd_left - 1'b1;
+      end
+    end
+  end
+
+  always_comb begin
+    cmd_drop_now = cmd_drop;
+    if (cmd_left_now == '0) begin
+      cmd_drop_now = 1'b0;
+    end else if (main_down) begin
+      cmd_drop_now = 1'b1;
+    end
+  end
+
+  // the same with the word at this edge, for ready alone
+  always_comb begin
+    cmd_left_next = cmd_left_now;
+    if (cmd_accept) begin
+      if (cmd_left_now == '0) begin
         cmd_left_next = cmd_data[15:0];
       end else begin
-        cmd_left_next = cmd_left - 1'b1;
+        cmd_left_next = cmd_left_now - 1'b1;
       end
     end
   end
 
   always_comb begin
-    cmd_drop_next = cmd_drop;
+    cmd_drop_next = cmd_drop_now;
     if (cmd_left_next == '0) begin
       cmd_drop_next = 1'b0;
     end else if (main_down) begin
@@ -203,21 +267,42 @@
     if (!fab_rst_n) begin
       cmd_left <= '0;
       cmd_drop <= 1'b0;
-      cmd_ready <= 1'b0;
+      cmd_open <= 1'b0;
     end else begin
-      cmd_left <= cmd_left_next;
-      cmd_drop <= cmd_drop_next;
-      cmd_ready <= fab_fifo_rst_n && (cmd_drop_next || (cmd_free > {3'b000, cmd_push}));
+      cmd_left <= cmd_left_now;
+      cmd_drop <= cmd_drop_now;
+      cmd_open <= fab_fifo_rst_n && (cmd_drop_next || (cmd_free > {3'b000, cmd_push}));
     end
   end
 
   // report framer sources, status first at a packet boundary
-  assign slot_free = !rpt_valid || rpt_ready;
-  assign at_boundary = (rpt_left == '0);
-  assign send_status_head = slot_free && at_boundary && status_pending && fab_fifo_rst_n;
+  // The report FIFO's output stops as a main reset asserts, so a word fetched
+  // before the reset is not sent after it. That gate reaches rpt_full alone:
+  // the word is loaded into rpt_data either way, and the counter follows a
+  // cycle later from rpt_full and the loaded header. The status head waits
+  // for the FIFO reset to end as the flops see it.
+  assign rpt_valid = rpt_full & fab_rst_n;
+  assign slot_free = !rpt_full || rpt_ready;
+
+  always_comb begin
+    rpt_left_now = rpt_left;
+    if (rpt_fetched && rpt_full) begin
+      if (rpt_fetched_head) begin
+        rpt_left_now = rpt_data[15:0];
+      end else begin
+        rpt_left_now = rpt_left - 1'b1;
+      end
+    end
+  end
+
+  assign at_boundary = (rpt_left_now == '0);
+  assign send_status_head = slot_free && at_boundary && status_pending && main_seen_n
+                            && (fab_hold[FAB_HOLD-1] || test_mode);
   assign send_status_body = slot_free && !at_boundary && status_body;
   assign send_pad = slot_free && !at_boundary && !status_body && rpt_pad;
-  assign send_fifo = slot_free && rq_valid && !status_body && !rpt_pad && !(at_boundary && status_pending);
+  assign fetch = slot_free && rq_valid && !status_body && !rpt_pad && !(at_boundary && status_pending);
+  assign send_fifo = fetch && fab_fifo_sync_n;
+  assign load = send_status_head || send_status_body || send_pad || fetch;
   assign send = send_status_head || send_status_body || send_pad || send_fifo;
   assign rq_take = send_fifo;
 
@@ -233,31 +318,34 @@
     end
   end
 
+  // a fetched word is counted a cycle later
   always_comb begin
-    rpt_left_next = rpt_left;
+    rpt_left_next = rpt_left_now;
     if (send_status_head) begin
       rpt_left_next = REPORT_STATUS_LENGTH;
-    end else if (send && at_boundary) begin
-      rpt_left_next = rq_data[15:0];
-    end else if (send) begin
-      rpt_left_next = rpt_left - 1'b1;
+    end else if (send_status_body || send_pad) begin
+      rpt_left_next = rpt_left_now - 1'b1;
     end
   end
 
   // report framer
   always_ff @(posedge fab_clk) begin
     if (!fab_rst_n) begin
-      rpt_valid <= 1'b0;
+      rpt_full <= 1'b0;
       rpt_left <= '0;
+      rpt_fetched <= 1'b0;
+      rpt_fetched_head <= 1'b0;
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
+      rpt_fetched <= fetch;
+      rpt_fetched_head <= fetch && at_boundary;
       if (send_status_head) begin
         status_body <= 1'b1;
       end else if (send_status_body) begin
@@ -274,7 +362,7 @@
   always_ff @(posedge fab_clk) begin
     if (!fab_rst_n) begin
       rpt_data <= '0;
-    end else if (send) begin
+    end else if (load) begin
       rpt_data <= send_word;
     end
   end
@@ -288,7 +376,7 @@
       cmd_cut <= 1'b0;
     end else begin
       // only a main reset that begins while the fabric runs is reported
-      if (main_up && !fab_fifo_sync_n) begin
+      if (main_up && !main_seen_n) begin
         status_pending <= 1'b1;
       end
 
@@ -303,7 +391,7 @@
         if (main_down && rpt_left_next != '0 && !status_body) begin
           rpt_padded <= 1'b1;
         end
-        if (main_down && cmd_left_next != '0) begin
+        if (main_down && cmd_left_now != '0) begin
           cmd_cut <= 1'b1;
         end
       end
--- a/ncs_pkg.sv
+++ b/ncs_pkg.sv
@@ -41,7 +41,8 @@
   localparam logic [7:0] TAG_LINK      = 8'd1;
 
   // revision in bits [9:6] of the sequencer's STATUS body: zero in releases
-  // 1.0 to 1.2, 3 in release 1.3 (a metal-only change, each bit from a tie)
-  localparam logic [3:0] REVISION = 4'd3;
+  // 1.0 to 1.2, 3 in release 1.3 (a metal-only change, each bit from a tie),
+  // 7 from release 1.7's reset handling on
+  localparam logic [3:0] REVISION = 4'd7;
 
 endpackage
