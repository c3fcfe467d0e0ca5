--- a/ncs_tb.sv
+++ b/ncs_tb.sv
@@ -12,11 +12,17 @@
   // after the report crossing, so the two may differ by a few fab_clk cycles.
   localparam int PASS_TOLERANCE = 32;
 
-  // Outputs are registered behind a reset synchronizer and the reset stretcher,
-  // so they are judged from the fifth edge of a reset onwards.
+  // Outputs are judged from the fifth edge of every reset onwards, whatever
+  // state they start in at power-up.
   localparam int RESET_SETTLE = 5;
   localparam int READY_RISE_LIMIT = 12;
 
+  // At an edge that comes at least this long after a reset was asserted (the
+  // bound on the reset paths), the ports behind that reset must be closed, so
+  // that no word moves: smp_ready for rst_n, cmd_ready for either reset and
+  // rpt_valid for fab_rst_n. The reset at power-up is judged by RESET_SETTLE.
+  localparam real RESET_PATH_BOUND = 0.8;
+
   // Inputs change shortly after the edge, so an output that followed an input
   // without a register would move between edges.
   localparam real INPUT_DELAY = 0.1;
@@ -43,8 +49,8 @@
   localparam logic [1:0] WINDOW_CUT = 2'b10;
 
   // Revision in bits [9:6] of a sequencer STATUS body. The bench keeps its own
-  // value instead of the package's, so that a wrong tie fails every STATUS.
-  localparam logic [3:0] REVISION = 4'd3;
+  // value instead of the package's, so that a wrong value fails every STATUS.
+  localparam logic [3:0] REVISION = 4'd7;
 
   // smp_ready falls within this many clk cycles of an ABORT header taken into
   // an empty command FIFO during a capture
@@ -561,6 +567,40 @@
   realtime clk_edge = -1.0;
   realtime fab_edge = -1.0;
 
