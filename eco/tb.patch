diff -ruN a/ncs_tb.sv b/ncs_tb.sv
--- a/ncs_tb.sv
+++ b/ncs_tb.sv
@@ -34,9 +34,17 @@
   localparam logic [7:0] CMD_START = 8'h02;
   localparam logic [7:0] CMD_READ = 8'h03;
   localparam logic [7:0] CMD_STATUS = 8'h04;
+  localparam logic [7:0] CMD_ABORT = 8'h05;
   localparam logic [7:0] RPT_RESULT = 8'h81;
   localparam logic [7:0] RPT_SAMPLES = 8'h82;
   localparam logic [7:0] RPT_STATUS = 8'h83;
+  localparam logic [7:0] RPT_ACK = 8'h84;
+  localparam logic [1:0] CAPTURE_CUT = 2'b01;
+  localparam logic [1:0] WINDOW_CUT = 2'b10;
+
+  // smp_ready falls within this many clk cycles of an ABORT header taken into
+  // an empty command FIFO during a capture
+  localparam int ABORT_READY_LIMIT = 8;
 
   typedef enum int {CHECK_EXACT, CHECK_RESULT, CHECK_PADDED, CHECK_CUT, CHECK_LENGTH} check_e;
   typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_CREDIT} ready_e;
@@ -509,6 +517,11 @@
     end
   endfunction
 
+  // Packets whose order the bench cannot know beforehand are collected, and
+  // judged once the ACK that ends them has come
+  bit collecting = 1'b0;
+  expectation collected[$];
+
   function automatic void packet_received(logic [31:0] words[$], realtime header_time, bit cut);
     expectation item;
     if (verbose)
@@ -517,6 +530,13 @@
       link_status_received(words);
       return;
     end
+    if (collecting) begin
+      item = new();
+      item.name = cut ? "cut" : "";
+      item.words = words;
+      collected.push_back(item);
+      return;
+    end
     if (expected.size() == 0) begin
       fail({"unexpected packet", when(cut, " cut by the fabric reset"), ": ", describe(words)});
       return;
@@ -555,10 +575,26 @@
   int captures_done = 0;
   longint last_capture_cycle = 0;
   bit ready_forbidden = 1'b0;
+  longint samples_taken = 0;
+  longint last_sample_cycle = 0;
+  bit cut_allowed = 1'b0;
+  int cuts_seen = 0;
+
+  // ABORT header taken at the command port, and the bound on smp_ready
+  longint aborts_taken = 0;
+  realtime abort_time = 0.0;
+  longint abort_cycle = 0;
+  bit bound_armed = 1'b0;
+  bit bound_checking = 1'b0;
+  int bound_edges = 0;
+  int bound_seen = -1;
+  // Drops smp_valid with a word still offered, which only a cut capture allows
+  bit smp_withdraw = 1'b0;
 
   always @(posedge clk) begin : stream_side
     bit taken;
     bit active;
+    bit withdrawn;
     clk_cycles++;
     clk_edge = $realtime;
     taken = smp_valid && smp_ready === 1'b1;
