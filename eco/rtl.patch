diff -ruN a/ncs.sv b/ncs.sv
--- a/ncs.sv
+++ b/ncs.sv
@@ -41,6 +41,7 @@
 
   // steps
   logic                  cap_start;
+  logic                  cap_abort;
   logic                  cap_done;
   logic                  srch_start;
   logic                  srch_set;
@@ -119,6 +120,7 @@
     .smp_data  (smp_data),
     .smp_ready (smp_ready),
     .cap_start (cap_start),
+    .cap_abort (cap_abort),
     .cap_done  (cap_done),
     .cap_req   (cap_req)
   );
@@ -257,6 +259,7 @@
     .rpt_space    (rpt_space),
     .fab_in_reset (fab_in_reset),
     .cap_start    (cap_start),
+    .cap_abort    (cap_abort),
     .cap_done     (cap_done),
     .srch_start   (srch_start),
     .srch_set     (srch_set),
diff -ruN a/ncs_capture.sv b/ncs_capture.sv
--- a/ncs_capture.sv
+++ b/ncs_capture.sv
@@ -3,7 +3,8 @@
 // cap_start opens the stream for 2,048 samples. An even sample is held until
 // its odd neighbour arrives, and the pair is written as one macro word: sample
 // k goes to row k / 8 of macro (k / 2) mod 4. cap_done follows the request of
-// the last pair by one cycle.
+// the last pair by one cycle. cap_abort (from release 1.2) closes the stream at
+// once; a pair already complete is still written.
 
 module ncs_capture
   import ncs_pkg::*;
@@ -16,6 +17,7 @@
   output logic                smp_ready,
 
   input  logic                cap_start,
+  input  logic                cap_abort,
   output logic                cap_done,
 
   output win_req_t [1:0][3:0] cap_req
@@ -59,6 +61,9 @@
           write_macro[count[2:1]] <= 1'b1;
         end
       end
+      if (cap_abort) begin
+        smp_ready <= 1'b0;
+      end
     end
   end
 
diff -ruN a/ncs_pkg.sv b/ncs_pkg.sv
--- a/ncs_pkg.sv
+++ b/ncs_pkg.sv
@@ -15,22 +15,26 @@
   localparam logic [7:0] CMD_START  = 8'h02;
   localparam logic [7:0] CMD_READ   = 8'h03;
   localparam logic [7:0] CMD_STATUS = 8'h04;
+  localparam logic [7:0] CMD_ABORT  = 8'h05;
 
   // command body lengths
   localparam logic [15:0] CONFIG_LENGTH = 16'd2;
   localparam logic [15:0] START_LENGTH  = 16'd0;
   localparam logic [15:0] READ_LENGTH   = 16'd1;
   localparam logic [15:0] STATUS_LENGTH = 16'd0;
+  localparam logic [15:0] ABORT_LENGTH  = 16'd0;
 
   // report packet types
   localparam logic [7:0] RPT_RESULT  = 8'h81;
   localparam logic [7:0] RPT_SAMPLES = 8'h82;
   localparam logic [7:0] RPT_STATUS  = 8'h83;
+  localparam logic [7:0] RPT_ACK     = 8'h84;
 
   // report body lengths
   localparam logic [15:0] RESULT_LENGTH  = 16'd5;
   localparam logic [15:0] SAMPLES_LENGTH = 16'd2048;
   localparam logic [15:0] REPORT_STATUS_LENGTH = 16'd1;
+  localparam logic [15:0] ACK_LENGTH           = 16'd1;
 
   // status tags
   localparam logic [7:0] TAG_SEQUENCER = 8'd0;
diff -ruN a/ncs_seq.sv b/ncs_seq.sv
--- a/ncs_seq.sv
+++ b/ncs_seq.sv
@@ -6,6 +6,12 @@
 // pass. READ sends a set row by row. Report packets are pushed only when the
 // report FIFO has room for the whole packet (or for half a row), and they are
 // dropped while the fabric is in reset.
+//
+// ABORT (from release 1.2): while a window runs, an ABORT at the head of the
+// command FIFO ends it, at once during the capture and otherwise after the
+// running pass's RESULT. The ABORT stays at the head until the window has
+// ended, and is then taken like any other command and answered by an ACK that
+// reports the cut.
 
 module ncs_seq
   import ncs_pkg::*;
@@ -24,6 +30,7 @@
 
   // capture
   output logic                   cap_start,
+  output logic                   cap_abort,
   input  logic                   cap_done,
 
   // primary search
@@ -70,7 +77,8 @@
     K_CONFIG,
     K_START,
     K_READ,