+  // Assertion times of the resets in a run, negative until the first. Only the
+  // first edge of a reset that finds a port open fails.
+  realtime main_assert_time = -1.0;
+  realtime fab_assert_time = -1.0;
+  bit smp_open_failed = 1'b0;
+  bit cmd_open_failed = 1'b0;
+  bit rpt_open_failed = 1'b0;
+
+  always @(negedge rst_n) begin
+    main_assert_time = $realtime;
+    smp_open_failed = 1'b0;
+    cmd_open_failed = 1'b0;
+  end
+
+  always @(negedge fab_rst_n) begin
+    fab_assert_time = $realtime;
+    cmd_open_failed = 1'b0;
+    rpt_open_failed = 1'b0;
+  end
+
+  function automatic bit reset_holds(logic reset_n, realtime assert_time);
+    return judging && reset_n === 1'b0 && assert_time >= 0.0
+           && $realtime - assert_time >= RESET_PATH_BOUND;
+  endfunction
+
+  function automatic void port_in_reset(string port, logic value, string reset, realtime assert_time,
+                                        ref bit failed);
+    if (value === 1'b0 || failed)
+      return;
+    failed = 1'b1;
+    fail($sformatf("%s is %b at an edge %0.3f ns after %s was asserted", port, value,
+                   $realtime - assert_time, reset));
+  endfunction
+
   always @(smp_ready)
     if (judging && rst_n && $realtime != clk_edge)
       fail("smp_ready changed between clk edges");
@@ -604,6 +644,8 @@
     taken = smp_valid && smp_ready === 1'b1;
 
     // Monitor
+    if (reset_holds(rst_n, main_assert_time))
+      port_in_reset("smp_ready", smp_ready, "rst_n", main_assert_time, smp_open_failed);
     if (!rst_n) begin
       if (main_low_edges < RESET_SETTLE)
         main_low_edges++;
@@ -710,6 +752,12 @@
     fab_edge = $realtime;
 
     // Ports in reset
+    if (reset_holds(fab_rst_n, fab_assert_time)) begin
+      port_in_reset("cmd_ready", cmd_ready, "fab_rst_n", fab_assert_time, cmd_open_failed);
+      port_in_reset("rpt_valid", rpt_valid, "fab_rst_n", fab_assert_time, rpt_open_failed);
+    end
+    if (reset_holds(rst_n, main_assert_time))
+      port_in_reset("cmd_ready", cmd_ready, "rst_n", main_assert_time, cmd_open_failed);
     if (!fab_rst_n || !rst_n) begin
       if (either_low_edges < RESET_SETTLE)
         either_low_edges++;
@@ -2491,6 +2539,308 @@
     wait_idle("ABORT after the window", 20.0);
   endtask
 
+  // Resets that meet a transfer at a port
+
+  // Returns just after the monitors have run at a fab_clk edge
+  task automatic after_fab_edge();
+    @(posedge fab_clk);
+    #0.001;
+  endtask
+
+  function automatic bit command_link_idle();
+    return cmd_ready === 1'b1 && !ready_pending && !cmd_valid && cmd_queue.size() == 0;
+  endfunction
+
+  // Returns after an edge with cmd_ready high and no reset release pending,
+  // with nothing offered on the command link
+  task automatic wait_command_link(string step);
+    realtime deadline;
+    deadline = $realtime + 5000.0;
+    do
+      after_fab_edge();
+    while (!command_link_idle() && $realtime < deadline);
+    if (!command_link_idle())
+      abort({step, ": the command link is not ready"});
+  endtask
+
+  // As wait_idle, but a step that does not end fails alone. What it left is
+  // dropped, and both resets bring the block back to its reset configuration.
+  task automatic settle(string step, real limit_us, output bit clean);
+    realtime deadline;
+    deadline = $realtime + limit_us * 1000.0;
+    while (busy() && $realtime < deadline)
+      @(posedge fab_clk);
+    clean = !busy();
+    if (clean) begin
+      $display("INFO %0.3f us: %s done", $realtime / 1000.0, step);
+      return;
+    end
+    fail($sformatf("%s: timed out after %0.1f us, %s", step, limit_us, pending()));
+    expected.delete();
+    link_expected.delete();
+    cmd_queue.delete();
+    smp_withdraw = 1'b1;
+    collecting = 1'b1;
+    main_reset_assert();
+    fab_reset_assert();
+    repeat (20) @(posedge clk);
+    fab_reset_release();
+    main_reset_release();
+    repeat (100) @(posedge fab_clk);
+    collecting = 1'b0;
+    collected.delete();
+    shadow_known = '{1'b0, 1'b0};
+  endtask
+
+  // Main reset of one clk cycle between two fab_clk edges, from the given
+  // offset after the edge at which a command header goes on the port. The
+  // command must be executed, whether cmd_ready takes the header at the next
+  // edge or holds it until the reset is over.
+  task automatic main_pulse(int offset_ps, int kind);
+    string step;
+    string name;
+    realtime deadline;
+    bit clean;
+    name = kind == 0 ? "STATUS" : kind == 1 ? "CONFIG" : kind == 2 ? "ABORT" : "START";
+    step = $sformatf("%s header offered, main reset pulse %0d ps after the edge", name, offset_ps);
+    ready_forbidden = kind != 3;
+    wait_command_link(step);
+    case (kind)
+      0: send_status();
+      1: begin
+        send_config(2, 32'd0);
+        send_status();
+      end
+      2: send_abort();
+      default: send_start();
+    endcase
+    after_fab_edge();
+    #(offset_ps / 1000.0 - 0.001);
+    rst_n = 1'b0;
+    #(clk_period_ns);
+    rst_n = 1'b1;
+    @(posedge fab_clk);
+    $display("INFO %s: cmd_valid %b, cmd_ready %b at the edge after the pulse", step, cmd_valid, cmd_ready);
+
+    expect_link_status(1'b0, 1'b0);
+    case (kind)
+      0: expect_status(4, 0, 1'b0);
+      1: expect_status(2, 0, 1'b0);
+      2: expect_ack(2'b00, 4, 0);
+      default: begin
+        deadline = $realtime + 5000.0;
+        while (smp_ready !== 1'b1 && $realtime < deadline)
+          @(posedge clk);
+        if (smp_ready !== 1'b1)
+          fail({step, ": the capture was not armed"});
+        send_abort();
+        expect_ack(CAPTURE_CUT, 4, 0);
+      end
+    endcase
+    settle(step, 20.0, clean);
+    ready_forbidden = 1'b1;
+  endtask
+
+  task automatic run_reset_pulse();
+    int offsets[$];
+    offsets = '{20, 500, 980};
+    foreach (offsets[n])
+      for (int kind = 0; kind < 4; kind++)
+        main_pulse(offsets[n], kind);
+  endtask
+
+  // A reset asserted at the given offset after the fab_clk edge at which a
+  // STATUS header goes on the command port. cmd_ready must be low at the next
+  // edge, and the header, offered again after the reset, is answered.
+  task automatic reset_on_command(bit main, int offset_ps, int passes, int windows, output bit clean);
+    string step;
+    step = $sformatf("%s asserted %0d ps after a STATUS header is offered", main ? "rst_n" : "fab_rst_n",
+                     offset_ps);
+    wait_command_link(step);
+    send_status();
+    after_fab_edge();
+    #(offset_ps / 1000.0 - 0.001);
+    if (main)
+      rst_n = 1'b0;
+    else
+      fab_rst_n = 1'b0;
+    repeat (10) @(posedge fab_clk);
+    if (main) begin
+      main_reset_release();
+      expect_link_status(1'b0, 1'b0);
+      expect_status(4, 0, 1'b0);
+    end else begin
+      fab_reset_release();
+      expect_status(passes, windows, 1'b0);
+    end
+    settle(step, 20.0, clean);
+  endtask
+
+  // Waits for the fab_clk edge that puts the given word of the report packet
+  // in progress on the port, the header being word 0
+  task automatic wait_report_word(int index, real limit_us);
+    realtime deadline;
+    deadline = $realtime + limit_us * 1000.0;
+    do
+      after_fab_edge();
+    while (!(rx_words.size() == index && rpt_valid === 1'b1) && $realtime < deadline);
+    if (!(rx_words.size() == index && rpt_valid === 1'b1))
+      abort($sformatf("report word %0d not offered within %0.1f us, %s", index, limit_us, pending()));
+  endtask
+
+  // fab_rst_n asserted at the given offset after the edge that offers word 300
+  // of a SAMPLES packet. rpt_valid must be low at the next edge, the packet is
+  // cut and the read-back ends.
+  task automatic fab_reset_on_report(int offset_ps, int passes, int windows, output bit clean);
+    string step;
+    step = $sformatf("fab_rst_n asserted %0d ps after SAMPLES word 300 is offered", offset_ps);
+    send_read(0);
+    expect_shadow(0, step);
+    expected[expected.size() - 1].check = CHECK_CUT;
+    wait_report_word(300, budget(0, 0, 1));
+    #(offset_ps / 1000.0 - 0.001);
+    fab_rst_n = 1'b0;
+    repeat (10) @(posedge fab_clk);
+    fab_reset_release();
+    send_status();
+    expect_status(passes, windows, 1'b0);
+    settle(step, 20.0, clean);
+  endtask
+
+  // rst_n asserted at the given offset after a clk edge, while a capture takes
+  // a sample in every cycle. smp_ready must be low at the next edge.
+  task automatic main_reset_on_stream(int offset_ps, output bit clean);
+    string step;
+    longint base;
+    realtime deadline;
+    step = $sformatf("rst_n asserted %0d ps after a clk edge in a capture", offset_ps);
+    base = samples_taken;
+    ready_forbidden = 1'b0;
+    send_start();
+    stream(0);
+    deadline = $realtime + budget(0, 1, 0) * 1000.0;
+    while (samples_taken - base < 300 && $realtime < deadline)
+      @(posedge clk);
+    #(offset_ps / 1000.0);
+    rst_n = 1'b0;
+    smp_withdraw = 1'b1;
+    expect_link_status(1'b0, 1'b0);
+    repeat (20) @(posedge clk);
+    ready_forbidden = 1'b1;
+    main_reset_release();
+    send_status();
+    expect_status(4, 0, 1'b0);
+    settle(step, 20.0, clean);
+  endtask
+
+  task automatic run_reset_edges();
+    int fab_offsets[$];
+    int clk_offsets[$];
+    int passes;
+    int windows;
+    bit clean;
+    load_case("basic");
+
+    // Offsets from the edge in ps. 101 ps after a fab_clk edge is 1.9 ns before
+    // the next, and each clk offset leaves more than the reset paths' bound
+    // before the next clk edge.
+    fab_offsets = '{20, 101, 500, 980};
+    clk_offsets = '{20, 50, 85};
+
+    // One window, so that set 0 holds its samples
+    send_config(case_passes, case_threshold);
+    send_start();
+    stream(0);
+    expect_results(0);
+    wait_idle("window", budget(case_passes, 1, 0));
+    passes = case_passes;
+    windows = 1;
+    shadow_window(0);
+    ready_forbidden = 1'b1;
+
+    // Fabric resets on a SAMPLES packet, then on a command. A step that fails
+    // to end leaves the reset configuration.
+    foreach (fab_offsets[n]) begin
+      fab_reset_on_report(fab_offsets[n], passes, windows, clean);
+      if (!clean)
+        break;
+    end
+    foreach (fab_offsets[n]) begin
+      if (!clean) begin
+        passes = 4;
+        windows = 0;
+      end
+      reset_on_command(1'b0, fab_offsets[n], passes, windows, clean);
+    end
+
+    // Main resets on a command and on the sample stream
+    foreach (fab_offsets[n])
+      reset_on_command(1'b1, fab_offsets[n], 4, 0, clean);
+    foreach (clk_offsets[n])
+      main_reset_on_stream(clk_offsets[n], clean);
+  endtask
+
+  // Main reset at the given offset after the edge that offers the given word
+  // of a SAMPLES packet, held for about a fab_clk period. Every later word of
+  // the packet must be zero. A STATUS answer waiting behind it in the report
+  // FIFO is lost with the FIFO.
+  task automatic main_reset_on_report(int offered, int offset_ps, bit behind);
+    string step;
+    bit clean;
+    step = $sformatf("main reset %0d ps after SAMPLES word %0d is offered%s", offset_ps, offered,
+                     when(behind, ", a STATUS answer behind it"));
+    send_config(case_passes, case_threshold);
+    ready_forbidden = 1'b0;
+    send_start();
+    send_read(0);
+    if (behind)
+      send_status();
+    stream(0);
+    expect_results(0);
+    expect_set(0, 0);
+    wait_report_word(offered, budget(case_passes, 1, 1));
+    #(offset_ps / 1000.0 - 0.001);
+    rst_n = 1'b0;
+    if (expected.size() != 1 || expected[0].words[0][31:24] != RPT_SAMPLES) begin
+      abort({step, ": the SAMPLES packet is not the one expected next, ", pending()});
+      return;
+    end
+    for (int i = offered + 1; i < expected[0].words.size(); i++)
+      expected[0].words[i] = 32'd0;
+    expected[0].name = $sformatf("%s, cut after word %0d", expected[0].name, offered);
+    expect_link_status(offered < WINDOW, 1'b0);
+    #2.0;
+    ready_forbidden = 1'b1;
+    main_reset_release();
+    send_status();
+    expect_status(4, 0, 1'b0);
+    settle(step, 20.0, clean);
+  endtask
+
+  task automatic run_reset_report();
+    int offsets[$];
+    load_case("basic");
+
+    // 1,116 ps before the next edge is 885 ps after this one.
+    offsets = '{20, 500, 885, 980};
+    foreach (offsets[n])
+      main_reset_on_report(WINDOW - 2, offsets[n], 1'b0);
+    foreach (offsets[n])
+      main_reset_on_report(WINDOW, offsets[n], 1'b1);
+  endtask
+
+  // A clean start for the second part of a run
+  task automatic reset_between_parts(string part);
+    repeat (300) @(posedge fab_clk);
+    if (busy())
+      fail({"left over after ", part, ": ", pending()});
+    main_reset_assert();
+    expect_link_status(1'b0, 1'b0);
+    repeat (40) @(posedge clk);
+    main_reset_release();
+    repeat (40) @(posedge fab_clk);
+  endtask
+
   // Watchdog
   initial begin : watchdog
     #2_000_000.0;
@@ -2521,8 +2871,20 @@
       "threshold": run_threshold();
       "collisions": run_collisions();
       "backpressure": run_backpressure();
-      "main_reset": run_main_reset();
-      "fab_reset": run_fab_reset();
+      // Sign-off takes at most twelve runs, so the resets that meet a
+      // transfer follow the reset runs, after a main reset that clears the
+      // count and the configuration.
+      "main_reset": begin
+        run_main_reset();
+        reset_between_parts("the main resets");
+        run_reset_pulse();
+        run_reset_report();
+      end
+      "fab_reset": begin
+        run_fab_reset();
+        reset_between_parts("the fabric resets");
+        run_reset_edges();
+      end
       "abort": run_abort();
       "abort_resets": begin
         // The close calls follow the resets in one run, after a main reset