@@ -581,14 +617,32 @@
             fail("smp_ready is high in the cycle after the 2048th sample");
           capture_over = 1'b0;
         end else if (capture_count != 0 && smp_ready !== 1'b1) begin
-          fail($sformatf("smp_ready fell after %0d samples", capture_count));
+          if (cut_allowed) begin
+            capture_count = 0;
+            cuts_seen++;
+          end else begin
+            fail($sformatf("smp_ready fell after %0d samples", capture_count));
+          end
         end
         if (ready_forbidden && smp_ready === 1'b1) begin
           fail("smp_ready rose while no capture may be armed");
           ready_forbidden = 1'b0;
         end
       end
+      if (bound_checking && $realtime > abort_time) begin
+        bound_edges++;
+        if (smp_ready === 1'b0) begin
+          bound_seen = bound_edges - 1;
+          bound_checking = 1'b0;
+        end else if (bound_edges > ABORT_READY_LIMIT) begin
+          fail($sformatf("smp_ready still high %0d clk cycles after the ABORT header was taken",
+                         ABORT_READY_LIMIT));
+          bound_checking = 1'b0;
+        end
+      end
       if (taken) begin
+        samples_taken++;
+        last_sample_cycle = clk_cycles;
         capture_count++;
         if (capture_count == WINDOW) begin
           capture_over = 1'b1;
@@ -603,13 +657,18 @@
     // Driver: a word offered stays until taken, and nothing is offered in reset
     if (taken)
       void'(smp_queue.pop_front());
+    withdrawn = smp_withdraw;
+    if (smp_withdraw) begin
+      smp_queue.delete();
+      smp_withdraw = 1'b0;
+    end
     active = rst_n;
     if (main_release_request) begin
       rst_n <= #(INPUT_DELAY) 1'b1;
       main_release_request = 1'b0;
       active = 1'b1;
     end
-    if (active && rst_n && smp_valid && !taken) begin
+    if (active && rst_n && smp_valid && !taken && !withdrawn) begin
       smp_valid <= #(INPUT_DELAY) 1'b1;
     end else if (active && smp_queue.size() != 0 && $urandom_range(99) >= smp_gap_pct) begin
       smp_valid <= #(INPUT_DELAY) 1'b1;
@@ -709,6 +768,17 @@
 
     // Command driver, with the same rules as the stream
     taken = cmd_valid && cmd_ready === 1'b1;
+    if (taken && cmd_data[31:24] == CMD_ABORT && cmd_data[15:0] == 16'd0) begin
+      aborts_taken++;
+      abort_time = $realtime;
+      abort_cycle = clk_cycles;
+      if (bound_armed) begin
+        bound_checking = 1'b1;
+        bound_edges = 0;
+        bound_seen = -1;
+        bound_armed = 1'b0;
+      end
+    end
     if (taken) begin
       void'(cmd_queue.pop_front());
       cmd_words_taken++;
@@ -1043,9 +1113,11 @@
     send(header(CMD_STATUS, 8'ha5, 16'd0));
     expect_status(passes, 0, 1'b0);
 
-    // Rejected commands, whose bodies look like START or STATUS
-    send(header(8'h05, 8'd0, 16'd0));
+    // Rejected commands, whose bodies look like START or STATUS, and an ABORT
+    send(header(8'h06, 8'd0, 16'd0));
     expect_status(passes, 0, 1'b1);
+    send(header(CMD_ABORT, 8'd0, 16'd0));
+    expect_ack(2'b00, passes, 0);
     send(header(8'h00, 8'd0, 16'd2));
     send(header(CMD_START, 8'd0, 16'd0));
     send(header(CMD_START, 8'd0, 16'd0));
@@ -1439,6 +1511,982 @@
     wait_idle("exchange after the resets", budget(0, 0, 2));
   endtask
 
+  // ABORT and ACK
+  function automatic void send_abort(logic [7:0] tag = 8'd0);
+    send(header(CMD_ABORT, tag, 16'd0));
+  endfunction
+
+  function automatic logic [31:0] ack_body(logic [1:0] cut, int passes, int windows);
+    return {16'(windows), 10'd0, 2'(passes - 1), 2'd0, cut};
+  endfunction
+
+  function automatic string cut_name(logic [1:0] cut);
+    case (cut)
+      CAPTURE_CUT: return "capture cut";
+      WINDOW_CUT: return "window cut";
+      2'b00: return "clear";
+      default: return "both cuts";
+    endcase
+  endfunction
+
+  function automatic void expect_ack(logic [1:0] cut, int passes, int windows);
+    logic [31:0] words[$];
+    words.push_back(header(RPT_ACK, 8'd0, 16'd1));
+    words.push_back(ack_body(cut, passes, windows));
+    expect_words($sformatf("ACK %s, %0d passes and %0d windows", cut_name(cut), passes, windows),
+                 CHECK_EXACT, words);
+  endfunction
+
+  // Both sets as the case files give them
+  logic [31:0] shadow [2][WINDOW];
+  bit shadow_known [2];
+
+  function automatic void shadow_set(int set, int window);
+    if (!set_defined[window][set]) begin
+      shadow_known[set] = 1'b0;
+      return;
+    end
+    shadow_known[set] = 1'b1;
+    for (int i = 0; i < WINDOW; i++)
+      shadow[set][i] = set_words[window][set][i];
+  endfunction
+
+  function automatic void shadow_window(int window);
+    for (int s = 0; s < 2; s++)
+      if (set_defined[window][s])
+        shadow_set(s, window);
+  endfunction
+
+  // Samples 2k and 2k + 1 are stored once both are taken
+  function automatic void shadow_capture(int window, longint taken);
+    for (int i = 0; i < taken - taken % 2; i++)
+      shadow[0][i] = window_samples[window][i];
+    if (taken == WINDOW)
+      shadow_known[0] = 1'b1;
+  endfunction
+
+  function automatic void expect_shadow(int set, string step);
+    logic [31:0] words[$];
+    if (!shadow_known[set]) begin
+      abort($sformatf("%s: set %0d is not known to the bench", step, set));
+      return;
+    end
+    words.push_back(header(RPT_SAMPLES, 8'(set), 16'(WINDOW)));
+    for (int i = 0; i < WINDOW; i++)
+      words.push_back(shadow[set][i]);
+    expect_words($sformatf("set %0d after %s", set, step), CHECK_EXACT, words);
+  endfunction
+
+  task automatic check_sets(string step);
+    for (int s = 0; s < 2; s++) begin
+      send_read(s);
+      expect_shadow(s, step);
+    end
+    wait_idle({step, ", sets"}, budget(0, 0, 2));
+  endtask
+
+  function automatic bit matches_result(logic [31:0] words[$], int window, int pass);
+    if (words.size() != 6 || $isunknown(words[5]) || words[5] > PASS_LIMIT)
+      return 1'b0;
+    for (int i = 0; i < 5; i++)
+      if (words[i] !== result_words[window][pass][i])
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  function automatic bit is_ack(logic [31:0] words[$], logic [1:0] cut, int passes, int windows);
+    return words.size() == 2 && words[0] === header(RPT_ACK, 8'd0, 16'd1)
+           && words[1] === ack_body(cut, passes, windows);
+  endfunction
+
+  function automatic string collected_text();
+    string text;
+    text = $sformatf("%0d packets:", collected.size());
+    foreach (collected[i])
+      text = {text, " [", describe(collected[i].words), when(collected[i].name != "", ", cut"), "]"};
+    return text;
+  endfunction
+
+  // Waits for an ACK among the collected packets, then a little longer for
+  // anything that should not follow it
+  task automatic wait_collected_ack(string step, real limit_us);
+    realtime deadline;
+    bit seen;
+    deadline = $realtime + limit_us * 1000.0;
+    seen = 1'b0;
+    while (!seen && $realtime < deadline) begin
+      @(posedge fab_clk);
+      foreach (collected[i])
+        if (collected[i].words[0][31:24] === RPT_ACK)
+          seen = 1'b1;
+    end
+    if (!seen) begin
+      abort($sformatf("%s: no ACK after %0.1f us, %s", step, limit_us, collected_text()));
+      return;
+    end
+    repeat (100) @(posedge fab_clk);
+  endtask
+
+  task automatic wait_cycle(longint cycle);
+    while (clk_cycles < cycle)
+      @(posedge clk);
+  endtask
+
+  task automatic wait_packets(int count, real limit_us);
+    realtime deadline;
+    deadline = $realtime + limit_us * 1000.0;
+    while (packets_checked < count && $realtime < deadline)
+      @(posedge fab_clk);
+    if (packets_checked < count)
+      abort($sformatf("only %0d packets after %0.1f us, %s", packets_checked, limit_us, pending()));
+  endtask
+
+  task automatic wait_aborts_taken(longint count, real limit_us);
+    realtime deadline;
+    deadline = $realtime + limit_us * 1000.0;
+    while (aborts_taken < count && $realtime < deadline)
+      @(posedge fab_clk);
+    if (aborts_taken < count)
+      abort($sformatf("ABORT header not taken after %0.1f us, %s", limit_us, pending()));
+  endtask
+
+  task automatic wait_ready(logic level, real limit_us);
+    realtime deadline;
+    deadline = $realtime + limit_us * 1000.0;
+    while (smp_ready !== level && $realtime < deadline)
+      @(posedge clk);
+    if (smp_ready !== level)
+      abort($sformatf("smp_ready not %b after %0.1f us, %s", level, limit_us, pending()));
+  endtask
+
+  function automatic void report_bound(string step);
+    if (bound_checking || bound_seen < 0)
+      fail($sformatf("%s: smp_ready not seen low after the ABORT header", step));
+    else
+      $display("INFO %s: smp_ready low %0d clk cycles after the ABORT header", step, bound_seen);
+  endfunction
+
+  // START, then the given samples of a window, and an ABORT into the empty
+  // command FIFO once they are all taken
+  task automatic cut_capture(string step, int window, int taken, int passes, int windows);
+    longint base;
+    base = samples_taken;
+    ready_forbidden = 1'b0;
+    send_start();
+    stream(window, 0, taken);
+    wait_commands(5.0);
+    wait_ready(1'b1, 5.0);
+    wait_stream(budget(0, 1, 0));
+    repeat (20) @(posedge clk);
+    if (smp_ready !== 1'b1)
+      fail($sformatf("%s: smp_ready low before the ABORT", step));
+    cut_allowed = 1'b1;
+    bound_armed = 1'b1;
+    send_abort();
+    expect_ack(CAPTURE_CUT, passes, windows);
+    wait_idle(step, 20.0);
+    report_bound(step);
+    if (samples_taken - base != taken)
+      fail($sformatf("%s: %0d samples taken, %0d offered", step, samples_taken - base, taken));
+    ready_forbidden = 1'b1;
+    cut_allowed = 1'b0;
+    shadow_capture(window, taken);
+  endtask
+
+  // START with the whole window offered, gaps included, and an ABORT once the
+  // given number of samples is taken. The rest of the stream is withdrawn,
+  // since a sample held on the port would be taken as sample 0 of the next
+  // window.
+  task automatic cut_flowing_capture(string step, int window, int after, int gap_pct, int passes,
+                                     int windows);
+    longint base;
+    longint taken;
+    realtime deadline;
+    base = samples_taken;
+    ready_forbidden = 1'b0;
+    smp_gap_pct = gap_pct;
+    send_start();
+    stream(window);
+    deadline = $realtime + budget(0, 1, 0) * 1000.0;
+    while (samples_taken - base < after && $realtime < deadline)
+      @(posedge clk);
+    cut_allowed = 1'b1;
+    bound_armed = 1'b1;
+    send_abort();
+    expect_ack(CAPTURE_CUT, passes, windows);
+    wait_idle(step, 20.0);
+    report_bound(step);
+    taken = samples_taken - base;
+    smp_withdraw = 1'b1;
+    repeat (4) @(posedge clk);
+    ready_forbidden = 1'b1;
+    cut_allowed = 1'b0;
+    smp_gap_pct = 0;
+    $display("INFO %s: %0d samples taken", step, taken);
+    if (taken >= WINDOW)
+      fail($sformatf("%s: the capture took all samples", step));
+    shadow_capture(window, taken);
+  endtask
+
+  // START and the window; the ABORT is sent the given number of clk cycles
+  // after the pass begins, from the last sample for pass 0 or from its
+  // previous RESULT at the ports for the others
+  task automatic abort_during_pass(int window, int pass, int offset);
+    longint start;
+    int base;
+    int captures;
+    base = packets_checked;
+    captures = captures_done;
+    ready_forbidden = 1'b0;
+    send_start();
+    stream(window);
+    wait_captures(captures + 1, budget(0, 1, 0));
+    start = last_capture_cycle;
+    if (pass > 0) begin
+      wait_packets(base + pass, budget(pass, 0, 0));
+      start = clk_cycles;
+    end
+    wait_cycle(start + offset);
+    send_abort();
+  endtask
+
+  task automatic run_abort();
+    int passes;
+    int windows;
+    int offsets[$];
+    int seen;
+    load_case("basic");
+
+    // Idle, with a tag, and with a length that rejects it
+    ready_forbidden = 1'b1;
+    send_abort();
+    expect_ack(2'b00, 4, 0);
+    send_abort(8'h3c);
+    expect_ack(2'b00, 4, 0);
+    send(header(CMD_ABORT, 8'd0, 16'd1));
+    send(header(CMD_START, 8'd0, 16'd0));
+    expect_status(4, 0, 1'b1);
+    send_abort();
+    send_abort();
+    expect_ack(2'b00, 4, 0);
+    expect_ack(2'b00, 4, 0);
+    send_abort();
+    send_config(1, 0);
+    send_status();
+    expect_ack(2'b00, 4, 0);
+    expect_status(1, 0, 1'b0);
+    wait_idle("idle ABORT", 20.0);
+    passes = 1;
+
+    // One window, so that both sets are known
+    ready_forbidden = 1'b0;
+    send_start();
+    stream(0);
+    expect_results(0);
+    wait_idle("basic window", budget(1, 1, 0));
+    windows = 1;
+    shadow_window(0);
+
+    // Capture cut after 0, 3, 1,001 and 2,047 samples of another window, and
+    // in a stream with gaps
+    load_case("workload");
+    send_config(2, 0);
+    passes = 2;
+    send_start();
+    send_abort();
+    expect_ack(CAPTURE_CUT, passes, windows);
+    wait_idle("capture cut before its first sample", 20.0);
+    ready_forbidden = 1'b1;
+    cut_capture("capture cut after 3 samples", 0, 3, passes, windows);
+    cut_capture("capture cut after 1001 samples", 0, 1001, passes, windows);
+    check_sets("capture cut after 1001 samples");
+    cut_capture("capture cut after 2047 samples", 0, 2047, passes, windows);
+    check_sets("capture cut after 2047 samples");
+    cut_flowing_capture("capture cut in a stream with gaps", 1, 700, 30, passes, windows);
+    send_status();
+    expect_status(passes, windows, 1'b0);
+    check_sets("capture cut in a stream with gaps");
+    ready_forbidden = 1'b0;
+
+    // ABORT during pass 0: search, threshold test by the plan's schedule
+    // (8,470 cycles), cancellation, regeneration
+    load_case("timings");
+    send_config(4, 0);
+    passes = 4;
+    offsets = '{100, 4000, 8400, 8440, 8470, 8500, 8540, 8600, 9500, 13800, 17500};
+    foreach (offsets[n]) begin
+      expect_result(0, 0);
+      expect_ack(WINDOW_CUT, passes, windows);
+      abort_during_pass(0, 0, offsets[n]);
+      wait_idle($sformatf("ABORT %0d cycles into pass 0", offsets[n]), budget(1, 0, 0));
+    end
+    shadow_capture(0, WINDOW);
+    shadow_set(1, 0);
+    check_sets("window cut in pass 0");
+
+    // ABORT during pass 1
+    foreach (offsets[n])
+      if (n % 4 == 1) begin
+        expect_result(0, 0);
+        expect_result(0, 1);
+        expect_ack(WINDOW_CUT, passes, windows);
+        abort_during_pass(0, 1, offsets[n]);
+        wait_idle($sformatf("ABORT %0d cycles into pass 1", offsets[n]), budget(2, 0, 0));
+      end
+    shadow_window(0);
+    check_sets("window cut in pass 1");
+
+    // Last pass: the window completes and is counted
+    load_case("workload");
+    send_config(4, 0);
+    expect_results(0);
+    windows++;
+    expect_ack(2'b00, 4, windows);
+    abort_during_pass(0, 3, 3000);
+    wait_idle("ABORT in the last pass", budget(4, 0, 0));
+    shadow_window(0);
+    check_sets("ABORT in the last pass");
+
+    load_case("basic");
+    send_config(1, 0);
+    expect_results(0);
+    windows++;
+    expect_ack(2'b00, 1, windows);
+    abort_during_pass(0, 0, 5000);
+    wait_idle("ABORT in the pass of a one-pass window", budget(1, 0, 0));
+
+    // A pass that finds no cell ends the window, and one before it is cut
+    load_case("threshold");
+    send_config(case_passes, case_threshold);
+    expect_results(0);
+    windows++;
+    expect_ack(2'b00, 4, windows);
+    abort_during_pass(0, 2, 3000);
+    wait_idle("ABORT in a pass without a cell", budget(3, 0, 0));
+    shadow_window(0);
+    check_sets("ABORT in a pass without a cell");
+    expect_result(0, 0);
+    expect_result(0, 1);
+    expect_ack(WINDOW_CUT, 4, windows);
+    abort_during_pass(0, 1, 3000);
+    wait_idle("ABORT in the pass before a pass without a cell", budget(2, 0, 0));
+    check_sets("ABORT in the pass before a pass without a cell");
+    foreach (offsets[n])
+      if (n % 3 == 0) begin
+        expect_results(1);
+        windows++;
+        expect_ack(2'b00, 4, windows);
+        abort_during_pass(1, 0, offsets[n]);
+        wait_idle($sformatf("ABORT %0d cycles into a first pass without a cell", offsets[n]),
+                  budget(1, 0, 0));
+      end
+    shadow_window(1);
+
+    // RESULTs held by rpt_ready: the ABORT comes while the report FIFO is full
+    load_case("workload");
+    send_config(4, 0);
+    rpt_ready_mode = READY_LOW;
+    ready_forbidden = 1'b0;
+    send_start();
+    stream(0);
+    wait_captures(captures_done + 1, budget(0, 1, 0));
+    collecting = 1'b1;
+    repeat (4 * PASS_LIMIT) @(posedge clk);
+    send_abort();
+    wait_aborts_taken(aborts_taken + 1, 5.0);
+    repeat (2000) @(posedge clk);
+    rpt_ready_mode = READY_HIGH;
+    wait_collected_ack("ABORT under back-pressure", budget(4, 0, 0));
+    collecting = 1'b0;
+    begin
+      int results;
+      bit wrong;
+      results = collected.size() - 1;
+      wrong = results < 1 || results > 4;
+      for (int p = 0; p < results && !wrong; p++)
+        wrong = !matches_result(collected[p].words, 0, p);
+      if (!wrong && results == 4) begin
+        windows++;
+        wrong = !is_ack(collected[4].words, 2'b00, 4, windows);
+      end else if (!wrong) begin
+        wrong = !is_ack(collected[results].words, WINDOW_CUT, 4, windows);
+      end
+      if (wrong)
+        fail($sformatf("ABORT under back-pressure: expected RESULTs from pass 0 on and the ACK that their count implies, seen %s",
+                       collected_text()));
+      else
+        $display("INFO ABORT under back-pressure: %0d RESULTs before the ACK", results);
+      if (results == 4)
+        fail("ABORT under back-pressure: the window completed, so no RESULT waited for room");
+    end
+    collected.delete();
+
+    // Queued behind another command while a window runs: the window runs to
+    // its end, and the ABORT is answered after that command
+    load_case("timings");
+    send_config(2, 0);
+    passes = 2;
+    for (int kind = 0; kind < 5; kind++) begin
+      ready_forbidden = 1'b0;
+      send_start();
+      stream(0);
+      expect_results(0);
+      windows++;
+      wait_captures(captures_done + 1, budget(0, 1, 0));
+      repeat (3000) @(posedge clk);
+      case (kind)
+        0: begin
+          send_config(1, 0);
+          send_abort();
+          expect_ack(2'b00, 1, windows);
+          send_config(2, 0);
+        end
+        1: begin
+          send_read(1);
+          send_abort();
+          shadow_window(0);
+          expect_shadow(1, "a window with READ and ABORT behind it");
+          expect_ack(2'b00, passes, windows);
+        end
+        2: begin
+          send_status();
+          send_abort();
+          expect_status(passes, windows, 1'b0);
+          expect_ack(2'b00, passes, windows);
+        end
+        3: begin
+          send_start();
+          send_abort();
+          expect_ack(CAPTURE_CUT, passes, windows);
+        end
+        default: begin
+          send(header(8'h06, 8'd0, 16'd0));
+          send_abort();
+          expect_status(passes, windows, 1'b1);
+          expect_ack(2'b00, passes, windows);
+        end
+      endcase
+      wait_idle({"ABORT queued behind ", kind == 0 ? "CONFIG" : kind == 1 ? "READ" : kind == 2 ? "STATUS"
+                 : kind == 3 ? "START" : "a rejected command"}, budget(2, 0, 1));
+    end
+
+    // During a read-back
+    ready_forbidden = 1'b1;
+    send_read(0);
+    expect_shadow(0, "a read-back with ABORT");
+    expect_ack(2'b00, passes, windows);
+    seen = samples_words_seen;
+    wait_samples_words(seen + 100, budget(0, 0, 1));
+    send_abort();
+    wait_idle("ABORT during a read-back", budget(0, 0, 1));
+    ready_forbidden = 1'b0;
+
+    // CONFIG behind an ABORT that cuts a window, then a second ABORT
+    expect_result(0, 0);
+    expect_ack(WINDOW_CUT, 2, windows);
+    expect_status(1, windows, 1'b0);
+    abort_during_pass(0, 0, 3000);
+    send_config(1, 0);
+    send_status();
+    wait_idle("CONFIG behind an ABORT", budget(1, 0, 0));
+    send_start();
+    stream(0);
+    expect_result(0, 0);
+    windows++;
+    send_status();
+    expect_status(1, windows, 1'b0);
+    wait_idle("window after the CONFIG", budget(1, 1, 0));
+    send_config(2, 0);
+    expect_result(0, 0);
+    expect_ack(WINDOW_CUT, 2, windows);
+    expect_ack(2'b00, 2, windows);
+    abort_during_pass(0, 0, 3000);
+    send_abort();
+    wait_idle("second ABORT", budget(1, 0, 0));
+
+    // Whole window after the aborts
+    send_start();
+    stream(0);
+    expect_results(0);
+    windows++;
+    send_status();
+    expect_status(2, windows, 1'b0);
+    wait_idle("window after the aborts", budget(2, 1, 0));
+    shadow_window(0);
+    check_sets("window after the aborts");
+  endtask
+
+  // ABORTs that meet the end of the capture or the RESULT of pass 0
+  task automatic run_abort_close();
+    int passes;
+    int windows;
+    int leads[$];
+    int outcomes[3];
+    int w4;
+    load_case("timings");
+    send_config(1, 0);
+    send_start();
+    stream(0);
+    expect_result(0, 0);
+    wait_idle("first window", budget(1, 1, 0));
+    windows = 1;
+    w4 = last_word4;
+    shadow_capture(0, WINDOW);
+    shadow_set(1, 0);
+
+    // ABORT taken in the cycles around the last sample. The capture is cut, or
+    // pass 0 runs and the window is cut after its RESULT; the ACK tells which.
+    send_config(4, 0);
+    passes = 4;
+    leads = '{14, 12, 10, 9, 8, 7, 6, 5, 4, 3, 2, 1, 0, -1, -2, -3, -4, -6};
+    outcomes = '{0, 0, 0};
+    foreach (leads[n]) begin
+      longint base;
+      longint taken;
+      realtime deadline;
+      string step;
+      step = $sformatf("ABORT %0d samples before the last", leads[n]);
+      base = samples_taken;
+      ready_forbidden = 1'b0;
+      send_start();
+      stream(0);
+      deadline = $realtime + budget(0, 1, 0) * 1000.0;
+      while (samples_taken - base < WINDOW - (leads[n] > 0 ? leads[n] : 0) && $realtime < deadline)
+        @(posedge clk);
+      if (leads[n] < 0)
+        repeat (-leads[n]) @(posedge clk);
+      collecting = 1'b1;
+      cut_allowed = 1'b1;
+      bound_armed = 1'b1;
+      send_abort();
+      wait_collected_ack(step, budget(1, 1, 0));
+      collecting = 1'b0;
+      cut_allowed = 1'b0;
+      taken = samples_taken - base;
+      if (collected.size() == 1 && is_ack(collected[0].words, CAPTURE_CUT, passes, windows)) begin
+        outcomes[0]++;
+        $display("INFO %s: capture cut after %0d samples, header %0d clk cycles after the last one",
+                 step, taken, abort_cycle - last_sample_cycle);
+        if (taken == WINDOW && abort_cycle >= last_sample_cycle + 2)
+          fail($sformatf("%s: capture cut although the header was taken %0d clk cycles after the last sample",
+                         step, abort_cycle - last_sample_cycle));
+        report_bound(step);
+        if (taken < WINDOW)
+          smp_withdraw = 1'b1;
+        shadow_capture(0, taken);
+        send_read(0);
+        expect_shadow(0, step);
+      end else if (collected.size() == 2 && matches_result(collected[0].words, 0, 0)
+                   && is_ack(collected[1].words, WINDOW_CUT, passes, windows)) begin
+        outcomes[1]++;
+        $display("INFO %s: pass 0 ran, header %0d clk cycles after the last sample", step,
+                 abort_cycle - last_sample_cycle);
+        if (taken != WINDOW)
+          fail($sformatf("%s: pass 0 ran after %0d samples", step, taken));
+        bound_checking = 1'b0;
+        shadow_capture(0, WINDOW);
+        shadow_set(1, 0);
+        send_read(1);
+        expect_shadow(1, step);
+      end else begin
+        outcomes[2]++;
+        fail($sformatf("%s: %0d samples taken, expected an ACK of a capture cut alone or RESULT 0 and an ACK of a window cut, seen %s",
+                       step, taken, collected_text()));
+      end
+      collected.delete();
+      repeat (4) @(posedge clk);
+      ready_forbidden = 1'b1;
+      wait_idle({step, ", set"}, budget(0, 0, 1));
+    end
+    $display("INFO ABORT around the last sample: %0d capture cuts, %0d window cuts, %0d others",
+             outcomes[0], outcomes[1], outcomes[2]);
+    if (outcomes[0] == 0 || outcomes[1] == 0)
+      fail("the ABORTs around the last sample did not give both outcomes");
+    ready_forbidden = 1'b0;
+
+    // ABORT around the RESULT of pass 0, placed by its word 4. One that comes
+    // after the RESULT is written lets pass 1 run too.
+    outcomes = '{0, 0, 0};
+    for (int d = -18; d <= 4; d++) begin
+      string step;
+      step = $sformatf("ABORT at word 4 %0d of pass 0", d);
+      ready_forbidden = 1'b0;
+      send_start();
+      stream(0);
+      wait_captures(captures_done + 1, budget(0, 1, 0));
+      collecting = 1'b1;
+      wait_cycle(last_capture_cycle + w4 + d);
+      send_abort();
+      wait_collected_ack(step, budget(2, 0, 0));
+      collecting = 1'b0;
+      if (collected.size() == 2 && matches_result(collected[0].words, 0, 0)
+          && is_ack(collected[1].words, WINDOW_CUT, passes, windows)) begin
+        outcomes[0]++;
+        shadow_capture(0, WINDOW);
+        shadow_set(1, 0);
+        $display("INFO %s: pass 0 only", step);
+      end else if (collected.size() == 3 && matches_result(collected[0].words, 0, 0)
+                   && matches_result(collected[1].words, 0, 1)
+                   && is_ack(collected[2].words, WINDOW_CUT, passes, windows)) begin
+        outcomes[1]++;
+        shadow_window(0);
+        $display("INFO %s: passes 0 and 1", step);
+      end else begin
+        outcomes[2]++;
+        fail($sformatf("%s: expected RESULT 0, maybe RESULT 1, and an ACK of a window cut, seen %s",
+                       step, collected_text()));
+      end
+      collected.delete();
+    end
+    $display("INFO ABORT around the RESULT of pass 0: %0d with pass 0 only, %0d with pass 1 too, %0d others",
+             outcomes[0], outcomes[1], outcomes[2]);
+    if (outcomes[0] == 0 || outcomes[1] == 0)
+      fail("the ABORTs around the RESULT did not give both outcomes");
+    ready_forbidden = 1'b1;
+    check_sets("ABORT around the RESULT of pass 0");
+    ready_forbidden = 1'b0;
+
+  endtask
+
+  // Main or fabric reset asserted at the first clk edge that shows the capture
+  // cut, to land between the cut and the ACK
+  task automatic reset_at_cut(bit main);
+    wait_ready(1'b0, 5.0);
+    #(INPUT_DELAY);
+    if (main)
+      rst_n = 1'b0;
+    else
+      fab_rst_n = 1'b0;
+  endtask
+
+  // START and some samples of the window, then an ABORT into the empty FIFO
+  task automatic start_for_cut(int window, int count);
+    ready_forbidden = 1'b0;
+    send_start();
+    stream(window, 0, count);
+    wait_commands(5.0);
+    wait_stream(budget(0, 1, 0));
+    repeat (20) @(posedge clk);
+    cut_allowed = 1'b1;
+    bound_armed = 1'b1;
+    send_abort();
+  endtask
+
+  task automatic run_abort_resets();
+    int windows;
+    int outcomes[3];
+    load_case("timings");
+
+    // Main reset just after the ABORT header is taken in a capture
+    send_config(2, 0);
+    start_for_cut(0, 600);
+    wait_aborts_taken(aborts_taken + 1, 5.0);
+    main_reset_assert();
+    expect_link_status(1'b0, 1'b0);
+    repeat (40) @(posedge clk);
+    ready_forbidden = 1'b1;
+    send_status();
+    main_reset_release();
+    expect_status(4, 0, 1'b0);
+    send_abort();
+    expect_ack(2'b00, 4, 0);
+    wait_idle("main reset as the ABORT reaches a capture", 20.0);
+    cut_allowed = 1'b0;
+    bound_checking = 1'b0;
+
+    // Main reset between a capture cut and its ACK
+    send_config(2, 0);
+    start_for_cut(0, 600);
+    reset_at_cut(1'b1);
+    expect_link_status(1'b0, 1'b0);
+    repeat (40) @(posedge clk);
+    ready_forbidden = 1'b1;
+    send_status();
+    main_reset_release();
+    expect_status(4, 0, 1'b0);
+    send_abort();
+    expect_ack(2'b00, 4, 0);
+    wait_idle("main reset between a capture cut and its ACK", 20.0);
+    report_bound("main reset between a capture cut and its ACK");
+    cut_allowed = 1'b0;
+
+    // Main reset, one cycle long, during a pass with an ABORT waiting
+    send_config(2, 0);
+    ready_forbidden = 1'b0;
+    send_start();
+    stream(0);
+    wait_captures(captures_done + 1, budget(0, 1, 0));
+    repeat (3000) @(posedge clk);
+    send_abort();
+    wait_aborts_taken(aborts_taken + 1, 5.0);
+    repeat (50) @(posedge fab_clk);
+    main_reset_assert();
+    ready_forbidden = 1'b1;
+    send_status();
+    main_reset_release();
+    expect_link_status(1'b0, 1'b0);
+    expect_status(4, 0, 1'b0);
+    send_abort();
+    expect_ack(2'b00, 4, 0);
+    wait_idle("main reset during a pass with an ABORT waiting", 20.0);
+
+    // Main reset between a window cut and its ACK: the RESULT is held by
+    // rpt_ready before its header is taken, so the link pads it. The ACK
+    // behind it in the report FIFO is lost, or padded if the link pads it too.
+    send_config(2, 0);
+    send_status();
+    expect_status(2, 0, 1'b0);
+    wait_idle("CONFIG of two passes", 20.0);
+    collecting = 1'b1;
+    rpt_credits = 0;
+    rpt_ready_mode = READY_CREDIT;
+    ready_forbidden = 1'b0;
+    send_start();
+    stream(0);
+    wait_captures(captures_done + 1, budget(0, 1, 0));
+    repeat (3000) @(posedge clk);
+    send_abort();
+    wait_report_stall({RPT_RESULT, 8'd0}, 0, budget(1, 0, 0));
+    repeat (50) @(posedge fab_clk);
+    main_reset_assert();
+    ready_forbidden = 1'b1;
+    send_status();
+    main_reset_release();
+    repeat (50) @(posedge fab_clk);
+    rpt_ready_mode = READY_HIGH;
+    expect_link_status(1'b1, 1'b0);
+    send_abort();
+    begin
+      realtime deadline;
+      logic [31:0] padded[$];
+      bit wrong;
+      deadline = $realtime + 20000.0;
+      while (!(collected.size() >= 3 && collected[collected.size() - 1].words[0][31:24] === RPT_ACK)
+             && $realtime < deadline)
+        @(posedge fab_clk);
+      repeat (100) @(posedge fab_clk);
+      collecting = 1'b0;
+      padded.push_back(result_words[0][0][0]);
+      repeat (5)
+        padded.push_back(32'd0);
+      wrong = collected.size() < 3 || collected.size() > 4 || collected[0].words.size() != 6;
+      for (int i = 0; i < 6 && !wrong; i++)
+        wrong = collected[0].words[i] !== padded[i];
+      if (!wrong && collected.size() == 4)
+        wrong = collected[1].words.size() != 2 || collected[1].words[0] !== header(RPT_ACK, 8'd0, 16'd1)
+                || collected[1].words[1] !== 32'd0;
+      if (!wrong)
+        wrong = collected[collected.size() - 2].words.size() != 2
+                || collected[collected.size() - 2].words[0] !== header(RPT_STATUS, 8'd0, 16'd1)
+                || collected[collected.size() - 2].words[1] !== {16'd0, 10'd0, 2'd3, 4'd0}
+                || !is_ack(collected[collected.size() - 1].words, 2'b00, 4, 0);
+      if (wrong)
+        fail($sformatf("main reset between a window cut and its ACK: expected the padded RESULT, maybe a padded ACK, a STATUS and a clear ACK, seen %s",
+                       collected_text()));
+      else if (collected.size() == 4)
+        $display("INFO main reset between a window cut and its ACK: the ACK behind the RESULT was padded");
+      else
+        $display("INFO main reset between a window cut and its ACK: the ACK behind the RESULT was lost");
+      collected.delete();
+    end
+    wait_idle("main reset between a window cut and its ACK", 20.0);
+
+    // Fabric reset with an ABORT waiting during a pass: the ABORT is lost and
+    // the window completes
+    send_config(2, 0);
+    windows = 0;
+    ready_forbidden = 1'b0;
+    send_start();
+    stream(0);
+    expect_results(0);
+    windows++;
+    wait_captures(captures_done + 1, budget(0, 1, 0));
+    repeat (2000) @(posedge clk);
+    send_abort();
+    wait_aborts_taken(aborts_taken + 1, 5.0);
+    repeat (50) @(posedge fab_clk);
+    fab_reset_assert();
+    send_status();
+    fab_reset_release();
+    expect_status(2, windows, 1'b0);
+    send_abort();
+    expect_ack(2'b00, 2, windows);
+    wait_idle("fabric reset during a pass with an ABORT waiting", budget(2, 0, 0));
+    shadow_window(0);
+
+    // Fabric reset between a capture cut and its ACK: the next ACK reports it
+    start_for_cut(1, 601);
+    reset_at_cut(1'b0);
+    repeat (20) @(posedge fab_clk);
+    fab_reset_release();
+    report_bound("fabric reset between a capture cut and its ACK");
+    cut_allowed = 1'b0;
+    ready_forbidden = 1'b1;
+    repeat (20) @(posedge fab_clk);
+    send_abort();
+    expect_ack(CAPTURE_CUT, 2, windows);
+    send_abort();
+    expect_ack(2'b00, 2, windows);
+    wait_idle("fabric reset between a capture cut and its ACK", 20.0);
+    shadow_capture(1, 601);
+    check_sets("fabric reset between a capture cut and its ACK");
+
+    // The same, with a START before the next ACK
+    start_for_cut(1, 200);
+    reset_at_cut(1'b0);
+    repeat (20) @(posedge fab_clk);
+    fab_reset_release();
+    cut_allowed = 1'b0;
+    repeat (20) @(posedge fab_clk);
+    send_start();
+    stream(0);
+    expect_results(0);
+    windows++;
+    wait_idle("window after a capture cut whose ACK was lost", budget(2, 1, 0));
+    send_abort();
+    expect_ack(2'b00, 2, windows);
+    wait_idle("fabric reset between a capture cut and its ACK, then START", 20.0);
+
+    // Fabric reset between a window cut and its ACK: the RESULT is held by
+    // rpt_ready before its header is taken, and the ACK waits behind it in the
+    // report FIFO. Both are lost with the FIFO, and the cut is not reported
+    // again.
+    rpt_credits = 0;
+    rpt_ready_mode = READY_CREDIT;
+    ready_forbidden = 1'b0;
+    send_start();
+    stream(0);
+    wait_captures(captures_done + 1, budget(0, 1, 0));
+    repeat (3000) @(posedge clk);
+    send_abort();
+    wait_report_stall({RPT_RESULT, 8'd0}, 0, budget(1, 0, 0));
+    repeat (50) @(posedge fab_clk);
+    fab_reset_assert();
+    repeat (20) @(posedge fab_clk);
+    fab_reset_release();
+    rpt_ready_mode = READY_HIGH;
+    ready_forbidden = 1'b1;
+    repeat (20) @(posedge fab_clk);
+    send_abort();
+    expect_ack(2'b00, 2, windows);
+    wait_idle("fabric reset between a window cut and its ACK", 20.0);
+    shadow_capture(0, WINDOW);
+    shadow_set(1, 0);
+    check_sets("fabric reset between a window cut and its ACK");
+
+    // Fabric reset once the RESULT of pass 0 is due, with rpt_ready low from
+    // before the window and STATUS answers in the report FIFO ahead of it. If
+    // the RESULT went into the FIFO, the window was cut. Its ACK is then lost
+    // with the FIFO, or, if it waited for room and was made in the reset, the
+    // next ACK reports the cut. If the RESULT waited for room, the ABORT is
+    // lost and the window goes on. The report FIFO's size decides which, so
+    // the number of answers is swept from 0 to 5 and each outcome must occur.
+    load_case("workload");
+    send_config(4, 0);
+    send_status();
+    expect_status(4, windows, 1'b0);
+    wait_idle("CONFIG of four passes", 20.0);
+    outcomes = '{0, 0, 0};
+    for (int answers = 0; answers <= 5; answers++) begin
+      string step;
+      longint due;
+      step = $sformatf("fabric reset at the RESULT with %0d STATUS answers held", answers);
+      rpt_ready_mode = READY_LOW;
+      collecting = 1'b1;
+      ready_forbidden = 1'b0;
+      for (int i = 0; i < answers; i++)
+        send_status();
+      send_start();
+      stream(0);
+      wait_captures(captures_done + 1, budget(0, 1, 0));
+      due = last_capture_cycle + PASS_LIMIT + 3000;
+      repeat (3000) @(posedge clk);
+      send_abort();
+      wait_aborts_taken(aborts_taken + 1, 5.0);
+      wait_cycle(due);
+      fab_reset_assert();
+      repeat (50) @(posedge fab_clk);
+      fab_reset_release();
+      rpt_ready_mode = READY_HIGH;
+      repeat (3 * PASS_LIMIT + 2000) @(posedge clk);
+      send_abort();
+      send_abort();
+      begin
+        realtime deadline;
+        deadline = $realtime + 20000.0;
+        while (collected.size() < 5 && !(collected.size() == 2 && collected[1].words[0][31:24] === RPT_ACK)
+               && $realtime < deadline)
+          @(posedge fab_clk);
+        repeat (100) @(posedge fab_clk);
+      end
+      collecting = 1'b0;
+      if (collected.size() == 2 && is_ack(collected[0].words, WINDOW_CUT, 4, windows)
+          && is_ack(collected[1].words, 2'b00, 4, windows)) begin
+        outcomes[0]++;
+        $display("INFO %s: the window was cut and the next ACK reports it", step);
+      end else if (collected.size() == 2 && is_ack(collected[0].words, 2'b00, 4, windows)
+                   && is_ack(collected[1].words, 2'b00, 4, windows)) begin
+        outcomes[1]++;
+        $display("INFO %s: the window was cut and its ACK lost with the report FIFO", step);
+      end else if (collected.size() == 5 && matches_result(collected[0].words, 0, 1)
+                   && matches_result(collected[1].words, 0, 2) && matches_result(collected[2].words, 0, 3)
+                   && is_ack(collected[3].words, 2'b00, 4, windows + 1)
+                   && is_ack(collected[4].words, 2'b00, 4, windows + 1)) begin
+        outcomes[2]++;
+        windows++;
+        $display("INFO %s: the ABORT was lost and the window completed", step);
+      end else begin
+        fail($sformatf("%s: expected two clear ACKs, an ACK of a window cut and a clear one, or RESULTs 1 to 3 and two clear ACKs, seen %s",
+                       step, collected_text()));
+        if (collected.size() > 2)
+          windows++;
+      end
+      collected.delete();
+    end
+    if (outcomes[0] == 0 || outcomes[1] == 0 || outcomes[2] == 0)
+      fail($sformatf("fabric reset at the RESULT: %0d ACKs reported again, %0d lost, %0d windows completed; each outcome must be seen",
+                     outcomes[0], outcomes[1], outcomes[2]));
+    load_case("timings");
+    ready_forbidden = 1'b1;
+
+    // ABORT offered in the first cycle after each reset
+    send_config(3, 0);
+    send_status();
+    expect_status(3, windows, 1'b0);
+    wait_idle("CONFIG before the resets", 20.0);
+    fab_reset_assert();
+    send_abort();
+    fab_reset_release();
+    expect_ack(2'b00, 3, windows);
+    wait_idle("ABORT after a fabric reset", 20.0);
+    main_reset_assert();
+    send_abort();
+    main_reset_release();
+    expect_link_status(1'b0, 1'b0);
+    expect_ack(2'b00, 4, 0);
+    wait_idle("ABORT after a main reset", 20.0);
+    main_reset_assert();
+    fab_reset_assert();
+    repeat (10) @(posedge clk);
+    send_abort();
+    fab_reset_release();
+    main_reset_release();
+    link_optional = 1;
+    expect_ack(2'b00, 4, 0);
+    wait_idle("ABORT after both resets", 20.0);
+
+    // Clean window
+    send_config(2, 0);
+    ready_forbidden = 1'b0;
+    send_start();
+    stream(0);
+    expect_results(0);
+    wait_idle("window after the resets", budget(2, 1, 0));
+    send_abort();
+    expect_ack(2'b00, 2, 1);
+    wait_idle("ABORT after the window", 20.0);
+  endtask
+
   // Watchdog
   initial begin : watchdog
     #2_000_000.0;
@@ -1471,6 +2519,21 @@
       "backpressure": run_backpressure();
       "main_reset": run_main_reset();
       "fab_reset": run_fab_reset();
+      "abort": run_abort();
+      "abort_resets": begin
+        // The close calls follow the resets in one run, after a main reset
+        // that clears the count and the configuration.
+        run_abort_resets();
+        repeat (300) @(posedge fab_clk);
+        if (busy())
+          fail({"left over before the close calls: ", pending()});
+        main_reset_assert();
+        expect_link_status(1'b0, 1'b0);
+        repeat (40) @(posedge clk);
+        main_reset_release();
+        repeat (40) @(posedge fab_clk);
+        run_abort_close();
+      end
       default: abort({"unknown test '", test_name, "'"});
     endcase
 