-    K_STATUS
+    K_STATUS,
+    K_ABORT
   } kind_t;
 
   state_t        state;
@@ -86,6 +94,10 @@
   logic [15:0]   windows_done;
   logic          window_closed;
   logic          status_bad;
+  logic          head_abort;
+  logic          cap_cut;
+  logic          win_cut;
+  logic          ack_pushed;
 
   logic [1:0]    win_passes_m1;
   logic [31:0]   win_threshold;
@@ -134,6 +146,11 @@
           header_kind = K_STATUS;
         end
       end
+      CMD_ABORT: begin
+        if (cmd_word[15:0] == ABORT_LENGTH) begin
+          header_kind = K_ABORT;
+        end
+      end
       default: begin
         header_kind = K_BAD;
       end
@@ -142,6 +159,12 @@
 
   assign cmd_take = cmd_avail && (state == S_IDLE || state == S_BODY);
 
+  // an ABORT waiting at the head of the command FIFO
+  assign head_abort = cmd_avail && cmd_word[31:24] == CMD_ABORT && cmd_word[15:0] == ABORT_LENGTH;
+
+  // it ends a capture at once
+  assign cap_abort = state == S_CAPTURE && head_abort;
+
   // report room, counting a word still on its way into the FIFO
   always_comb begin
     case (state)
@@ -174,6 +197,11 @@
         3'd4: push_word = found ? sss_metric[31:0] : 32'd0;
         default: push_word = result_cycles;
       endcase
+    end else if (kind == K_ABORT) begin
+      case (push_index)
+        3'd0: push_word = {RPT_ACK, 8'd0, ACK_LENGTH};
+        default: push_word = {windows_done, 10'd0, cfg_passes_m1, 2'b00, win_cut, cap_cut};
+      endcase
     end else begin
       case (push_index)
         3'd0: push_word = {RPT_STATUS, TAG_SEQUENCER, REPORT_STATUS_LENGTH};
@@ -194,6 +222,9 @@
       cfg_passes_m1 <= 2'd3;
       cfg_threshold <= '0;
       status_bad <= 1'b0;
+      cap_cut <= 1'b0;
+      win_cut <= 1'b0;
+      ack_pushed <= 1'b0;
       win_passes_m1 <= 2'd3;
       win_threshold <= '0;
       pass <= '0;
@@ -243,6 +274,16 @@
       if (state == S_RB_WAIT) begin
         rb_wait <= rb_wait + 1'b1;
       end
+      // The cut flags are reported by the next ACK, and cleared once its body
+      // has entered the report FIFO, a cycle after it is pushed, or when a new
+      // window starts. An ACK that a fabric reset drops leaves them for the
+      // next one.
+      ack_pushed <= state == S_PUSH && !push_result && kind == K_ABORT && push_index != 3'd0
+                    && !fab_in_reset && !push_drop;
+      if (ack_pushed && !fab_in_reset) begin
+        cap_cut <= 1'b0;
+        win_cut <= 1'b0;
+      end
 
       case (state)
         S_IDLE: begin
@@ -280,6 +321,8 @@
             K_START: begin
               win_passes_m1 <= cfg_passes_m1;
               win_threshold <= cfg_threshold;
+              cap_cut <= 1'b0;
+              win_cut <= 1'b0;
               cap_start <= 1'b1;
               state <= S_CAPTURE;
             end
@@ -291,6 +334,9 @@
               status_bad <= 1'b0;
               state <= S_STATUS;
             end
+            K_ABORT: begin
+              state <= S_STATUS;
+            end
             default: begin
               status_bad <= 1'b1;
               state <= S_STATUS;
@@ -311,7 +357,10 @@
 
         // window
         S_CAPTURE: begin
-          if (cap_done) begin
+          if (head_abort) begin
+            cap_cut <= 1'b1;
+            state <= S_IDLE;
+          end else if (cap_done) begin
             srch_start <= 1'b1;
             state <= S_SEARCH;
           end
@@ -363,10 +412,16 @@
               window_closed <= 1'b1;
               state <= S_IDLE;
             end else begin
+              // the pass count moves on also when an ABORT cuts the window
               pass <= pass + 1'b1;
-              srch_start <= 1'b1;
               srch_set <= !pass[0];
-              state <= S_SEARCH;
+              if (head_abort) begin
+                win_cut <= 1'b1;
+                state <= S_IDLE;
+              end else begin
+                srch_start <= 1'b1;
+                state <= S_SEARCH;
+              end
             end
           end
         end
