// Top-level testbench of ncs, judged at the ports against the model's cases
`timescale 1ns/1ps

module ncs_tb;

  localparam int WINDOW = 2048;
  localparam int MAX_WINDOWS = 8;
  localparam int PASS_LIMIT = 22000;
  localparam int MAX_FAILURES = 10;

  // Word 4 counts to the RESULT inside the block, while the bench sees the header
  // after the report crossing, so the two may differ by a few fab_clk cycles.
  localparam int PASS_TOLERANCE = 32;

  // Outputs are registered behind a reset synchronizer and the reset stretcher,
  // so they are judged from the fifth edge of a reset onwards.
  localparam int RESET_SETTLE = 5;
  localparam int READY_RISE_LIMIT = 12;

  // Inputs change shortly after the edge, so an output that followed an input
  // without a register would move between edges.
  localparam real INPUT_DELAY = 0.1;

  // Release of a fabric reset whose end, as the main domain sees it, falls in
  // the cycle in which a one-pass window makes its RESULT, in clk edges from the
  // window's last sample plus word 4. The RESULT is made in the cycle that
  // begins 2 edges after that sum, and the main domain's view of the reset ends
  // 10 edges after the release. Both are figures of this RTL, not of the
  // specification, so if either moves one of the two windows that use this
  // offset fails.
  localparam int RESULT_RELEASE_OFFSET = -7;

  localparam logic [7:0] CMD_CONFIG = 8'h01;
  localparam logic [7:0] CMD_START = 8'h02;
  localparam logic [7:0] CMD_READ = 8'h03;
  localparam logic [7:0] CMD_STATUS = 8'h04;
  localparam logic [7:0] RPT_RESULT = 8'h81;
  localparam logic [7:0] RPT_SAMPLES = 8'h82;
  localparam logic [7:0] RPT_STATUS = 8'h83;

  typedef enum int {CHECK_EXACT, CHECK_RESULT, CHECK_PADDED, CHECK_CUT, CHECK_LENGTH} check_e;
  typedef enum int {READY_HIGH, READY_LOW, READY_RANDOM, READY_CREDIT} ready_e;

  class expectation;
    string name;
    check_e check;
    logic [31:0] words[$];
  endclass

  // Ports
  logic clk = 1'b0;
  logic fab_clk = 1'b0;
  logic rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic smp_ready;
  logic cmd_valid = 1'b0;
  logic [31:0] cmd_data = '0;
  logic cmd_ready;
  logic rpt_valid;
  logic [31:0] rpt_data;
  logic rpt_ready = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  ncs dut (
    .clk(clk),
    .rst_n(rst_n),
    .smp_valid(smp_valid),
    .smp_data(smp_data),
    .smp_ready(smp_ready),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .cmd_valid(cmd_valid),
    .cmd_data(cmd_data),
    .cmd_ready(cmd_ready),
    .rpt_valid(rpt_valid),
    .rpt_data(rpt_data),
    .rpt_ready(rpt_ready),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "";
  int failures = 0;
  bit finished = 1'b0;
  bit judging = 1'b0;
  longint clk_cycles = 0;
  longint fab_cycles = 0;
  real clk_period_ns = 0.8889;
  bit verbose = 1'b0;

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("INFO %s: %0d clk cycles, %0d fab_clk cycles, %0.1f us simulated",
             test_name, clk_cycles, fab_cycles, $realtime / 1000.0);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL %s: %0d failures", test_name, failures);
    $finish;
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (failures >= MAX_FAILURES)
      finish_run();
  endfunction

  function automatic void abort(string message);
    fail(message);
    finish_run();
  endfunction

  // Clocks
  initial begin : main_clock
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.8889;
    period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    forever begin
      #(high_ps / 1000.0) clk = 1'b1;
      #((period_ps - high_ps) / 1000.0) clk = 1'b0;
    end
  end

  // fab_clk runs 1 ps slow a cycle, so that its phase walks across clk
  // whatever period_ns is given.
  initial begin : fabric_clock
    #0.37;
    forever begin
      #1.0 fab_clk = 1'b1;
      #1.001 fab_clk = 1'b0;
    end
  end

  // Case data
  string case_root = "tests/cases";
  string case_name = "";
  int case_passes = 0;
  logic [31:0] case_threshold = '0;
  int case_windows = 0;
  logic [31:0] window_samples [MAX_WINDOWS][WINDOW];
  logic [31:0] result_words [MAX_WINDOWS][4][5];
  int result_count [MAX_WINDOWS];
  logic [31:0] set_words [MAX_WINDOWS][2][WINDOW];
  bit set_defined [MAX_WINDOWS][2];

  // Returns the number of words, -1 for a missing file, -2 for an unparsed one
  function automatic int read_hex(string path, ref logic [31:0] words[$]);
    int fd;
    int code;
    logic [31:0] value;
    words.delete();
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    forever begin
      code = $fscanf(fd, "%h", value);
      if (code != 1)
        break;
      words.push_back(value);
    end
    if (!$feof(fd)) begin
      $fclose(fd);
      return -2;
    end
    $fclose(fd);
    return words.size();
  endfunction

  function automatic bit blank(string line);
    for (int i = 0; i < line.len(); i++)
      if (!(line[i] inside {" ", "\t", "\n", "\r"}))
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic load_case(string name);
    string folder;
    string path;
    string line;
    string key;
    longint value;
    int fd;
    int count;
    int images;
    logic [31:0] words[$];
    bit [2:0] seen;
    folder = {case_root, "/", name};
    case_name = name;
    seen = '0;

    // Configuration
    path = {folder, "/config.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      abort({"missing ", path});
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      if (blank(line))
        continue;
      count = $sscanf(line, "%s %d", key, value);
      if (count != 2) begin
        abort({"unparsed line in ", path, ": ", line});
        return;
      end
      if (key == "passes" && value >= 1 && value <= 4) begin
        case_passes = int'(value);
        seen[0] = 1'b1;
      end else if (key == "threshold" && value >= 0 && value <= 64'hffff_ffff) begin
        case_threshold = 32'(value);
        seen[1] = 1'b1;
      end else if (key == "windows" && value >= 1 && value <= longint'(MAX_WINDOWS)) begin
        case_windows = int'(value);
        seen[2] = 1'b1;
      end else begin
        abort({"bad line in ", path, ": ", line});
        return;
      end
    end
    $fclose(fd);
    if (seen != 3'b111) begin
      abort({"incomplete ", path});
      return;
    end

    // Windows, results and sets
    images = 0;
    for (int k = 0; k < case_windows; k++) begin
      path = $sformatf("%s/window%0d.hex", folder, k);
      count = read_hex(path, words);
      if (count != WINDOW) begin
        abort($sformatf("%s holds %0d words, not %0d", path, count, WINDOW));
        return;
      end
      for (int i = 0; i < WINDOW; i++)
        window_samples[k][i] = words[i];

      path = $sformatf("%s/result%0d.hex", folder, k);
      count = read_hex(path, words);
      if (count < 5 || count > 20 || count % 5 != 0) begin
        abort($sformatf("%s holds %0d words, not 1 to 4 lines of 5", path, count));
        return;
      end
      result_count[k] = count / 5;
      for (int p = 0; p < result_count[k]; p++) begin
        for (int i = 0; i < 5; i++)
          result_words[k][p][i] = words[5 * p + i];
        if (result_words[k][p][0] !== {RPT_RESULT, 8'(p), 16'd5}) begin
          abort($sformatf("%s line %0d has header %08h", path, p + 1, result_words[k][p][0]));
          return;
        end
      end

      for (int s = 0; s < 2; s++) begin
        path = $sformatf("%s/set%0d_%0d.hex", folder, s, k);
        count = read_hex(path, words);
        set_defined[k][s] = count == WINDOW;
        if (count != -1 && count != WINDOW) begin
          abort($sformatf("%s holds %0d words, not %0d", path, count, WINDOW));
          return;
        end
        if (set_defined[k][s]) begin
          images++;
          for (int i = 0; i < WINDOW; i++)
            set_words[k][s][i] = words[i];
        end
      end
    end
    $display("INFO case %s: %0d passes, threshold %0d, %0d windows, %0d set images",
             name, case_passes, case_threshold, case_windows, images);
  endtask

  // Expected report packets, in order, and link STATUS packets, which may come
  // at any packet boundary
  expectation expected[$];
  logic [31:0] link_expected[$];
  int link_optional = 0;

  bit measure_passes = 1'b0;
  realtime last_sample_times[$];
  realtime previous_result_time = 0.0;
  int passes_measured = 0;
  int longest_pass = 0;
  int packets_checked = 0;
  int last_word4 = 0;

  function automatic logic [31:0] header(logic [7:0] kind, logic [7:0] tag, logic [15:0] length);
    return {kind, tag, length};
  endfunction

  function automatic string when(bit condition, string text);
    return condition ? text : "";
  endfunction

  function automatic string describe(logic [31:0] words[$]);
    string text;
    if (words.size() == 0)
      return "no words";
    text = $sformatf("header %08h, %0d words", words[0], words.size());
    for (int i = 1; i < words.size() && i <= 5; i++)
      text = {text, $sformatf(" %08h", words[i])};
    return text;
  endfunction

  function automatic void expect_words(string name, check_e check, logic [31:0] words[$]);
    expectation item;
    item = new();
    item.name = name;
    item.check = check;
    item.words = words;
    expected.push_back(item);
  endfunction

  function automatic void expect_result(int window, int pass);
    logic [31:0] words[$];
    for (int i = 0; i < 5; i++)
      words.push_back(result_words[window][pass][i]);
    expect_words($sformatf("%s window %0d RESULT %0d", case_name, window, pass), CHECK_RESULT, words);
  endfunction

  function automatic void expect_results(int window);
    for (int p = 0; p < result_count[window]; p++)
      expect_result(window, p);
  endfunction

  // RESULT of a pass that the threshold stops, from the same window's pass
  // with a cell: timing, sector and metric stay, the rest is zero
  function automatic void expect_result_not_found(int window, int pass);
    logic [31:0] words[$];
    words.push_back(result_words[window][pass][0]);
    words.push_back({20'd0, result_words[window][pass][1][11:0]});
    words.push_back(result_words[window][pass][2]);
    words.push_back({14'd0, result_words[window][pass][3][17:0]});
    words.push_back(32'd0);
    expect_words($sformatf("%s window %0d RESULT %0d without a cell", case_name, window, pass),
                 CHECK_RESULT, words);
  endfunction

  // RESULT cut by a main reset after the given body words, and padded
  function automatic void expect_result_padded(int window, int pass, int body_words);
    logic [31:0] words[$];
    words.push_back(result_words[window][pass][0]);
    for (int i = 1; i <= 5; i++)
      words.push_back(i <= body_words ? result_words[window][pass][i] : 32'd0);
    expect_words($sformatf("%s window %0d RESULT %0d padded after %0d body words", case_name, window,
                           pass, body_words), CHECK_EXACT, words);
  endfunction

  function automatic void expect_set(int set, int window, check_e check = CHECK_EXACT);
    logic [31:0] words[$];
    words.push_back(header(RPT_SAMPLES, 8'(set), 16'(WINDOW)));
    for (int i = 0; i < WINDOW; i++)
      words.push_back(set_defined[window][set] ? set_words[window][set][i] : 32'd0);
    if (!set_defined[window][set])
      check = CHECK_LENGTH;
    expect_words($sformatf("%s set %0d after window %0d", case_name, set, window), check, words);
  endfunction

  function automatic void expect_status(int passes, int windows, bit bad);
    logic [31:0] words[$];
    string name;
    words.push_back(header(RPT_STATUS, 8'd0, 16'd1));
    words.push_back({16'(windows), 10'd0, 2'(passes - 1), 3'd0, bad});
    name = $sformatf("STATUS of %0d passes and %0d windows", passes, windows);
    if (bad)
      name = {name, " with the bad-command flag"};
    expect_words(name, CHECK_EXACT, words);
  endfunction

  function automatic void expect_link_status(bit padded, bit cut);
    link_expected.push_back({28'd0, cut, padded, 1'b1, 1'b0});
  endfunction

  function automatic void check_result(expectation item, logic [31:0] words[$], realtime header_time);
    realtime start;
    int cycles;
    bit wrong;
    wrong = words.size() != 6;
    for (int i = 0; i < 5 && !wrong; i++)
      wrong = words[i] !== item.words[i];
    if (wrong) begin
      fail($sformatf("%s: expected %08h %08h %08h %08h %08h, seen %s", item.name, item.words[0],
                     item.words[1], item.words[2], item.words[3], item.words[4], describe(words)));
      return;
    end
    if ($isunknown(words[5]) || words[5] > PASS_LIMIT)
      fail($sformatf("%s: word 4 is %0d cycles, above %0d", item.name, words[5], PASS_LIMIT));
    else
      last_word4 = int'(words[5]);
    if (!measure_passes)
      return;

    // Pass length at the ports
    if (words[0][23:16] == 8'd0) begin
      if (last_sample_times.size() == 0) begin
        fail($sformatf("%s arrived before its window's last sample", item.name));
        return;
      end
      start = last_sample_times.pop_front();
    end else begin
      start = previous_result_time;
    end
    previous_result_time = header_time;
    cycles = $rtoi((header_time - start) / clk_period_ns + 0.5);
    passes_measured++;
    if (cycles > longest_pass)
      longest_pass = cycles;
    $display("INFO %s: %0d cycles at the ports, word 4 says %0d", item.name, cycles, words[5]);
    if (cycles > int'(words[5]) + PASS_TOLERANCE || cycles < int'(words[5]) - PASS_TOLERANCE)
      fail($sformatf("%s: %0d cycles at the ports, word 4 says %0d", item.name, cycles, words[5]));
  endfunction

  function automatic void check_words(expectation item, logic [31:0] words[$], bit cut);
    int first;
    int count;
    case (item.check)
      CHECK_EXACT, CHECK_LENGTH: begin
        if (cut || words.size() != item.words.size() || words[0] !== item.words[0]) begin
          fail($sformatf("%s: expected header %08h and %0d words, seen %s%s", item.name, item.words[0],
                         item.words.size(), describe(words), when(cut, ", cut by the fabric reset")));
          return;
        end
        if (item.check == CHECK_LENGTH)
          return;
        first = -1;
        count = 0;
        for (int i = 1; i < words.size(); i++)
          if (words[i] !== item.words[i]) begin
            count++;
            if (first < 0)
              first = i;
          end
        if (count != 0)
          fail($sformatf("%s: %0d words differ, first body word %0d expected %08h seen %08h",
                         item.name, count, first - 1, item.words[first], words[first]));
      end

      CHECK_PADDED: begin
        if (cut || words.size() != item.words.size() || words[0] !== item.words[0]) begin
          fail($sformatf("%s: expected header %08h and %0d words, seen %s", item.name, item.words[0],
                         item.words.size(), describe(words)));
          return;
        end
        first = 1;
        while (first < words.size() && words[first] === item.words[first])
          first++;
        count = 0;
        for (int i = first; i < words.size(); i++)
          if (words[i] !== 32'd0)
            count++;
        if (count != 0)
          fail($sformatf("%s: %0d words after body word %0d are neither the set nor padding",
                         item.name, count, first - 1));
        else
          $display("INFO %s: %0d body words sent before the reset, padded to %0d", item.name,
                   first - 1, WINDOW);
      end

      CHECK_CUT: begin
        if (!cut || words.size() >= item.words.size() || words[0] !== item.words[0]) begin
          fail($sformatf("%s: expected a packet cut by the fabric reset, seen %s%s", item.name,
                         describe(words), when(!cut, ", which was not cut")));
          return;
        end
        for (int i = 1; i < words.size(); i++)
          if (words[i] !== item.words[i]) begin
            fail($sformatf("%s: body word %0d expected %08h seen %08h", item.name, i - 1,
                           item.words[i], words[i]));
            return;
          end
        $display("INFO %s: cut by the fabric reset after %0d body words", item.name, words.size() - 1);
      end

      default: ;
    endcase
  endfunction

  function automatic void link_status_received(logic [31:0] words[$]);
    logic [31:0] value;
    if (words.size() != 2) begin
      fail($sformatf("link STATUS with %s", describe(words)));
      return;
    end
    if (link_expected.size() != 0) begin
      value = link_expected.pop_front();
      if (words[1] !== value)
        fail($sformatf("link STATUS: expected %08h, seen %08h", value, words[1]));
    end else if (link_optional > 0 && words[1] === 32'h0000_0002) begin
      link_optional--;
    end else begin
      fail($sformatf("unexpected link STATUS %08h", words[1]));
    end
  endfunction

  function automatic void packet_received(logic [31:0] words[$], realtime header_time, bit cut);
    expectation item;
    if (verbose)
      $display("INFO %0.3f ns: packet %s%s", header_time, describe(words), when(cut, ", cut"));
    if (!cut && words[0][31:16] === {RPT_STATUS, 8'd1}) begin
      link_status_received(words);
      return;
    end
    if (expected.size() == 0) begin
      fail({"unexpected packet", when(cut, " cut by the fabric reset"), ": ", describe(words)});
      return;
    end
    item = expected.pop_front();
    packets_checked++;
    if (item.check == CHECK_RESULT) begin
      if (cut)
        fail($sformatf("%s: cut by the fabric reset, %s", item.name, describe(words)));
      else
        check_result(item, words, header_time);
    end else begin
      check_words(item, words, cut);
    end
  endfunction

  // Registered outputs move only on their clock's edges, or in a reset
  realtime clk_edge = -1.0;
  realtime fab_edge = -1.0;

  always @(smp_ready)
    if (judging && rst_n && $realtime != clk_edge)
      fail("smp_ready changed between clk edges");

  always @(cmd_ready or rpt_valid or rpt_data)
    if (judging && rst_n && fab_rst_n && $realtime != fab_edge)
      fail("cmd_ready, rpt_valid or rpt_data changed between fab_clk edges");

  // Sample stream, driver and monitor
  logic [31:0] smp_queue[$];
  int smp_gap_pct = 0;
  bit main_release_request = 1'b0;
  int main_low_edges = 0;
  int capture_count = 0;
  bit capture_over = 1'b0;
  int captures_done = 0;
  longint last_capture_cycle = 0;
  bit ready_forbidden = 1'b0;

  always @(posedge clk) begin : stream_side
    bit taken;
    bit active;
    clk_cycles++;
    clk_edge = $realtime;
    taken = smp_valid && smp_ready === 1'b1;

    // Monitor
    if (!rst_n) begin
      if (main_low_edges < RESET_SETTLE)
        main_low_edges++;
      if (main_low_edges >= RESET_SETTLE && smp_ready !== 1'b0)
        fail($sformatf("smp_ready is %b in the main reset", smp_ready));
      capture_count = 0;
      capture_over = 1'b0;
    end else begin
      main_low_edges = 0;
      if (judging) begin
        if ($isunknown(smp_ready))
          fail("smp_ready is unknown");
        if (capture_over) begin
          if (smp_ready !== 1'b0)
            fail("smp_ready is high in the cycle after the 2048th sample");
          capture_over = 1'b0;
        end else if (capture_count != 0 && smp_ready !== 1'b1) begin
          fail($sformatf("smp_ready fell after %0d samples", capture_count));
        end
        if (ready_forbidden && smp_ready === 1'b1) begin
          fail("smp_ready rose while no capture may be armed");
          ready_forbidden = 1'b0;
        end
      end
      if (taken) begin
        capture_count++;
        if (capture_count == WINDOW) begin
          capture_over = 1'b1;
          capture_count = 0;
          captures_done++;
          last_capture_cycle = clk_cycles;
          last_sample_times.push_back($realtime);
        end
      end
    end

    // Driver: a word offered stays until taken, and nothing is offered in reset
    if (taken)
      void'(smp_queue.pop_front());
    active = rst_n;
    if (main_release_request) begin
      rst_n <= #(INPUT_DELAY) 1'b1;
      main_release_request = 1'b0;
      active = 1'b1;
    end
    if (active && rst_n && smp_valid && !taken) begin
      smp_valid <= #(INPUT_DELAY) 1'b1;
    end else if (active && smp_queue.size() != 0 && $urandom_range(99) >= smp_gap_pct) begin
      smp_valid <= #(INPUT_DELAY) 1'b1;
      smp_data <= #(INPUT_DELAY) smp_queue[0];
    end else begin
      smp_valid <= #(INPUT_DELAY) 1'b0;
      smp_data <= #(INPUT_DELAY) $urandom();
    end
  end

  // Command link driver, report link monitor
  logic [31:0] cmd_queue[$];
  int cmd_gap_pct = 0;
  longint cmd_words_taken = 0;
  longint cmd_stalls = 0;
  bit fab_release_request = 1'b0;
  int fab_low_edges = 0;
  int either_low_edges = 0;
  int release_edges = 0;
  bit ready_pending = 1'b0;

  logic [31:0] rx_words[$];
  realtime rx_header_time = 0.0;
  int samples_words_seen = 0;
  bit report_held = 1'b0;
  logic [31:0] report_held_word = '0;
  ready_e rpt_ready_mode = READY_HIGH;
  int rpt_ready_pct = 100;
  int rpt_credits = 0;

  always @(posedge fab_clk) begin : link_side
    bit taken;
    bit active;
    fab_cycles++;
    fab_edge = $realtime;

    // Ports in reset
    if (!fab_rst_n || !rst_n) begin
      if (either_low_edges < RESET_SETTLE)
        either_low_edges++;
      if (either_low_edges >= RESET_SETTLE && cmd_ready !== 1'b0)
        fail($sformatf("cmd_ready is %b in reset", cmd_ready));
      ready_pending = 1'b1;
      release_edges = 0;
    end else begin
      either_low_edges = 0;
      if (judging && $isunknown(cmd_ready))
        fail("cmd_ready is unknown");
      if (ready_pending) begin
        release_edges++;
        if (cmd_ready === 1'b1) begin
          ready_pending = 1'b0;
        end else if (release_edges >= READY_RISE_LIMIT) begin
          fail($sformatf("cmd_ready still low %0d fab_clk cycles after the resets ended", release_edges));
          ready_pending = 1'b0;
        end
      end
    end

    // Report monitor
    if (!fab_rst_n) begin
      if (fab_low_edges < RESET_SETTLE)
        fab_low_edges++;
      if (fab_low_edges >= RESET_SETTLE && rpt_valid !== 1'b0)
        fail($sformatf("rpt_valid is %b in the fabric reset", rpt_valid));
      if (rx_words.size() != 0) begin
        packet_received(rx_words, rx_header_time, 1'b1);
        rx_words.delete();
      end
      report_held = 1'b0;
    end else begin
      fab_low_edges = 0;
      if (judging) begin
        if ($isunknown(rpt_valid))
          fail("rpt_valid is unknown");
        else if (rpt_valid && $isunknown(rpt_data))
          fail($sformatf("rpt_data is %h while valid", rpt_data));
        if (report_held && (rpt_valid !== 1'b1 || rpt_data !== report_held_word))
          fail($sformatf("report word %08h withdrawn or changed before it was taken", report_held_word));
      end
      if (rpt_valid === 1'b1 && rpt_ready) begin
        if (rpt_ready_mode == READY_CREDIT && rpt_credits > 0)
          rpt_credits--;
        if (rx_words.size() == 0)
          rx_header_time = $realtime;
        else if (rx_words[0][31:24] == RPT_SAMPLES)
          samples_words_seen++;
        rx_words.push_back(rpt_data);
        if (rx_words.size() == int'(rx_words[0][15:0]) + 1) begin
          packet_received(rx_words, rx_header_time, 1'b0);
          rx_words.delete();
        end
      end
      report_held = rpt_valid === 1'b1 && !rpt_ready;
      report_held_word = rpt_data;
    end

    // Command driver, with the same rules as the stream
    taken = cmd_valid && cmd_ready === 1'b1;
    if (taken) begin
      void'(cmd_queue.pop_front());
      cmd_words_taken++;
    end else if (cmd_valid && fab_rst_n && rst_n && judging) begin
      cmd_stalls++;
    end
    // Once cmd_ready has been seen low in a main reset, a word may be offered
    // in it, so that it is on the link in the first cycle after the release.
    active = fab_rst_n && (rst_n || either_low_edges >= RESET_SETTLE);
    if (fab_release_request) begin
      fab_rst_n <= #(INPUT_DELAY) 1'b1;
      fab_release_request = 1'b0;
      active = rst_n;
    end
    if (active && fab_rst_n && cmd_valid && !taken) begin
      cmd_valid <= #(INPUT_DELAY) 1'b1;
    end else if (active && cmd_queue.size() != 0 && $urandom_range(99) >= cmd_gap_pct) begin
      cmd_valid <= #(INPUT_DELAY) 1'b1;
      cmd_data <= #(INPUT_DELAY) cmd_queue[0];
    end else begin
      cmd_valid <= #(INPUT_DELAY) 1'b0;
      cmd_data <= #(INPUT_DELAY) $urandom();
    end

    case (rpt_ready_mode)
      READY_HIGH: rpt_ready <= #(INPUT_DELAY) 1'b1;
      READY_LOW: rpt_ready <= #(INPUT_DELAY) 1'b0;
      READY_CREDIT: rpt_ready <= #(INPUT_DELAY) rpt_credits > 0;
      default: rpt_ready <= #(INPUT_DELAY) $urandom_range(99) < rpt_ready_pct;
    endcase
  end

  // Commands
  function automatic void send(logic [31:0] word);
    cmd_queue.push_back(word);
  endfunction

  function automatic void send_config(int passes, logic [31:0] threshold, logic [7:0] tag = 8'd0);
    send(header(CMD_CONFIG, tag, 16'd2));
    send(32'(passes - 1));
    send(threshold);
  endfunction

  function automatic void send_start(logic [7:0] tag = 8'd0);
    send(header(CMD_START, tag, 16'd0));
  endfunction

  function automatic void send_read(int set);
    send(header(CMD_READ, 8'd0, 16'd1));
    send(32'(set));
  endfunction

  function automatic void send_status();
    send(header(CMD_STATUS, 8'd0, 16'd0));
  endfunction

  function automatic void stream(int window, int first = 0, int count = WINDOW);
    for (int i = first; i < first + count; i++)
      smp_queue.push_back(window_samples[window][i]);
  endfunction

  // Waits, each with its own limit
  function automatic bit busy();
    return expected.size() != 0 || link_expected.size() != 0 || rx_words.size() != 0 || cmd_queue.size() != 0;
  endfunction

  function automatic string pending();
    string text;
    text = $sformatf("%0d packets, %0d link STATUS, %0d command words and %0d samples pending",
                     expected.size(), link_expected.size(), cmd_queue.size(), smp_queue.size());
    if (expected.size() != 0)
      text = {text, ", next ", expected[0].name};
    if (rx_words.size() != 0)
      text = {text, $sformatf(", %0d words of a packet received", rx_words.size())};
    return text;
  endfunction

  // Time limit in us for a step of passes, captures and read-backs
  function automatic real budget(int passes, int captures, int readbacks, real slowdown = 1.0);
    return ((passes * 23000.0 + captures * 3000.0) * clk_period_ns + readbacks * 2100.0 * 2.0 * slowdown) / 1000.0
           + 10.0;
  endfunction

  task automatic wait_idle(string step, real limit_us);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (busy() && $realtime < deadline)
      @(posedge fab_clk);
    if (busy())
      abort($sformatf("%s: timed out after %0.1f us, %s", step, limit_us, pending()));
    $display("INFO %0.3f us: %s done", $realtime / 1000.0, step);
  endtask

  task automatic wait_captures(int count, real limit_us);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (captures_done < count && $realtime < deadline)
      @(posedge clk);
    if (captures_done < count)
      abort($sformatf("capture %0d not complete after %0.1f us, %s", count, limit_us, pending()));
  endtask

  task automatic wait_samples_words(int count, real limit_us);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (samples_words_seen < count && $realtime < deadline)
      @(posedge fab_clk);
    if (samples_words_seen < count)
      abort($sformatf("only %0d SAMPLES words after %0.1f us, %s", samples_words_seen, limit_us, pending()));
  endtask

  task automatic wait_commands(real limit_us);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (cmd_queue.size() != 0 && $realtime < deadline)
      @(posedge fab_clk);
    if (cmd_queue.size() != 0)
      abort($sformatf("command words not taken after %0.1f us, %s", limit_us, pending()));
  endtask

  // A report word held by rpt_ready after the given words of its packet
  function automatic bit report_stalled(logic [15:0] kind_tag, int words_taken);
    if (!report_held || rx_words.size() != words_taken)
      return 1'b0;
    if (words_taken == 0)
      return report_held_word[31:16] == kind_tag;
    return rx_words[0][31:16] == kind_tag;
  endfunction

  task automatic wait_report_stall(logic [15:0] kind_tag, int words_taken, real limit_us);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (!report_stalled(kind_tag, words_taken) && $realtime < deadline)
      @(posedge fab_clk);
    if (!report_stalled(kind_tag, words_taken))
      abort($sformatf("no packet %04h stalled after %0d words within %0.1f us, %s", kind_tag,
                      words_taken, limit_us, pending()));
  endtask

  task automatic wait_stream(real limit_us);
    realtime deadline;
    deadline = $realtime + limit_us * 1000.0;
    while (smp_queue.size() != 0 && $realtime < deadline)
      @(posedge clk);
    if (smp_queue.size() != 0)
      abort($sformatf("samples not taken after %0.1f us, %s", limit_us, pending()));
  endtask

  // Resets are asserted with the inputs' delay and released by the drivers,
  // so that a held access is offered in the first cycle after the release and
  // an assertion followed at once by a release lasts exactly one cycle.
  task automatic main_reset_assert();
    @(posedge clk);
    #(INPUT_DELAY);
    rst_n = 1'b0;
  endtask

  task automatic main_reset_release();
    main_release_request = 1'b1;
    do
      @(posedge clk);
    while (rst_n !== 1'b1);
  endtask

  task automatic fab_reset_assert();
    @(posedge fab_clk);
    #(INPUT_DELAY);
    fab_rst_n = 1'b0;
  endtask

  task automatic fab_reset_release();
    fab_release_request = 1'b1;
    do
      @(posedge fab_clk);
    while (fab_rst_n !== 1'b1);
  endtask

  task automatic initial_reset();
    rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (24) @(posedge clk);
    judging = 1'b1;
    link_optional = 1;
    fab_reset_release();
    main_reset_release();
    repeat (4) @(posedge fab_clk);
  endtask

  // Runs
  task automatic run_workload();
    int total;
    load_case("workload");
    measure_passes = 1'b1;
    total = 0;

    // The reset configuration is four passes and threshold zero, which the
    // workload uses, so it runs without CONFIG and checks those values too.
    if (case_passes != 4 || case_threshold != 0)
      send_config(case_passes, case_threshold);
    else
      $display("INFO workload runs on the configuration after reset");
    for (int k = 0; k < case_windows; k++)
      send_start();
    send_read(0);
    send_read(1);
    send_status();
    for (int k = 0; k < case_windows; k++) begin
      stream(k);
      expect_results(k);
      total += result_count[k];
    end
    for (int s = 0; s < 2; s++) begin
      if (!set_defined[case_windows - 1][s]) begin
        abort($sformatf("no file for set %0d after the last window", s));
        return;
      end
      expect_set(s, case_windows - 1);
    end
    expect_status(case_passes, case_windows, 1'b0);
    wait_idle("workload windows", budget(total, case_windows, 2));
    if (passes_measured != total)
      fail($sformatf("%0d passes measured, %0d expected", passes_measured, total));
    $display("FIGURE pass_cycles %0d", longest_pass);
  endtask

  task automatic run_case(string name, int gap_pct, int ready_pct);
    int total;
    int readbacks;
    load_case(name);
    smp_gap_pct = gap_pct;
    cmd_gap_pct = gap_pct;
    rpt_ready_pct = ready_pct;
    rpt_ready_mode = ready_pct < 100 ? READY_RANDOM : READY_HIGH;
    total = 0;
    readbacks = 0;
    send_config(case_passes, case_threshold);
    for (int k = 0; k < case_windows; k++) begin
      send_start();
      for (int s = 0; s < 2; s++)
        if (set_defined[k][s])
          send_read(s);
    end
    send_status();
    for (int k = 0; k < case_windows; k++) begin
      stream(k);
      expect_results(k);
      total += result_count[k];
      for (int s = 0; s < 2; s++)
        if (set_defined[k][s]) begin
          expect_set(s, k);
          readbacks++;
        end
    end
    expect_status(case_passes, case_windows, 1'b0);
    wait_idle({name, " windows"}, budget(total, case_windows, readbacks, 100.0 / ready_pct) * 1.3);
  endtask

  // The first window runs with one pass, and the case's CONFIG arrives while it
  // runs, so its pass count must only act from the next window.
  task automatic run_threshold();
    bit early;
    int total;
    int readbacks;
    load_case("threshold");
    early = 1'b0;
    for (int k = 0; k < case_windows; k++)
      if (result_count[k] < case_passes)
        early = 1'b1;
    if (!early) begin
      abort("no window of the threshold case ends early");
      return;
    end

    send_config(1, case_threshold);
    send_start();
    stream(0);
    expect_result(0, 0);
    wait_captures(1, budget(0, 1, 0));
    repeat (1000) @(posedge clk);
    if (expected.size() != 1) begin
      abort("the one-pass window ended before its CONFIG could be sent");
      return;
    end
    send_config(case_passes, case_threshold);

    total = 1;
    readbacks = 0;
    for (int k = 0; k < case_windows; k++) begin
      send_start();
      for (int s = 0; s < 2; s++)
        if (set_defined[k][s])
          send_read(s);
    end
    send_status();
    for (int k = 0; k < case_windows; k++) begin
      stream(k);
      expect_results(k);
      total += result_count[k];
      for (int s = 0; s < 2; s++)
        if (set_defined[k][s]) begin
          expect_set(s, k);
          readbacks++;
        end
    end
    expect_status(case_passes, case_windows + 1, 1'b0);
    wait_idle("threshold windows", budget(total, case_windows + 1, readbacks));
  endtask

  task automatic run_collisions();
    int passes;
    logic [31:0] threshold;
    logic [31:0] metric_high;
    int seen;
    load_case("basic");
    passes = case_passes;
    threshold = case_threshold;
    metric_high = {result_words[0][0][3][17:0], result_words[0][0][2][31:18]};
    if (metric_high == 32'hffff_ffff) begin
      abort("the basic case's metric leaves no threshold above it");
      return;
    end

    // Status fields, tags and unnamed bits, with a sample offered throughout
    ready_forbidden = 1'b1;
    smp_gap_pct = 15;
    stream(0);
    send_status();
    expect_status(4, 0, 1'b0);
    send(header(CMD_CONFIG, 8'h5a, 16'd2));
    send(32'hffff_fffc | 32'(passes - 1));
    send(threshold);
    send(header(CMD_STATUS, 8'ha5, 16'd0));
    expect_status(passes, 0, 1'b0);

    // Rejected commands, whose bodies look like START or STATUS
    send(header(8'h05, 8'd0, 16'd0));
    expect_status(passes, 0, 1'b1);
    send(header(8'h00, 8'd0, 16'd2));
    send(header(CMD_START, 8'd0, 16'd0));
    send(header(CMD_START, 8'd0, 16'd0));
    expect_status(passes, 0, 1'b1);
    send(header(CMD_START, 8'd0, 16'd1));
    send(header(CMD_START, 8'd0, 16'd0));
    expect_status(passes, 0, 1'b1);
    send(header(CMD_READ, 8'd0, 16'd0));
    expect_status(passes, 0, 1'b1);
    send(header(CMD_READ, 8'd0, 16'd2));
    send(32'd0);
    send(header(CMD_START, 8'd0, 16'd0));
    expect_status(passes, 0, 1'b1);
    send(header(CMD_STATUS, 8'd0, 16'd1));
    send(header(CMD_STATUS, 8'd0, 16'd0));
    expect_status(passes, 0, 1'b1);
    send(header(CMD_CONFIG, 8'd0, 16'd1));
    send(32'd3);
    expect_status(passes, 0, 1'b1);
    send(header(CMD_CONFIG, 8'd0, 16'd3));
    send(32'd3);
    send(32'd0);
    send(header(CMD_START, 8'd0, 16'd0));
    expect_status(passes, 0, 1'b1);
    send(header(RPT_RESULT, 8'd0, 16'd5));
    for (int i = 0; i < 5; i++)
      send(header(CMD_START, 8'd0, 16'd0));
    expect_status(passes, 0, 1'b1);
    send_status();
    expect_status(passes, 0, 1'b0);
    wait_idle("status and rejected commands", 30.0);
    ready_forbidden = 1'b0;

    // Commands during a window: the READ returns the residual after the
    // RESULT, the CONFIG raises the threshold just above this window's metric
    // for the next window only, and the START waits for the read-back.
    send_start(8'hc3);
    expect_result(0, 0);
    wait_captures(1, budget(0, 1, 0));
    repeat (500) @(posedge clk);
    ready_forbidden = 1'b1;
    send(header(CMD_READ, 8'd0, 16'd1));
    send(32'hffff_ffff);
    expect_set(1, 0);
    send_config(4, metric_high + 32'd1);
    send_status();
    expect_status(4, 1, 1'b0);
    send_start();
    send_status();
    stream(0);
    expect_result_not_found(0, 0);
    expect_status(4, 2, 1'b0);
    seen = samples_words_seen;
    wait_samples_words(seen + WINDOW / 2, budget(1, 0, 1));
    ready_forbidden = 1'b0;
    wait_idle("commands during a window", budget(2, 1, 1));

    // Commands during a read-back. Set 0 still holds the window, since a pass
    // without a cell writes nothing, and set 1 the first window's residual.
    send_read(0);
    expect_set(0, 0);
    seen = samples_words_seen;
    wait_samples_words(seen + 64, budget(0, 0, 1));
    ready_forbidden = 1'b1;
    send_config(passes, threshold, 8'h81);
    send_status();
    expect_status(passes, 2, 1'b0);
    send_read(1);
    expect_set(1, 0);
    send_start();
    stream(0);
    expect_result(0, 0);
    send_status();
    expect_status(passes, 3, 1'b0);
    wait_samples_words(seen + WINDOW + WINDOW / 2, budget(0, 0, 2));
    ready_forbidden = 1'b0;
    wait_idle("commands during a read-back", budget(1, 1, 2));
  endtask

  task automatic run_backpressure();
    int sent;
    int readbacks;
    load_case("workload");
    rpt_ready_mode = READY_LOW;
    send_config(case_passes, case_threshold);
    send_start();
    stream(0);
    expect_results(0);

    // STATUS commands wait for the window, so they fill the command FIFO
    sent = 0;
    while (sent < 200 && cmd_stalls < 16) begin
      if (cmd_queue.size() < 2) begin
        send_status();
        expect_status(case_passes, 1, 1'b0);
        sent++;
      end
      @(posedge fab_clk);
    end
    if (cmd_stalls < 16)
      fail($sformatf("cmd_ready did not fall after %0d queued commands", sent));
    $display("INFO %0d STATUS commands queued before cmd_ready fell", sent);

    // Report link held back over several pass ends, then released a little
    wait_captures(1, budget(0, 1, 0) + 20.0);
    repeat (45000) @(posedge clk);
    rpt_ready_mode = READY_RANDOM;
    rpt_ready_pct = 10;
    repeat (25000) @(posedge clk);
    rpt_ready_pct = 50;

    readbacks = 0;
    for (int s = 0; s < 2; s++)
      if (set_defined[0][s]) begin
        send_read(s);
        expect_set(s, 0);
        readbacks++;
      end
    send_status();
    expect_status(case_passes, 1, 1'b0);
    wait_idle("back-pressure", budget(case_passes, 1, readbacks + 1, 2.0) + 80.0);
  endtask

  // One-cycle main reset while rpt_ready holds back the RESULT of a window
  // after the given number of its words
  task automatic main_reset_on_stall(string step, int words_taken);
    send_config(case_passes, case_threshold);
    send_start();
    stream(0);
    expect_result_padded(0, 0, words_taken);
    rpt_credits = words_taken;
    rpt_ready_mode = READY_CREDIT;
    wait_report_stall({RPT_RESULT, 8'd0}, words_taken, budget(1, 1, 0));
    $display("INFO %0.3f us: report word %08h held after %0d words of the RESULT", $realtime / 1000.0,
             report_held_word, words_taken);
    repeat (20) @(posedge fab_clk);
    main_reset_assert();
    ready_forbidden = 1'b1;
    send_status();
    main_reset_release();

    // The word stays offered through the reset and its padding
    repeat (50) @(posedge fab_clk);
    rpt_ready_mode = READY_HIGH;
    expect_link_status(1'b1, 1'b0);
    expect_status(4, 0, 1'b0);
    wait_idle(step, 20.0);
    ready_forbidden = 1'b0;
  endtask

  task automatic run_main_reset();
    int passes;
    logic [31:0] threshold;
    load_case("basic");
    passes = case_passes;
    threshold = case_threshold;

    // During capture, with a sample offered from the first cycle after
    send_config(passes, threshold);
    send_start();
    stream(0, 0, 1000);
    wait_stream(budget(0, 1, 0));
    repeat (10) @(posedge clk);
    main_reset_assert();
    stream(0);
    expect_link_status(1'b0, 1'b0);
    repeat (40) @(posedge clk);
    ready_forbidden = 1'b1;
    send_status();
    main_reset_release();
    expect_status(4, 0, 1'b0);
    wait_idle("main reset during capture", 20.0);
    ready_forbidden = 1'b0;

    // During a pass, one cycle long, with a command offered from the first
    // fab_clk cycle after. The STATUS commands queued behind the window are
    // lost with the command FIFO.
    send_config(passes, threshold);
    send_start();
    wait_captures(captures_done + 1, budget(0, 1, 0));
    send_status();
    send_status();
    wait_commands(5.0);
    repeat (3000) @(posedge clk);
    main_reset_assert();
    ready_forbidden = 1'b1;
    send_status();
    main_reset_release();
    expect_link_status(1'b0, 1'b0);
    expect_status(4, 0, 1'b0);
    wait_idle("main reset during a pass", 20.0);
    ready_forbidden = 1'b0;

    // During the secondary search of pass 0, 13,800 cycles into the pass by the
    // plan's schedule (sweep 6 of 14), so that the next window must start its
    // search afresh
    send_config(passes, threshold);
    send_start();
    stream(0);
    wait_captures(captures_done + 1, budget(0, 1, 0));
    repeat (13800) @(posedge clk);
    main_reset_assert();
    ready_forbidden = 1'b1;
    send_status();
    main_reset_release();
    expect_link_status(1'b0, 1'b0);
    expect_status(4, 0, 1'b0);
    wait_idle("main reset during the secondary search", 20.0);
    ready_forbidden = 1'b0;

    // The secondary search's sweep counter is not reset, so the next search
    // starts with the count that the reset left. Window 0 of the timings case
    // has its cell (N_ID(1) 17) in the first sweep, which it loses if that sweep
    // runs on another sweep's sequences.
    load_case("timings");
    send_config(1, 0);
    send_start();
    stream(0);
    expect_result(0, 0);
    wait_idle("window after a reset in the secondary search", budget(1, 1, 0));
    load_case("basic");

    // After the header of a CONFIG: the body words, shaped like STATUS and
    // START headers, must be dropped
    send(header(CMD_CONFIG, 8'd0, 16'd2));
    wait_commands(5.0);
    repeat (30) @(posedge fab_clk);
    main_reset_assert();
    ready_forbidden = 1'b1;
    send(header(CMD_STATUS, 8'd0, 16'd0));
    send(header(CMD_START, 8'd0, 16'd0));
    send_status();
    repeat (40) @(posedge clk);
    main_reset_release();
    expect_link_status(1'b0, 1'b1);
    expect_status(4, 0, 1'b0);
    wait_idle("main reset inside a command packet", 20.0);
    ready_forbidden = 1'b0;

    // Inside a SAMPLES packet, which the link pads while the reset lasts
    send_config(passes, threshold);
    send_start();
    stream(0);
    expect_results(0);
    send_read(0);
    expect_set(0, 0, CHECK_PADDED);
    wait_samples_words(samples_words_seen + 300, budget(1, 1, 1));
    main_reset_assert();
    stream(0);
    expect_link_status(1'b1, 1'b0);
    begin
      realtime deadline;
      deadline = $realtime + WINDOW * 2.2 + 500.0;
      while (expected.size() != 0 && $realtime < deadline)
        @(posedge clk);
      if (expected.size() != 0)
        fail($sformatf("padded SAMPLES packet not complete %0.1f us into the reset, %s",
                       (WINDOW * 2.2 + 500.0) / 1000.0, pending()));
    end
    repeat (20) @(posedge clk);
    ready_forbidden = 1'b1;
    send_status();
    main_reset_release();
    expect_status(4, 0, 1'b0);
    wait_idle("main reset inside a report packet", 20.0);
    ready_forbidden = 1'b0;

    // With a RESULT header, then a body word, held back by rpt_ready
    main_reset_on_stall("main reset on a stalled RESULT header", 0);
    main_reset_on_stall("main reset on a stalled RESULT body word", 3);

    // Clean window
    send_config(passes, threshold);
    send_start();
    expect_results(0);
    send_read(0);
    expect_set(0, 0);
    send_read(1);
    expect_set(1, 0);
    send_status();
    expect_status(passes, 1, 1'b0);
    wait_idle("window after the resets", budget(case_passes, 1, 2));
  endtask

  task automatic run_fab_reset();
    int passes;
    logic [31:0] threshold;
    load_case("basic");
    passes = case_passes;
    threshold = case_threshold;
    send_config(passes, threshold);
    send_status();
    expect_status(passes, 0, 1'b0);
    wait_idle("configuration", 10.0);

    // Inside a CONFIG that the sequencer has begun: the next word is a START
    // header, and the window keeps the configured pass count and threshold,
    // not the other pass count that the cut CONFIG asks for.
    send(header(CMD_CONFIG, 8'd0, 16'd2));
    send(32'(passes % 4));
    wait_commands(5.0);
    repeat (40) @(posedge fab_clk);
    fab_reset_assert();
    send_start();
    repeat (10) @(posedge fab_clk);
    fab_reset_release();
    stream(0);
    expect_results(0);
    send_status();
    expect_status(passes, 1, 1'b0);
    wait_idle("fabric reset inside a command packet", budget(case_passes, 1, 0));

    // During a pass, one fab_clk cycle long: the window goes on, and the
    // STATUS queued behind it is lost with the command FIFO
    send_start();
    stream(0);
    expect_results(0);
    wait_captures(captures_done + 1, budget(0, 1, 0));
    send_status();
    wait_commands(5.0);
    repeat (2000) @(posedge clk);
    fab_reset_assert();
    send_status();
    fab_reset_release();
    expect_status(passes, 2, 1'b0);
    wait_idle("fabric reset during a pass", budget(case_passes, 0, 0));

    // Inside a SAMPLES packet and a CONFIG at once: the read-back ends, the
    // CONFIG is lost, and the next packet starts with its header
    send_read(0);
    expect_set(0, 0, CHECK_CUT);
    wait_samples_words(samples_words_seen + 200, budget(0, 0, 1));
    send(header(CMD_CONFIG, 8'd0, 16'd2));
    send(32'd3);
    wait_commands(5.0);
    repeat (3) @(posedge fab_clk);
    fab_reset_assert();
    send_status();
    repeat (20) @(posedge fab_clk);
    fab_reset_release();
    expect_status(passes, 2, 1'b0);
    wait_idle("fabric reset inside packets both ways", 20.0);

    // A window whose RESULT is made while the fabric is in reset: it is lost,
    // but the window completes
    send_start();
    stream(0);
    wait_captures(captures_done + 1, budget(0, 1, 0));
    repeat (1000) @(posedge clk);
    fab_reset_assert();
    send_status();
    repeat (PASS_LIMIT + 2000) @(posedge clk);
    fab_reset_release();
    expect_status(passes, 3, 1'b0);
    wait_idle("fabric reset over a RESULT", 20.0);

    // Fabric reset released at the RESULT of the next two windows, placed from
    // their last sample and word 4 of the last RESULT received. In the first
    // window the RESULT is made in the last cycle of the reset as the main
    // domain sees it, so it is lost. In the second the reset ends a cycle
    // earlier, so the RESULT is sent.
    for (int early = 0; early < 2; early++) begin
      longint release_cycle;
      send_start();
      stream(0);
      if (early == 1)
        expect_result(0, 0);
      wait_captures(captures_done + 1, budget(0, 1, 0));
      release_cycle = last_capture_cycle + last_word4 + RESULT_RELEASE_OFFSET - early;
      while (clk_cycles < release_cycle - 300)
        @(posedge clk);
      fab_reset_assert();
      do begin
        @(posedge clk);
        #(INPUT_DELAY);
      end while (clk_cycles < release_cycle);
      fab_rst_n = 1'b1;
      send_status();
      expect_status(passes, 4 + early, 1'b0);
      wait_idle(early == 0 ? "fabric reset ending as the RESULT is made"
                           : "fabric reset ending a cycle before the RESULT", budget(1, 0, 0));
    end

    // Clean exchange
    send_read(0);
    expect_set(0, 0);
    send_read(1);
    expect_set(1, 0);
    send_status();
    expect_status(passes, 5, 1'b0);
    wait_idle("exchange after the resets", budget(0, 0, 2));
  endtask

  // Watchdog
  initial begin : watchdog
    #2_000_000.0;
    abort("watchdog: the run exceeded 2 ms");
  end

  // Shown, not judged: gate-level and all-ones runs start from any state
  initial begin : first_look
    @(posedge clk);
    $display("INFO outputs at the first clk edge: smp_ready %b, cmd_ready %b, rpt_valid %b, rpt_data %h",
             smp_ready, cmd_ready, rpt_valid, rpt_data);
  end

  initial begin : run_control
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.8889;
    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    void'($value$plusargs("cases=%s", case_root));
    $display("INFO test %s, clk period %0.4f ns", test_name, clk_period_ns);
    initial_reset();
    case (test_name)
      "workload": run_workload();
      "timings": run_case("timings", 20, 100);
      "extremes": run_case("extremes", 0, 85);
      "gain3db": run_case("gain3db", 10, 100);
      "weak": run_case("weak", 10, 100);
      "threshold": run_threshold();
      "collisions": run_collisions();
      "backpressure": run_backpressure();
      "main_reset": run_main_reset();
      "fab_reset": run_fab_reset();
      default: abort({"unknown test '", test_name, "'"});
    endcase

    // Nothing more may arrive
    repeat (300) @(posedge fab_clk);
    if (busy() || smp_queue.size() != 0)
      fail({"left over at the end: ", pending()});
    $display("INFO %0d packets checked", packets_checked);
    finish_run();
  end

endmodule
