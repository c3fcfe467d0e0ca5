// Unit testbench of the link, the sequencer, the capture and the window
//
// The search and cancellation steps are stand-ins that answer after a fixed
// delay with results from a per-pass table. Every failed check ends in $error,
// and the bench closes with the number of passed and failed checks and, when
// none failed, the line "link_tb PASS".

module link_tb;
  import ncs_pkg::*;

  // half periods, one unit a picosecond
  localparam int CLK_HALF = 444;
  localparam int FAB_HALF = 1000;
  localparam int SEARCH_CYCLES = 300;
  localparam int CANCEL_CYCLES = 500;
  localparam int PASS_FREE = SEARCH_CYCLES + CANCEL_CYCLES + 40;
  localparam int TIMEOUT_FAB = 200000;

  // clocks and ports
  logic        clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic        test_mode = 1'b0;

  logic        smp_valid = 1'b0;
  logic [31:0] smp_data = '0;
  logic        smp_ready;
  logic        cmd_valid = 1'b0;
  logic [31:0] cmd_data = '0;
  logic        cmd_ready;
  logic        rpt_valid;
  logic [31:0] rpt_data;
  logic        rpt_ready = 1'b0;

  always #(CLK_HALF) clk = ~clk;
  always #(FAB_HALF) fab_clk = ~fab_clk;

  // main reset as in the top
  logic       main_sync_n;
  logic [7:0] main_stretch;
  logic       main_rst_n;

  ncs_reset_sync u_rst_main (
    .clk       (clk),
    .clear_n   (rst_n),
    .test_mode (test_mode),
    .rst_n     (main_sync_n)
  );

  always_ff @(posedge clk) begin
    if (!main_sync_n) begin
      main_stretch <= '0;
    end else begin
      main_stretch <= {main_stretch[6:0], 1'b1};
    end
  end

  assign main_rst_n = main_sync_n & (main_stretch[7] | test_mode);

  // units under test
  win_req_t [1:0][3:0]   cap_req;
  win_req_t [1:0][3:0]   rb_req;
  logic [1:0][3:0][63:0] win_rd;
  logic                  cap_start;
  logic                  cap_done;
  logic                  srch_start;
  logic                  srch_set;
  logic                  srch_done = 1'b0;
  logic [9:0]            peak_timing = '0;
  logic [1:0]            peak_nid2 = '0;
  logic [49:0]           peak_metric = '0;
  logic                  canc_start;
  logic                  canc_set;
  logic                  canc_done = 1'b0;
  logic [8:0]            sss_nid1 = '0;
  logic [38:0]           sss_metric = '0;
  logic                  sss_low_gain = 1'b0;
  logic [31:0]           cmd_word;
  logic                  cmd_avail;
  logic                  cmd_take;
  logic [31:0]           rpt_word;
  logic                  rpt_push;
  logic [3:0]            rpt_space;
  logic                  fab_in_reset;

  ncs_capture u_capture (
    .clk       (clk),
    .rst_n     (main_rst_n),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .smp_ready (smp_ready),
    .cap_start (cap_start),
    .cap_done  (cap_done),
    .cap_req   (cap_req)
  );

  ncs_window u_window (
    .clk      (clk),
    .rst_n    (main_rst_n),
    .scan_en  (1'b0),
    .cap_req  (cap_req),
    .srch_req ('0),
    .xf_req   ('0),
    .sub_req  ('0),
    .rb_req   (rb_req),
    .win_rd   (win_rd)
  );

  ncs_seq u_seq (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .cmd_word     (cmd_word),
    .cmd_avail    (cmd_avail),
    .cmd_take     (cmd_take),
    .rpt_word     (rpt_word),
    .rpt_push     (rpt_push),
    .rpt_space    (rpt_space),
    .fab_in_reset (fab_in_reset),
    .cap_start    (cap_start),
    .cap_done     (cap_done),
    .srch_start   (srch_start),
    .srch_set     (srch_set),
    .srch_done    (srch_done),
    .peak_timing  (peak_timing),
    .peak_nid2    (peak_nid2),
    .peak_metric  (peak_metric),
    .canc_start   (canc_start),
    .canc_set     (canc_set),
    .canc_done    (canc_done),
    .sss_nid1     (sss_nid1),
    .sss_metric   (sss_metric),
    .sss_low_gain (sss_low_gain),
    .rb_req       (rb_req),
    .win_rd       (win_rd)
  );

  ncs_link u_link (
    .clk            (clk),
    .fab_clk        (fab_clk),
    .rst_port_n     (rst_n),
    .fab_rst_port_n (fab_rst_n),
    .test_mode      (test_mode),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_ready      (cmd_ready),
    .rpt_valid      (rpt_valid),
    .rpt_data       (rpt_data),
    .rpt_ready      (rpt_ready),
    .cmd_word       (cmd_word),
    .cmd_avail      (cmd_avail),
    .cmd_take       (cmd_take),
    .rpt_word       (rpt_word),
    .rpt_push       (rpt_push),
    .rpt_space      (rpt_space),
    .fab_in_reset   (fab_in_reset)
  );

  // check counters
  int passed = 0;
  int failed = 0;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $error("%0t: %s", $time, what);
    end
  endtask

  // per-pass results of the stand-ins
  logic [49:0] plan_metric [4];
  logic [9:0]  plan_timing [4];
  logic [1:0]  plan_nid2 [4];
  logic [8:0]  plan_nid1 [4];
  logic [38:0] plan_sss_metric [4];
  logic        plan_low_gain [4];

  int tb_pass = 0;
  int search_count = 0;
  int cancel_count = 0;
  int srch_starts = 0;
  int canc_starts = 0;
  int set_errors = 0;

  // search stand-in
  always @(posedge clk) begin
    srch_done <= 1'b0;
    if (cap_start) begin
      tb_pass = -1;
    end
    if (srch_start) begin
      tb_pass = tb_pass + 1;
      srch_starts++;
      if (srch_set !== 1'(tb_pass % 2)) begin
        set_errors++;
      end
      search_count = SEARCH_CYCLES;
      peak_metric <= 50'h2_aaaa_aaaa_aaaa;
    end else if (search_count > 0) begin
      search_count = search_count - 1;
      if (search_count == 0) begin
        srch_done <= 1'b1;
        peak_metric <= plan_metric[tb_pass];
        peak_timing <= plan_timing[tb_pass];
        peak_nid2 <= plan_nid2[tb_pass];
      end
    end
  end

  // cancellation stand-in
  always @(posedge clk) begin
    canc_done <= 1'b0;
    if (canc_start) begin
      canc_starts++;
      if (canc_set !== 1'(tb_pass % 2)) begin
        set_errors++;
      end
      cancel_count = CANCEL_CYCLES;
      sss_metric <= 39'h55_5555_5555;
    end else if (cancel_count > 0) begin
      cancel_count = cancel_count - 1;
      if (cancel_count == 0) begin
        canc_done <= 1'b1;
        sss_nid1 <= plan_nid1[tb_pass];
        sss_metric <= plan_sss_metric[tb_pass];
        sss_low_gain <= plan_low_gain[tb_pass];
      end
    end
  end

  // sample source
  // Samples are never zero, so padding words stand out in a read-back.
  bit          stream_on = 0;
  int          sent_samples = 0;
  logic [31:0] captured [2048];
  int          ready_late = 0;
  int          ready_after_last = 0;
  int          cap_start_age = -1;

  function automatic logic [31:0] sample_value(int window, int k);
    return {16'(k * 7 + window * 13 + 1), 16'(32'h8001 ^ (k << 3) ^ window)};
  endfunction

  int window_number = 0;

  always @(negedge clk) begin
    if (cap_start_age >= 0) begin
      cap_start_age++;
    end
    if (smp_ready && cap_start_age > 4) begin
      ready_late++;
    end
    if (smp_ready) begin
      cap_start_age = -1;
    end
    if (!stream_on) begin
      smp_valid = 1'b0;
    end else if (sent_samples < 2048) begin
      smp_valid = ($urandom_range(0, 3) != 0);
      smp_data = sample_value(window_number, sent_samples);
      if (smp_valid && smp_ready) begin
        captured[sent_samples] = smp_data;
        sent_samples++;
      end
    end else begin
      smp_valid = 1'($urandom_range(0, 1));
      smp_data = 32'hdead_beef;
      if (smp_ready) begin
        ready_after_last++;
      end
    end
  end

  always @(posedge clk) begin
    if (cap_start) begin
      cap_start_age = 0;
    end
  end

  // report sink
  logic [31:0] rx_q [$];
  int          ready_percent = 100;

  always @(negedge fab_clk) begin
    rpt_ready = ($urandom_range(1, 100) <= ready_percent);
    if (rpt_valid && rpt_ready) begin
      rx_q.push_back(rpt_data);
    end
  end

  // command source
  task automatic send_word(input logic [31:0] word);
    bit ready_seen;
    @(negedge fab_clk);
    cmd_valid = 1'b1;
    cmd_data = word;
    forever begin
      ready_seen = cmd_ready;
      @(posedge fab_clk);
      if (ready_seen) begin
        break;
      end
      @(negedge fab_clk);
    end
    @(negedge fab_clk);
    cmd_valid = 1'b0;
    cmd_data = 32'hffff_ffff;
  endtask

  task automatic send_header(input logic [7:0] kind, input logic [15:0] length);
    send_word({kind, 8'd0, length});
  endtask

  task automatic get_packet(output logic [31:0] header, output logic [31:0] body [$]);
    int waited = 0;
    body.delete();
    while (rx_q.size() == 0 && waited < TIMEOUT_FAB) begin
      @(posedge fab_clk);
      waited++;
    end
    if (rx_q.size() == 0) begin
      check(0, "no report packet");
      header = 'x;
      return;
    end
    header = rx_q.pop_front();
    while (rx_q.size() < int'(header[15:0]) && waited < TIMEOUT_FAB) begin
      @(posedge fab_clk);
      waited++;
    end
    if (rx_q.size() < int'(header[15:0])) begin
      check(0, $sformatf("report packet %08h cut short at %0d words", header, rx_q.size()));
      return;
    end
    for (int i = 0; i < int'(header[15:0]); i++) begin
      body.push_back(rx_q.pop_front());
    end
  endtask

  task automatic expect_status(input logic [7:0] tag, input logic [31:0] value, input string what);
    logic [31:0] header;
    logic [31:0] body [$];
    get_packet(header, body);
    check(header === {RPT_STATUS, tag, 16'd1}, $sformatf("%s: header %08h", what, header));
    if (body.size() == 1) begin
      check(body[0] === value, $sformatf("%s: body %08h, expected %08h", what, body[0], value));
    end
  endtask

  function automatic logic [31:0] seq_status(int windows, int passes_m1, bit bad);
    return {16'(windows), 10'd0, 2'(passes_m1), 3'b000, bad};
  endfunction

  // max_cycles of zero skips the bound on the pass cycle count
  task automatic expect_result(input int p, input bit found, input int max_cycles, input string what);
    logic [31:0] header;
    logic [31:0] body [$];
    logic [31:0] word0;
    get_packet(header, body);
    check(header === {RPT_RESULT, 8'(p), 16'd5}, $sformatf("%s: RESULT header %08h", what, header));
    if (body.size() != 5) begin
      return;
    end
    word0 = {found, found ? 10'(3 * plan_nid1[p] + plan_nid2[p]) : 10'd0,
             found ? plan_nid1[p] : 9'd0, plan_nid2[p], plan_timing[p]};
    check(body[0] === word0, $sformatf("%s: word 0 %08h, expected %08h", what, body[0], word0));
    check(body[1] === plan_metric[p][31:0], $sformatf("%s: word 1 %08h", what, body[1]));
    check(body[2] === {found ? 13'($signed(plan_sss_metric[p][38:32])) : 13'd0, found & plan_low_gain[p],
                       plan_metric[p][49:32]},
          $sformatf("%s: word 2 %08h", what, body[2]));
    check(body[3] === (found ? plan_sss_metric[p][31:0] : 32'd0), $sformatf("%s: word 3 %08h", what, body[3]));
    check(body[4] > SEARCH_CYCLES && body[4] < 22000, $sformatf("%s: pass cycles %0d", what, body[4]));
    if (max_cycles > 0) begin
      check(body[4] < max_cycles, $sformatf("%s: pass cycles %0d with the link free", what, body[4]));
    end
  endtask

  task automatic run_capture(input int window);
    int waited = 0;
    window_number = window;
    sent_samples = 0;
    ready_after_last = 0;
    ready_late = 0;
    stream_on = 1;
    while (sent_samples < 2048 && waited < 100000) begin
      @(posedge clk);
      waited++;
    end
    stream_on = 0;
    repeat (4) @(posedge clk);
    check(sent_samples == 2048, $sformatf("capture took %0d samples", sent_samples));
    check(ready_late == 0, "smp_ready rose later than four cycles after cap_start");
    check(ready_after_last == 0, "smp_ready high after the last sample");
  endtask

  task automatic expect_samples(input bit set, input int cut_at, input string what);
    logic [31:0] header;
    logic [31:0] body [$];
    int zeros = 0;
    int mismatches = 0;
    get_packet(header, body);
    check(header === {RPT_SAMPLES, 7'd0, set, 16'd2048}, $sformatf("%s: SAMPLES header %08h", what, header));
    if (body.size() != 2048) begin
      return;
    end
    for (int k = 0; k < 2048; k++) begin
      if (body[k] === 32'd0) begin
        zeros++;
      end else if (body[k] !== captured[k] || zeros != 0) begin
        mismatches++;
      end
    end
    if (cut_at < 0) begin
      check(mismatches == 0 && zeros == 0, $sformatf("%s: %0d samples differ", what, mismatches + zeros));
    end else begin
      check(mismatches == 0, $sformatf("%s: %0d samples differ before the padding", what, mismatches));
      check(zeros > 0 && 2048 - zeros >= cut_at, $sformatf("%s: %0d padding words", what, zeros));
    end
  endtask

  // reset helpers
  task automatic pulse_main_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_fab_reset(input int cycles);
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    repeat (cycles) @(negedge fab_clk);
    fab_rst_n = 1'b1;
  endtask

  // cmd_ready rise after a release, in fabric cycles
  task automatic expect_cmd_ready(input string what);
    int cycles = 0;
    while (!cmd_ready && cycles < 40) begin
      @(posedge fab_clk);
      cycles++;
    end
    check(cycles <= 12, $sformatf("%s: cmd_ready after %0d fabric cycles", what, cycles));
    $display("link_tb: %s: cmd_ready after %0d fabric cycles", what, cycles);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic plan_pass(input int p, input logic [49:0] metric, input logic [9:0] timing,
                           input logic [1:0] nid2, input logic [8:0] nid1,
                           input logic [38:0] sss, input bit low_gain);
    plan_metric[p] = metric;
    plan_timing[p] = timing;
    plan_nid2[p] = nid2;
    plan_nid1[p] = nid1;
    plan_sss_metric[p] = sss;
    plan_low_gain[p] = low_gain;
  endtask

  logic [31:0] header;
  logic [31:0] body [$];
  int          starts_before;

  initial begin
    for (int p = 0; p < 4; p++) begin
      plan_pass(p, 50'(p + 1) << 20, 10'(100 * p + 7), 2'(p % 3), 9'(300 - p), 39'(-1000 * p - 5), p[0]);
    end

    // power-on, both resets released together, a command offered at once
    repeat (5) @(negedge fab_clk);
    rst_n = 1'b1;
    fab_rst_n = 1'b1;
    fork
      send_header(CMD_STATUS, 16'd0);
      expect_cmd_ready("power-on");
    join
    expect_status(TAG_SEQUENCER, seq_status(0, 3, 0), "status after power-on");
    check(rx_q.size() == 0, "extra words after the first status");

    // bad commands: unknown type, wrong lengths; a tag on a command is ignored
    send_header(8'h07, 16'd3);
    send_word(32'h0000_0001);
    send_word(32'h0000_0002);
    send_word(32'h0000_0003);
    expect_status(TAG_SEQUENCER, seq_status(0, 3, 1), "unknown type");
    send_header(CMD_CONFIG, 16'd1);
    send_word(32'h0000_0000);
    expect_status(TAG_SEQUENCER, seq_status(0, 3, 1), "CONFIG of length 1");
    send_header(CMD_START, 16'd2);
    send_word(32'h0200_0000);
    send_word(32'h0200_0000);
    expect_status(TAG_SEQUENCER, seq_status(0, 3, 1), "START of length 2");
    send_header(CMD_STATUS, 16'd1);
    send_word(32'h0400_0000);
    expect_status(TAG_SEQUENCER, seq_status(0, 3, 1), "STATUS of length 1");
    send_word({CMD_STATUS, 8'h5a, 16'd0});
    expect_status(TAG_SEQUENCER, seq_status(0, 3, 0), "STATUS with a tag");

    // CONFIG: three passes, threshold 100, unnamed bits set
    send_header(CMD_CONFIG, 16'd2);
    send_word(32'habcd_0002);
    send_word(32'd100);
    send_header(CMD_STATUS, 16'd0);
    expect_status(TAG_SEQUENCER, seq_status(0, 2, 0), "status after CONFIG");

    // window 1: pass 1 is under the threshold, so the window ends after two passes
    plan_pass(0, (50'd200 << 18) + 50'd5, 10'd1023, 2'd2, 9'd335, 39'h3f_7fff_0001, 1'b1);
    plan_pass(1, (50'd100 << 18) - 50'd1, 10'd17, 2'd1, 9'd5, 39'h1234, 1'b1);
    ready_percent = 60;
    starts_before = canc_starts;
    send_header(CMD_START, 16'd0);
    run_capture(1);
    expect_result(0, 1, PASS_FREE, "window 1 pass 0");
    expect_result(1, 0, PASS_FREE, "window 1 pass 1");
    check(canc_starts - starts_before == 1, "cancellation ran on a pass without a cell");
    wait_clk(2000);
    check(rx_q.size() == 0, "window 1 sent more than two RESULTs");

    // window 2: every pass finds a cell, threshold met exactly
    plan_pass(0, 50'd100 << 18, 10'd0, 2'd0, 9'd0, 39'h40_8000_0000, 1'b0);
    plan_pass(1, 50'h3_ffff_ffff_ffff, 10'd512, 2'd1, 9'd111, 39'h1, 1'b1);
    plan_pass(2, 50'd101 << 18, 10'd3, 2'd2, 9'd222, 39'h0_ffff_ffff, 1'b0);
    send_header(CMD_START, 16'd0);
    run_capture(2);
    for (int p = 0; p < 3; p++) begin
      expect_result(p, 1, PASS_FREE, $sformatf("window 2 pass %0d", p));
    end
    send_header(CMD_STATUS, 16'd0);
    expect_status(TAG_SEQUENCER, seq_status(2, 2, 0), "status after two windows");

    // READ of set 0 and of set 1 with a slow sink
    ready_percent = 30;
    send_header(CMD_READ, 16'd1);
    send_word(32'hffff_fffe);
    expect_samples(1'b0, -1, "read-back of set 0");
    send_header(CMD_READ, 16'd1);
    send_word(32'h0000_0001);
    get_packet(header, body);
    check(header === {RPT_SAMPLES, 8'd1, 16'd2048} && body.size() == 2048, "read-back of set 1 framing");
    ready_percent = 100;

    // back-pressure: four passes with the sink stopped, STATUS and READ queued behind
    send_header(CMD_CONFIG, 16'd2);
    send_word(32'd3);
    send_word(32'd0);
    for (int p = 0; p < 4; p++) begin
      plan_pass(p, 50'(p + 3) << 30, 10'(p * 200 + 1), 2'(p % 3), 9'(p * 80 + 2), 39'(p * 1000 - 2000), p[1]);
    end
    ready_percent = 0;
    send_header(CMD_START, 16'd0);
    run_capture(3);
    send_header(CMD_STATUS, 16'd0);
    send_header(CMD_READ, 16'd1);
    send_word(32'd0);
    wait_clk(8 * (SEARCH_CYCLES + CANCEL_CYCLES));
    check(rx_q.size() == 0, "words taken while the sink was stopped");
    ready_percent = 100;
    for (int p = 0; p < 4; p++) begin
      expect_result(p, 1, p == 0 ? PASS_FREE : 0, $sformatf("held window pass %0d", p));
    end
    expect_status(TAG_SEQUENCER, seq_status(3, 3, 0), "status queued behind a window");
    expect_samples(1'b0, -1, "read-back queued behind a window");
    check(set_errors == 0, $sformatf("%0d wrong set selects", set_errors));

    // main reset alone after a command header: the rest is dropped, defaults return
    send_header(CMD_CONFIG, 16'd2);
    send_word(32'd1);
    pulse_main_reset(1);
    @(posedge fab_clk);
    @(negedge fab_clk);
    check(cmd_ready == 1'b0, "cmd_ready high after a main reset");
    fork
      send_word(32'd55);
      expect_cmd_ready("main reset");
    join
    send_header(CMD_STATUS, 16'd0);
    expect_status(TAG_LINK, 32'h0000_000a, "link status after a cut command");
    expect_status(TAG_SEQUENCER, seq_status(0, 3, 0), "status after a main reset");
    check(rx_q.size() == 0, "extra words after a main reset");

    // main reset alone with nothing in flight
    pulse_main_reset(3);
    send_header(CMD_STATUS, 16'd0);
    expect_status(TAG_LINK, 32'h0000_0002, "link status after a quiet main reset");
    expect_status(TAG_SEQUENCER, seq_status(0, 3, 0), "status after a quiet main reset");

    // main reset in mid read-back: padding goes out while the main domain is held in reset
    // (set 0 still holds window 3)
    send_header(CMD_READ, 16'd1);
    send_word(32'd0);
    while (rx_q.size() < 300) begin
      @(posedge fab_clk);
    end
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6000) @(posedge fab_clk);
    check(rx_q.size() == 2049, $sformatf("%0d words of a cut SAMPLES packet sent in reset", rx_q.size()));
    check(smp_ready == 1'b0 && cmd_ready == 1'b0, "ready high during a main reset");
    @(negedge clk);
    rst_n = 1'b1;
    expect_samples(1'b0, 300, "cut read-back");
    expect_status(TAG_LINK, 32'h0000_0006, "link status after a cut report");
    check(rx_q.size() == 0, "extra words after a cut report");

    // fabric reset alone after a command header: the sequencer forgets it
    send_header(CMD_CONFIG, 16'd2);
    send_word(32'd1);
    send_word(32'd1);
    send_header(CMD_STATUS, 16'd0);
    expect_status(TAG_SEQUENCER, seq_status(0, 1, 0), "status before the fabric reset");
    send_header(CMD_CONFIG, 16'd2);
    send_word(32'd2);
    pulse_fab_reset(1);
    check(cmd_ready == 1'b0 && rpt_valid == 1'b0, "link ready during a fabric reset");
    fork
      send_header(CMD_STATUS, 16'd0);
      expect_cmd_ready("fabric reset");
    join
    expect_status(TAG_SEQUENCER, seq_status(0, 1, 0), "status after a fabric reset");
    check(rx_q.size() == 0, "extra words after a fabric reset");

    // fabric reset in mid read-back: the read-back ends
    send_header(CMD_READ, 16'd1);
    send_word(32'd0);
    while (rx_q.size() < 500) begin
      @(posedge fab_clk);
    end
    pulse_fab_reset(1);
    rx_q.delete();
    send_header(CMD_STATUS, 16'd0);
    expect_status(TAG_SEQUENCER, seq_status(0, 1, 0), "status after a cut read-back");
    wait_clk(30000);
    check(rx_q.size() == 0, "read-back went on after a fabric reset");

    // fabric reset over a RESULT: passes go on, later RESULTs arrive whole
    send_header(CMD_CONFIG, 16'd2);
    send_word(32'd3);
    send_word(32'd0);
    for (int p = 0; p < 4; p++) begin
      plan_pass(p, 50'd1 << (p + 40), 10'(p), 2'd0, 9'(p), 39'(p), 1'b0);
    end
    srch_starts = 0;
    send_header(CMD_START, 16'd0);
    run_capture(4);
    expect_result(0, 1, PASS_FREE, "fabric reset window pass 0");
    while (srch_starts < 2) begin
      @(posedge clk);
    end
    wait_clk(100);
    @(negedge fab_clk);
    fab_rst_n = 1'b0;
    while (srch_starts < 3) begin
      @(posedge clk);
    end
    wait_clk(50);
    @(negedge fab_clk);
    fab_rst_n = 1'b1;
    rx_q.delete();
    expect_result(2, 1, PASS_FREE, "fabric reset window pass 2");
    expect_result(3, 1, PASS_FREE, "fabric reset window pass 3");
    send_header(CMD_STATUS, 16'd0);
    expect_status(TAG_SEQUENCER, seq_status(1, 3, 0), "status after the fabric reset window");

    // short resets at random phases, each followed by a STATUS command
    /* verilator lint_off ZERODLY */
    for (int i = 0; i < 40; i++) begin
      #($urandom_range(0, 4000));
      if (i % 2 == 0) begin
        rst_n = 1'b0;
        #($urandom_range(CLK_HALF * 2, CLK_HALF * 8));
        rst_n = 1'b1;
      end else begin
        fab_rst_n = 1'b0;
        #($urandom_range(FAB_HALF * 2, FAB_HALF * 4));
        fab_rst_n = 1'b1;
      end
      rx_q.delete();
      send_header(CMD_STATUS, 16'd0);
      if (i % 2 == 0) begin
        expect_status(TAG_LINK, 32'h0000_0002, $sformatf("link status after main reset %0d", i));
      end
      expect_status(TAG_SEQUENCER, seq_status(0, 3, 0), $sformatf("status after reset %0d", i));
      check(rx_q.size() == 0, $sformatf("extra words after reset %0d", i));
    end
    /* verilator lint_on ZERODLY */

    // both resets, the main domain released later: no link status
    @(negedge fab_clk);
    rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (3) @(negedge fab_clk);
    fab_rst_n = 1'b1;
    repeat (40) @(negedge fab_clk);
    rst_n = 1'b1;
    rx_q.delete();
    fork
      send_header(CMD_STATUS, 16'd0);
      expect_cmd_ready("main released after the fabric");
    join
    expect_status(TAG_SEQUENCER, seq_status(0, 3, 0), "status after both resets");

    // closing
    wait_clk(200);
    $display("link_tb: finished at %0t", $time);
    check(rx_q.size() == 0, "words left at the end");
    $display("link_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("link_tb PASS");
    end else begin
      $error("link_tb: %0d checks failed", failed);
    end
    $finish;
  end

  // watchdog
  initial begin
    #(64'd2_000_000_000);
    $error("link_tb: timeout");
    $display("link_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
