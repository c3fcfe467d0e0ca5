// Unit testbench of the wide capture, with release 1.3's capture alongside, each writing into its own window

module wide_capture_tb;
  import ncs_pkg::*;

  localparam int SAMPLES = 2048;
  localparam int READ_DELAY = 3;
  localparam int WAIT_LIMIT = 20000;
  localparam int WATCHDOG_CYCLES = 600000;

  // The sequencer needs at least eight cycles from a cut to the next
  // cap_start, for the ACK and the next command.
  localparam int RESTART_GAP = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  real period_ns = 0.8889;
  string bench_name = "BENCH";
  string test_name = "all";

  initial begin : main_clock
    int period_ps;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps / 2) / 1000.0) clk = 1'b1;
      #((period_ps - period_ps / 2) / 1000.0) clk = 1'b0;
    end
  end

  // stream and step inputs, the same for both releases
  logic                smp_valid = 1'b0;
  logic [31:0]         smp_data = '0;
  logic                cap_start = 1'b0;
  logic                cap_abort = 1'b0;
  win_req_t [1:0][3:0] fill_req = '0;
  win_req_t [1:0][3:0] rb_req = '0;
  win_req_t [1:0][3:0] no_req = '0;

  // the wide capture and window
  logic                  smp_ready;
  logic                  cap_done;
  win_req_t [1:0][3:0]   cap_req;
  logic [1:0][3:0][63:0] win_rd;

  ncs_capture dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .smp_ready (smp_ready),
    .cap_start (cap_start),
    .cap_abort (cap_abort),
    .cap_done  (cap_done),
    .cap_req   (cap_req)
  );

  ncs_window u_window (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .cap_req  (cap_req),
    .srch_req (no_req),
    .xf_req   (no_req),
    .sub_req  (fill_req),
    .rb_req   (rb_req),
    .win_rd   (win_rd)
  );

  // release 1.3's capture and window
  logic                  old_smp_ready;
  logic                  old_cap_done;
  win_req_t [1:0][3:0]   old_cap_req;
  logic [1:0][3:0][63:0] old_win_rd;

  ncs_capture_v13 u_old_capture (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .smp_ready (old_smp_ready),
    .cap_start (cap_start),
    .cap_abort (cap_abort),
    .cap_done  (old_cap_done),
    .cap_req   (old_cap_req)
  );

  ncs_window_v13 u_old_window (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .cap_req  (old_cap_req),
    .srch_req (no_req),
    .xf_req   (no_req),
    .sub_req  (fill_req),
    .rb_req   (rb_req),
    .win_rd   (old_win_rd)
  );

  // check counters
  int passed = 0;
  int failed = 0;
  int reported = 0;
  int cycle = 0;
  string step = "power-on";

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (reported < 30) begin
        reported++;
        $display("%s FAIL in cycle %0d, %s: %s", bench_name, cycle, step, what);
      end
    end
  endfunction

  // sample source
  // A sample, once offered, stays offered until it is taken. Each sample
  // waits gap_before cycles before it is offered.
  bit          stream_on = 1'b0;
  int          gap_mode = 0;
  int          gap_percent = 0;
  int          stall_residue = -1;
  int          stall_cycles = 0;
  int          wait_left = 0;
  int          stream_index = 0;
  int          taken = 0;
  bit          took = 1'b0;
  logic [31:0] captured [SAMPLES];
  int          take_cycle [SAMPLES];

  function automatic logic [31:0] stream_value(input int index);
    return {16'(index * 40503 + 7), 16'(index * 2654435 ^ 16'h5a3c)};
  endfunction

  function automatic int gap_before(input int k);
    if (gap_mode == 1) begin
      return ($urandom_range(1, 100) <= gap_percent) ? $urandom_range(1, 3) : 0;
    end
    if (gap_mode == 2 && k % 4 == stall_residue) begin
      return stall_cycles;
    end
    return 0;
  endfunction

  always @(negedge clk) begin
    if (took) begin
      took = 1'b0;
      smp_valid = 1'b0;
      wait_left = gap_before(taken);
    end
    if (stream_on) begin
      if (!smp_valid) begin
        smp_valid = (wait_left == 0);
        if (wait_left > 0) begin
          wait_left--;
        end
      end
      smp_data = stream_value(stream_index);
    end else begin
      smp_valid = 1'b0;
    end
  end

  // At every rising edge: the cycle count, the ports against release 1.3,
  // the capture's requests against the window's rules, and the samples taken.
  // smp_ready and cap_done keep release 1.3's timing exactly. A capture
  // request goes to set 0 only, as a whole word of both lanes at one row or,
  // after a cut, as a low lane alone, after which the macro rests a cycle.
  // An idle lane is all zero, since the window ORs its clients' requests.
  bit compare_on = 1'b0;
  bit in_reset = 1'b0;
  int last_abort = -100;
  int half_writes = 0;
  int half_cycle [2] = '{-9, -9};

  always @(posedge clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("%s FAIL: watchdog after %0d cycles", bench_name, cycle);
      $error("watchdog");
      $finish;
    end

    if (compare_on) begin
      check(smp_ready === old_smp_ready, $sformatf("smp_ready %b, release 1.3 %b", smp_ready, old_smp_ready));
      check(cap_done === old_cap_done, $sformatf("cap_done %b, release 1.3 %b", cap_done, old_cap_done));
      if (in_reset) begin
        check(smp_ready === 1'b0, "smp_ready high in reset");
      end
    end
    in_reset = !rst_n;

    if (rst_n) begin
      check(cap_req[1] == '0, "capture request on set 1");
      for (int lane = 0; lane < 4; lane++) begin
        check(cap_req[0][lane].ce || cap_req[0][lane] == '0, $sformatf("lane %0d idle but not zero", lane));
      end
      for (int w = 0; w < 2; w++) begin
        win_req_t low;
        win_req_t high;
        low = cap_req[0][2 * w];
        high = cap_req[0][2 * w + 1];
        if (low.ce || high.ce) begin
          check(half_cycle[w] != cycle - 1, $sformatf("macro %0d request in the cycle after a half write", w));
        end
        if (low.ce && high.ce) begin
          check(low.we && high.we && low.addr == high.addr,
                $sformatf("macro %0d lanes disagree: rows %0d and %0d", w, low.addr, high.addr));
        end else if (low.ce) begin
          check(low.we, "capture read request");
          check(cycle - last_abort <= 3, $sformatf("macro %0d half write %0d cycles after the cut", w,
                                                   cycle - last_abort));
          half_writes++;
          half_cycle[w] = cycle;
        end else if (high.ce) begin
          check(0, $sformatf("macro %0d high lane written alone", w));
        end
      end
    end

    if (smp_valid && smp_ready) begin
      if (taken < SAMPLES) begin
        captured[taken] = smp_data;
        take_cycle[taken] = cycle;
      end
      taken++;
      stream_index++;
      took = 1'b1;
    end
  end

  // expected sets and read-back
  // Sample k lies in bits [32 (k % 2) +: 32] of row k / 8 of lane (k / 2) % 4.
  // A lane word marked free may hold either of two values and is not read.
  logic [63:0] shadow [2][4][256];
  bit          free [4][256];

  task automatic next_cycle();
    @(negedge clk);
    cap_start = 1'b0;
    cap_abort = 1'b0;
    fill_req = '0;
    rb_req = '0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      next_cycle();
    end
  endtask

  task automatic fill();
    for (int row = 0; row < 256; row++) begin
      next_cycle();
      for (int s = 0; s < 2; s++) begin
        for (int lane = 0; lane < 4; lane++) begin
          shadow[s][lane][row] = {$urandom, $urandom};
          if (s == 0) begin
            free[lane][row] = 1'b0;
          end
          fill_req[s][lane] = '{ce: 1'b1, we: 1'b1, addr: 8'(row), wd: shadow[s][lane][row]};
        end
      end
    end
    idle(2);
  endtask

  // Both sets of both windows, row 255 of set 0 first, checked in the third
  // cycle after each request
  task automatic read_back();
    int          wrong_new;
    int          wrong_old;
    int          order [$];
    logic [63:0] expected [$];
    int          due [$];
    int          lane_of [$];
    int          set_of [$];
    int          row_of [$];
    wrong_new = 0;
    wrong_old = 0;
    for (int s = 0; s < 2; s++) begin
      for (int n = 0; n < 256; n++) begin
        order.push_back(256 * s + ((s == 0) ? (n + 255) % 256 : n));
      end
    end
    for (int n = 0; n < order.size() + READ_DELAY; n++) begin
      next_cycle();
      while (due.size() > 0 && due[0] == cycle) begin
        int          s;
        int          lane;
        int          row;
        logic [63:0] value;
        void'(due.pop_front());
        s = set_of.pop_front();
        lane = lane_of.pop_front();
        row = row_of.pop_front();
        value = expected.pop_front();
        if (s == 1 || !free[lane][row]) begin
          if (win_rd[s][lane] !== value) begin
            wrong_new++;
            if (wrong_new <= 4) begin
              check(0, $sformatf("set %0d lane %0d row %0d reads %h, expected %h", s, lane, row, win_rd[s][lane],
                                 value));
            end
          end
          if (old_win_rd[s][lane] !== value) begin
            wrong_old++;
            if (wrong_old <= 4) begin
              check(0, $sformatf("release 1.3: set %0d lane %0d row %0d reads %h, expected %h", s, lane, row,
                                 old_win_rd[s][lane], value));
            end
          end
        end
      end
      if (n < order.size()) begin
        int s;
        int row;
        s = order[n] / 256;
        row = order[n] % 256;
        for (int lane = 0; lane < 4; lane++) begin
          rb_req[s][lane] = '{ce: 1'b1, we: 1'b0, addr: 8'(row), wd: 64'd0};
          due.push_back(cycle + READ_DELAY);
          set_of.push_back(s);
          lane_of.push_back(lane);
          row_of.push_back(row);
          expected.push_back(shadow[s][lane][row]);
        end
      end
    end
    check(wrong_new == 0, $sformatf("%0d lane words of the wide window differ", wrong_new));
    check(wrong_old == 0, $sformatf("%0d lane words of release 1.3's window differ", wrong_old));
  endtask

  // every pair whose two samples were taken, at its place
  function automatic void place_pairs(input int count);
    for (int k = 0; k + 1 < count && k + 1 < SAMPLES; k += 2) begin
      shadow[0][(k / 2) % 4][k / 8] = {captured[k + 1], captured[k]};
      free[(k / 2) % 4][k / 8] = 1'b0;
    end
  endfunction

  // windows
  int residues [4] = '{0, 0, 0, 0};
  int windows = 0;
  int cuts = 0;

  task automatic begin_step(input string name);
    step = name;
    $display("%s: cycle %0d: %s", bench_name, cycle, name);
  endtask

  task automatic start_stream(input int mode, input int percent, input int residue, input int stall);
    gap_mode = mode;
    gap_percent = percent;
    stall_residue = residue;
    stall_cycles = stall;
    taken = 0;
    next_cycle();
    cap_start = 1'b1;
    if (!stream_on) begin
      wait_left = gap_before(0);
      stream_on = 1'b1;
    end
  endtask

  task automatic wait_taken(input int count);
    int waited;
    waited = 0;
    while (taken < count && waited < WAIT_LIMIT) begin
      next_cycle();
      waited++;
    end
    check(taken >= count, $sformatf("%0d samples taken, waited for %0d", taken, count));
  endtask

  task automatic wait_done();
    int waited;
    waited = 0;
    while (!cap_done && waited < WAIT_LIMIT) begin
      next_cycle();
      waited++;
    end
    check(cap_done === 1'b1, "no cap_done");
  endtask

  // A whole window, read back from the cycle after cap_done
  task automatic whole_window(input string name, input int mode, input int percent, input int residue,
                              input int stall);
    int last;
    begin_step(name);
    start_stream(mode, percent, residue, stall);
    wait_done();
    check(taken == SAMPLES, $sformatf("%0d samples taken", taken));
    last = take_cycle[SAMPLES - 1];
    check(cycle == last + 1, $sformatf("cap_done %0d cycles after the last sample", cycle - last));
    stream_on = 1'b0;
    place_pairs(SAMPLES);
    read_back();
    windows++;
  endtask

  // A window cut by cap_abort once `after` samples are taken, plus `delay`
  // cycles; the stream is withdrawn unless `keep` is set, in which case the
  // offered sample becomes sample 0 of the next window
  task automatic cut_window(input string name, input int mode, input int percent, input int residue,
                            input int stall, input int after, input int delay, input bit keep, input int restart);
    int count;
    begin_step(name);
    start_stream(mode, percent, residue, stall);
    next_cycle();
    wait_taken(after);
    idle(delay);
    cap_abort = 1'b1;
    last_abort = cycle;
    next_cycle();
    if (!keep) begin
      stream_on = 1'b0;
    end
    count = taken;
    if (count > SAMPLES) begin
      count = SAMPLES;
    end
    residues[count % 4]++;
    idle(restart - 1);
    check(taken == count, $sformatf("%0d samples taken after the cut, %0d before", taken, count));
    check(smp_ready === 1'b0, "smp_ready high after the cut");
    place_pairs(count);
    cuts++;
    $display("%s: %s: %0d samples taken, %0d of a word", bench_name, name, count, count % 4);
  endtask

  // A reset of `cycles` cycles, asserted `offset` periods after a falling
  // edge; the call returns at the falling edge of the cycle that releases it
  task automatic reset_pulse(input int cycles, input real offset);
    #(offset * period_ns);
    rst_n = 1'b0;
    repeat (cycles) begin
      @(posedge clk);
      #(period_ns / 16.0);
      cap_start = 1'b0;
      cap_abort = 1'b0;
    end
    #(period_ns / 16.0);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  // tests
  task automatic test_windows();
    whole_window("whole window at full rate", 0, 0, -1, 0);
    whole_window("whole window with gaps", 1, 30, -1, 0);
    for (int residue = 0; residue < 4; residue++) begin
      whole_window($sformatf("whole window stalled before every sample %0d of a word", residue), 2, 0, residue,
                   1 + residue);
    end
    fill();
    whole_window("whole window after a fill", 1, 60, -1, 0);
  endtask

  task automatic test_cuts();
    fill();
    for (int after = 0; after < 9; after++) begin
      cut_window($sformatf("cut at full rate after %0d samples", after), 0, 0, -1, 0, after, 0, 1'b0,
                 RESTART_GAP);
      read_back();
    end
    fill();
    for (int residue = 0; residue < 4; residue++) begin
      for (int stall = 1; stall <= 3; stall++) begin
        cut_window($sformatf("cut while sample %0d of a word waits %0d cycles", residue, stall), 2, 0, residue,
                   stall, 1001 + residue, stall - 1, 1'b0, RESTART_GAP);
      end
      read_back();
    end
    fill();
    for (int after = 2043; after <= 2047; after++) begin
      cut_window($sformatf("cut at full rate after %0d samples", after), 0, 0, -1, 0, after, 0, 1'b0,
                 RESTART_GAP);
      read_back();
    end

    // cut in the cycles around the last sample and the end of the capture
    for (int delay = 0; delay < 3; delay++) begin
      cut_window($sformatf("cut %0d cycles after the last sample", delay), 0, 0, -1, 0, SAMPLES, delay, 1'b0,
                 RESTART_GAP);
      read_back();
    end

    // cuts in streams with gaps, the offered sample kept for the next window
    for (int n = 0; n < 6; n++) begin
      cut_window($sformatf("cut in a stream with gaps, %0d", n), 1, 40, -1, 0, $urandom_range(1, 2040),
                 $urandom_range(0, 2), 1'(n % 2), RESTART_GAP + n);
      if (n % 2 == 1) begin
        read_back();
      end
    end
    whole_window("whole window after the cuts", 1, 20, -1, 0);
    check(residues[1] > 0 && residues[2] > 0 && residues[3] > 0 && residues[0] > 0,
          $sformatf("cuts after 0, 1, 2 and 3 samples of a word: %0d, %0d, %0d, %0d", residues[0], residues[1],
                    residues[2], residues[3]));
    check(half_writes > 0, "no half write seen");
  endtask

  // Reset alone, in mid-capture at each sample of a word and around the
  // end, each followed by cap_start and a sample in the first cycle after
  // the release. The window's contents after a reset are undefined, so the
  // whole window that follows rewrites set 0 before the read-back.
  task automatic after_reset(input string name);
    int first;
    stream_on = 1'b0;
    begin_step({name, ", start in the first cycle after the release"});
    taken = 0;
    gap_mode = 0;
    cap_start = 1'b1;
    stream_on = 1'b1;
    took = 1'b0;
    wait_left = 0;
    smp_valid = 1'b1;
    smp_data = stream_value(stream_index);
    first = cycle;
    wait_done();
    check(take_cycle[0] == first + 2, $sformatf("first sample taken %0d cycles after cap_start", take_cycle[0] - first));
    stream_on = 1'b0;
    place_pairs(SAMPLES);
    read_back();
  endtask

  task automatic test_resets();
    fill();
    for (int cycles = 1; cycles <= 10; cycles += 9) begin
      for (int late = 0; late < 2; late++) begin
        begin_step($sformatf("reset alone of %0d cycles", cycles));
        idle(3);
        reset_pulse(cycles, late ? 0.6 : 0.1);
        after_reset(step);
      end
    end
    for (int after = 1; after <= 8; after++) begin
      begin_step($sformatf("reset after %0d samples", 1000 + after));
      start_stream(0, 0, -1, 0);
      wait_taken(1000 + after);
      reset_pulse(1 + after % 3, (after % 2 == 1) ? 0.1 : 0.6);
      check(smp_ready === 1'b0, "smp_ready high after the reset");
      after_reset(step);
    end
    begin_step("reset with cap_start");
    next_cycle();
    cap_start = 1'b1;
    reset_pulse(1, 0.1);
    after_reset(step);
    for (int delay = 0; delay < 3; delay++) begin
      begin_step($sformatf("reset %0d cycles after the last sample", delay));
      start_stream(0, 0, -1, 0);
      wait_taken(SAMPLES);
      idle(delay);
      reset_pulse(2, 0.1);
      after_reset(step);
    end
    begin_step("reset after a cut");
    cut_window(step, 0, 0, -1, 0, 1002, 0, 1'b0, 2);
    reset_pulse(1, 0.6);
    after_reset(step);
  endtask

  // cap_start during a capture, in the cycle that takes sample `at`, then a
  // cut of the new capture after `after` more samples
  // The sequencer never restarts a running capture, but a start restarts
  // the step, as release 1.3's does: the sample taken with it is dropped.
  // Of the word that the restart leaves open, a first pair already complete
  // may be written (release 1.3) or not (the wide capture), so that lane
  // word is left out of the read-back.
  task automatic restart(input int at, input int after);
    int open_word;
    begin_step($sformatf("restart at sample %0d, cut after %0d more", at, after));
    start_stream(0, 0, -1, 0);
    next_cycle();
    wait_taken(at);
    cap_start = 1'b1;
    next_cycle();
    check(taken == at + 1, $sformatf("%0d samples taken at the restart, expected %0d", taken, at + 1));
    place_pairs(at);
    open_word = at / 4;
    if (at % 4 >= 2) begin
      free[2 * (open_word % 2)][open_word / 2] = 1'b1;
    end
    taken = 0;
    wait_taken(after);
    cap_abort = 1'b1;
    last_abort = cycle;
    next_cycle();
    stream_on = 1'b0;
    idle(RESTART_GAP - 1);
    place_pairs(taken);
    read_back();
  endtask

  task automatic test_restarts();
    fill();
    for (int residue = 0; residue < 4; residue++) begin
      restart(600 + residue, 0);
      restart(40 + residue, 4 + residue);
    end
    whole_window("whole window after the restarts", 0, 0, -1, 0);
  endtask

  initial begin
    void'($value$plusargs("bench_name=%s", bench_name));
    void'($value$plusargs("test=%s", test_name));
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    compare_on = 1'b1;
    idle(2);
    fill();

    if (test_name == "windows" || test_name == "all") begin
      test_windows();
    end
    if (test_name == "cuts" || test_name == "all") begin
      test_cuts();
    end
    if (test_name == "resets" || test_name == "all") begin
      test_resets();
    end
    if (test_name == "restarts" || test_name == "all") begin
      test_restarts();
    end

    $display("%s: test %s, %0d cycles, %0d whole windows, %0d cuts, %0d half writes", bench_name, test_name, cycle,
             windows, cuts, half_writes);
    $display("%s: %0d passed, %0d failed", bench_name, passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("%s PASS", bench_name);
    end else begin
      $error("%s FAIL: %0d checks failed", bench_name, failed);
    end
    $finish;
  end

endmodule
