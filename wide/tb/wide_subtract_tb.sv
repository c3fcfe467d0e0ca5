// Unit testbench of the wide subtractor, with release 1.3's subtractor alongside, each on its own window

module wide_subtract_tb;
  import ncs_pkg::*;

  localparam int READ_DELAY = 3;
  localparam int STORE_DELAY = 4;
  localparam int WRITE_LIMIT = 6;
  localparam int DONE_SLACK = 4;
  localparam int WAIT_LIMIT = 4000;
  localparam int WATCHDOG_CYCLES = 400000;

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

  // step inputs, the same for both releases
  logic                copy_start = 1'b0;
  logic                resid_start = 1'b0;
  logic                xf_set = 1'b0;
  logic [9:0]          xf_timing = '0;
  win_req_t [1:0][3:0] fill_req = '0;
  win_req_t [1:0][3:0] rb_req = '0;
  win_req_t [1:0][3:0] no_req = '0;

  // the wide subtractor and window
  logic                  resid_done;
  win_req_t [1:0][3:0]   sub_req;
  logic [1:0][3:0][63:0] win_rd;
  logic                  sub_rd_en;
  logic                  sub_rd_sec;
  logic [7:0]            sub_rd_pos;
  logic [1:0][31:0]      xf_pair;

  ncs_subtract dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .copy_start  (copy_start),
    .resid_start (resid_start),
    .xf_set      (xf_set),
    .xf_timing   (xf_timing),
    .resid_done  (resid_done),
    .sub_req     (sub_req),
    .win_rd      (win_rd),
    .sub_rd_en   (sub_rd_en),
    .sub_rd_sec  (sub_rd_sec),
    .sub_rd_pos  (sub_rd_pos),
    .xf_pair     (xf_pair)
  );

  ncs_window u_window (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .cap_req  (no_req),
    .srch_req (fill_req),
    .xf_req   (no_req),
    .sub_req  (sub_req),
    .rb_req   (rb_req),
    .win_rd   (win_rd)
  );

  // release 1.3's subtractor and window
  logic                  old_resid_done;
  win_req_t [1:0][3:0]   old_sub_req;
  logic [1:0][3:0][63:0] old_win_rd;
  logic                  old_sub_rd_en;
  logic                  old_sub_rd_sec;
  logic [7:0]            old_sub_rd_pos;
  logic [1:0][31:0]      old_xf_pair;

  ncs_subtract_v13 u_old_subtract (
    .clk         (clk),
    .rst_n       (rst_n),
    .copy_start  (copy_start),
    .resid_start (resid_start),
    .xf_set      (xf_set),
    .xf_timing   (xf_timing),
    .resid_done  (old_resid_done),
    .sub_req     (old_sub_req),
    .win_rd      (old_win_rd),
    .sub_rd_en   (old_sub_rd_en),
    .sub_rd_sec  (old_sub_rd_sec),
    .sub_rd_pos  (old_sub_rd_pos),
    .xf_pair     (old_xf_pair)
  );

  ncs_window_v13 u_old_window (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (1'b0),
    .cap_req  (no_req),
    .srch_req (fill_req),
    .xf_req   (no_req),
    .sub_req  (old_sub_req),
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

  // transform store: regenerated primary (region 0) and secondary (region 1)
  // A pair read in cycle t is on xf_pair throughout t + 4, positions pos and
  // pos + 1 of its region. In other cycles xf_pair carries noise.
  logic [31:0] store [2][256];

  typedef struct {
    int         due;
    bit         sec;
    logic [7:0] pos;
  } pair_read_t;

  pair_read_t new_reads [$];
  pair_read_t old_reads [$];
  int         store_reads = 0;

  function automatic logic [1:0][31:0] store_pair(input pair_read_t item);
    return {store[item.sec][8'(item.pos + 8'd1)], store[item.sec][item.pos]};
  endfunction

  always @(negedge clk) begin
    xf_pair = {$urandom, $urandom};
    old_xf_pair = {$urandom, $urandom};
    while (new_reads.size() > 0 && new_reads[0].due <= cycle) begin
      pair_read_t item;
      item = new_reads.pop_front();
      if (item.due == cycle) begin
        xf_pair = store_pair(item);
      end
    end
    while (old_reads.size() > 0 && old_reads[0].due <= cycle) begin
      pair_read_t item;
      item = old_reads.pop_front();
      if (item.due == cycle) begin
        old_xf_pair = store_pair(item);
      end
    end
  end

  // Window requests of the wide subtractor, lane by lane: a write of the
  // other set covers both lanes of its macro at one row, follows a read of
  // that lane and row in the searched set by at most 6 cycles, and every read
  // is written within 6 cycles. The window ORs its clients' requests, so an
  // idle lane is all zero and a read carries no write data.
  typedef struct {
    int         cycle;
    int         lane;
    logic [7:0] row;
  } lane_access_t;

  lane_access_t reads_open [$];
  int           writes = 0;
  int           longest_write = 0;
  int           last_write = -1;
  bit           rules_on = 1'b1;
  bit           searched;

  // resid_done of both, a pulse each
  int new_done [$];
  int old_done [$];

  // The row copy is release 1.3's, so its requests must be the same, cycle
  // for cycle, from copy_start until its last write.
  int copy_until = -1;

  always @(posedge clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("%s FAIL: watchdog after %0d cycles", bench_name, cycle);
      $error("watchdog");
      $finish;
    end

    if (sub_rd_en) begin
      new_reads.push_back('{cycle + STORE_DELAY - 1, sub_rd_sec, sub_rd_pos});
      store_reads++;
    end
    if (old_sub_rd_en) begin
      old_reads.push_back('{cycle + STORE_DELAY - 1, old_sub_rd_sec, old_sub_rd_pos});
    end
    if (resid_done === 1'b1) begin
      new_done.push_back(cycle);
    end
    if (old_resid_done === 1'b1) begin
      old_done.push_back(cycle);
    end
    if (cycle <= copy_until && rst_n) begin
      check(sub_req === old_sub_req, "copy request differs from release 1.3's");
    end
    if (copy_start && rst_n) begin
      copy_until = cycle + 260;
    end

    if (rst_n && rules_on) begin
      searched = xf_set;
      for (int w = 0; w < 2; w++) begin
        win_req_t low;
        win_req_t high;
        low = sub_req[!searched][2 * w];
        high = sub_req[!searched][2 * w + 1];
        if (low.we || high.we) begin
          check(low.ce && high.ce && low.we && high.we && low.addr == high.addr,
                $sformatf("write of macro %0d not whole: lanes %b %b, rows %0d %0d", w, low.ce, high.ce, low.addr,
                          high.addr));
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        win_req_t read;
        win_req_t write;
        read = sub_req[searched][lane];
        write = sub_req[!searched][lane];
        for (int s = 0; s < 2; s++) begin
          check(sub_req[s][lane].ce || sub_req[s][lane] == '0, $sformatf("set %0d lane %0d idle but not zero", s,
                                                                        lane));
          check(sub_req[s][lane].we || sub_req[s][lane].wd == '0,
                $sformatf("set %0d lane %0d carries write data without a write", s, lane));
        end
        check(!read.we && (!write.ce || write.we), $sformatf("lane %0d: write of the searched set or read of the other",
                                                            lane));
        if (write.ce) begin
          int found;
          found = -1;
          for (int i = 0; i < reads_open.size(); i++) begin
            if (found < 0 && reads_open[i].lane == lane && reads_open[i].row == write.addr) begin
              found = i;
            end
          end
          if (found < 0) begin
            check(0, $sformatf("lane %0d row %0d written without a read in the last %0d cycles", lane, write.addr,
                               WRITE_LIMIT));
          end else begin
            if (cycle - reads_open[found].cycle > longest_write) begin
              longest_write = cycle - reads_open[found].cycle;
            end
            reads_open.delete(found);
          end
          writes++;
          last_write = cycle;
        end
        if (read.ce) begin
          reads_open.push_back('{cycle, lane, read.addr});
        end
      end
      while (reads_open.size() > 0 && reads_open[0].cycle < cycle - WRITE_LIMIT) begin
        check(0, $sformatf("lane %0d row %0d read and not written within %0d cycles", reads_open[0].lane,
                           reads_open[0].row, WRITE_LIMIT));
        void'(reads_open.pop_front());
      end
    end
    if (!rst_n) begin
      reads_open.delete();
    end
  end

  // expected sets
  logic [63:0] shadow [2][4][256];
  int          longest_move = 0;

  task automatic next_cycle();
    @(negedge clk);
    copy_start = 1'b0;
    resid_start = 1'b0;
    fill_req = '0;
    rb_req = '0;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      next_cycle();
    end
  endtask

  function automatic logic [31:0] extreme_sample();
    case ($urandom_range(0, 5))
      0: return 32'h8000_8000;
      1: return 32'h7fff_7fff;
      2: return 32'h8000_7fff;
      3: return 32'h7fff_8000;
      default: return $urandom;
    endcase
  endfunction

  // both sets, and the store, with a share of samples at full scale so that
  // the differences saturate both ways
  task automatic fill(input int extreme_percent);
    for (int region = 0; region < 2; region++) begin
      for (int pos = 0; pos < 256; pos++) begin
        store[region][pos] = ($urandom_range(1, 100) <= extreme_percent) ? extreme_sample() : $urandom;
      end
    end
    for (int row = 0; row < 256; row++) begin
      next_cycle();
      for (int s = 0; s < 2; s++) begin
        for (int lane = 0; lane < 4; lane++) begin
          logic [31:0] low;
          logic [31:0] high;
          low = ($urandom_range(1, 100) <= extreme_percent) ? extreme_sample() : $urandom;
          high = ($urandom_range(1, 100) <= extreme_percent) ? extreme_sample() : $urandom;
          shadow[s][lane][row] = {high, low};
          fill_req[s][lane] = '{ce: 1'b1, we: 1'b1, addr: 8'(row), wd: {high, low}};
        end
      end
    end
    idle(2);
  endtask

  function automatic logic [15:0] saturate(input int value);
    if (value > 32767) begin
      return 16'h7fff;
    end
    if (value < -32768) begin
      return 16'h8000;
    end
    return 16'(value);
  endfunction

  function automatic logic [31:0] difference(input logic [31:0] sample, input logic [31:0] regen);
    return {saturate(int'($signed(sample[31:16])) - int'($signed(regen[31:16]))),
            saturate(int'($signed(sample[15:0])) - int'($signed(regen[15:0])))};
  endfunction

  function automatic logic [31:0] sample_of(input int s, input int m);
    return shadow[s][(m / 2) % 4][m / 8][32 * (m % 2) +: 32];
  endfunction

  // The other set after the copy and the residual of timing t: the searched
  // set, with each sample of the two sync spans less its regenerated sample
  task automatic expect_residual(input int s, input int timing);
    int primary_low;
    primary_low = (timing < 18) ? 0 : timing - 18;
    for (int m = 0; m < 2048; m++) begin
      logic [31:0] value;
      value = sample_of(s, m);
      if (m >= primary_low && m <= timing + 255) begin
        value = difference(value, store[0][(m - timing) % 256]);
      end else if (m >= timing + 530 && m <= timing + 803) begin
        value = difference(value, store[1][(m - timing - 548) % 256]);
      end
      shadow[1 - s][(m / 2) % 4][m / 8][32 * (m % 2) +: 32] = value;
    end
  endtask

  // Both sets of both windows through the read-back lanes, checked in the
  // third cycle after each request
  task automatic read_back();
    int          wrong_new;
    int          wrong_old;
    logic [63:0] expected [$];
    int          due [$];
    int          lane_of [$];
    int          set_of [$];
    wrong_new = 0;
    wrong_old = 0;
    for (int n = 0; n < 512 + READ_DELAY; n++) begin
      next_cycle();
      while (due.size() > 0 && due[0] == cycle) begin
        int          s;
        int          lane;
        logic [63:0] value;
        void'(due.pop_front());
        s = set_of.pop_front();
        lane = lane_of.pop_front();
        value = expected.pop_front();
        if (win_rd[s][lane] !== value) begin
          wrong_new++;
          if (wrong_new <= 4) begin
            check(0, $sformatf("set %0d lane %0d reads %h, expected %h", s, lane, win_rd[s][lane], value));
          end
        end
        if (old_win_rd[s][lane] !== value) begin
          wrong_old++;
          if (wrong_old <= 4) begin
            check(0, $sformatf("release 1.3: set %0d lane %0d reads %h, expected %h", s, lane, old_win_rd[s][lane],
                               value));
          end
        end
      end
      if (n < 512) begin
        int s;
        int row;
        s = n / 256;
        row = (n + 255) % 256;
        for (int lane = 0; lane < 4; lane++) begin
          rb_req[s][lane] = '{ce: 1'b1, we: 1'b0, addr: 8'(row), wd: 64'd0};
          due.push_back(cycle + READ_DELAY);
          set_of.push_back(s);
          lane_of.push_back(lane);
          expected.push_back(shadow[s][lane][row]);
        end
      end
    end
    check(wrong_new == 0, $sformatf("%0d lane words of the wide window differ", wrong_new));
    check(wrong_old == 0, $sformatf("%0d lane words of release 1.3's window differ", wrong_old));
  endtask

  task automatic begin_step(input string name);
    step = name;
    $display("%s: cycle %0d: %s", bench_name, cycle, name);
  endtask

  // new words in the set that the copy will overwrite, so that a row the
  // copy misses shows
  task automatic scramble(input int s);
    for (int row = 0; row < 256; row++) begin
      next_cycle();
      for (int lane = 0; lane < 4; lane++) begin
        shadow[s][lane][row] = {$urandom, $urandom};
        fill_req[s][lane] = '{ce: 1'b1, we: 1'b1, addr: 8'(row), wd: shadow[s][lane][row]};
      end
    end
    idle(2);
  endtask

  // row copy from set s, with the step inputs held from a few cycles before
  task automatic row_copy(input int s, input int timing);
    scramble(1 - s);
    xf_set = 1'(s);
    xf_timing = 10'(timing);
    idle(3);
    copy_start = 1'b1;
    idle(262);
    for (int lane = 0; lane < 4; lane++) begin
      for (int row = 0; row < 256; row++) begin
        shadow[1 - s][lane][row] = shadow[s][lane][row];
      end
    end
  endtask

  // The wide residual walks whole words, so each span may take one pair more
  // at either end than release 1.3's, and resid_done comes that many cycles
  // later: up to four.
  function automatic int extra_pairs(input int timing);
    int bounds [4];
    bounds = '{(timing < 18) ? 0 : timing - 18, timing + 255, timing + 530, timing + 803};
    return (bounds[0] / 2) % 2 + 1 - (bounds[1] / 2) % 2 + (bounds[2] / 2) % 2 + 1 - (bounds[3] / 2) % 2;
  endfunction

  function automatic void check_done(input int timing, input int start);
    check(new_done.size() == 1, $sformatf("%0d resid_done pulses", new_done.size()));
    check(old_done.size() == 1, $sformatf("release 1.3: %0d resid_done pulses", old_done.size()));
    if (new_done.size() == 1 && old_done.size() == 1) begin
      check(new_done[0] == old_done[0] + extra_pairs(timing),
            $sformatf("resid_done %0d cycles after release 1.3's, expected %0d", new_done[0] - old_done[0],
                      extra_pairs(timing)));
      check(new_done[0] > last_write, $sformatf("resid_done in cycle %0d, last write request in %0d", new_done[0],
                                                last_write));
      if (new_done[0] - old_done[0] > longest_move) begin
        longest_move = new_done[0] - old_done[0];
      end
    end
  endfunction

  // Residual: resid_done once from each, the wide one after its last write
  // request
  task automatic residual(input int s, input int timing);
    int waited;
    int start;
    new_done.delete();
    old_done.delete();
    next_cycle();
    resid_start = 1'b1;
    start = cycle;
    waited = 0;
    while ((new_done.size() == 0 || old_done.size() == 0) && waited < WAIT_LIMIT) begin
      next_cycle();
      waited++;
    end
    idle(DONE_SLACK + 2);
    check_done(timing, start);
    expect_residual(s, timing);
  endtask

  task automatic pass(input int s, input int timing);
    begin_step($sformatf("set %0d, timing %0d", s, timing));
    row_copy(s, timing);
    residual(s, timing);
    read_back();
  endtask

  // A reset of `cycles` cycles, asserted `offset` periods after a falling
  // edge; the call returns at the falling edge of the cycle that releases it
  task automatic reset_pulse(input int cycles, input real offset);
    #(offset * period_ns);
    rst_n = 1'b0;
    repeat (cycles) begin
      @(posedge clk);
      #(period_ns / 16.0);
      copy_start = 1'b0;
      resid_start = 1'b0;
    end
    #(period_ns / 16.0);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  // tests
  task automatic test_timings();
    int timings [$];
    timings = '{0, 1, 2, 3, 17, 18, 19, 20, 21, 22, 255, 256, 257, 258, 1020, 1021, 1022, 1023};
    fill(5);
    foreach (timings[n]) begin
      pass(n % 2, timings[n]);
    end
    fill(40);
    for (int n = 0; n < 8; n++) begin
      pass(n % 2, $urandom_range(0, 1023));
    end
  endtask

  // Reset alone, in the copy and in the residual, each followed by a start
  // in the first cycle after the release. A set that no step has written
  // since the reset is undefined, so the copy is made again before the
  // residual, and the residual repeated whole. The units' reset is stretched
  // to eight cycles at least, and we keep to that: the subtractor's own
  // write-after-read assertions look six cycles back, across a shorter reset.
  task automatic copy_after_reset(input int s, input int timing);
    copy_start = 1'b1;
    idle(262);
    for (int lane = 0; lane < 4; lane++) begin
      for (int row = 0; row < 256; row++) begin
        shadow[1 - s][lane][row] = shadow[s][lane][row];
      end
    end
    residual(s, timing);
    read_back();
  endtask

  task automatic test_resets();
    fill(10);
    for (int cycles = 8; cycles <= 10; cycles += 2) begin
      for (int late = 0; late < 2; late++) begin
        begin_step($sformatf("reset alone of %0d cycles, copy in the first cycle after", cycles));
        xf_set = 1'(late);
        xf_timing = 10'(300 + cycles);
        idle(3);
        reset_pulse(cycles, late ? 0.6 : 0.1);
        copy_after_reset(late, 300 + cycles);
      end
    end
    for (int n = 0; n < 6; n++) begin
      int s;
      int timing;
      s = n % 2;
      timing = 400 + n;
      begin_step($sformatf("reset %0d cycles into the copy", 1 + 50 * n));
      xf_set = 1'(s);
      xf_timing = 10'(timing);
      idle(3);
      copy_start = 1'b1;
      idle(1 + 50 * n);
      reset_pulse(8 + n % 3, (n % 2 == 1) ? 0.6 : 0.1);
      copy_after_reset(s, timing);
    end
    for (int n = 0; n < 8; n++) begin
      int s;
      int timing;
      int at;
      s = n % 2;
      timing = (n < 4) ? n : 1020 + n % 4;
      at = (n < 4) ? 1 + 37 * n : 150 + 41 * n;
      begin_step($sformatf("reset %0d cycles into the residual of timing %0d", at, timing));
      row_copy(s, timing);
      next_cycle();
      resid_start = 1'b1;
      idle(at);
      rules_on = 1'b0;
      reset_pulse(8 + n % 2, (n % 2 == 0) ? 0.6 : 0.1);
      rules_on = 1'b1;
      residual_first_cycle(s, timing);
      read_back();
    end
  endtask

  // resid_start in the first cycle after a reset
  task automatic residual_first_cycle(input int s, input int timing);
    int start;
    int waited;
    new_done.delete();
    old_done.delete();
    resid_start = 1'b1;
    start = cycle;
    waited = 0;
    while ((new_done.size() == 0 || old_done.size() == 0) && waited < WAIT_LIMIT) begin
      next_cycle();
      waited++;
    end
    idle(DONE_SLACK + 2);
    check_done(timing, start);
    expect_residual(s, timing);
  endtask

  initial begin
    void'($value$plusargs("bench_name=%s", bench_name));
    void'($value$plusargs("test=%s", test_name));
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    idle(2);

    if (test_name == "timings" || test_name == "all") begin
      test_timings();
    end
    if (test_name == "resets" || test_name == "all") begin
      test_resets();
    end

    $display("%s: test %s, %0d cycles, %0d lane writes, %0d store reads, longest read to write %0d cycles",
             bench_name, test_name, cycle, writes, store_reads, longest_write);
    $display("%s: resid_done at most %0d cycles after release 1.3's", bench_name, longest_move);
    $display("%s: %0d passed, %0d failed", bench_name, passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("%s PASS", bench_name);
    end else begin
      $error("%s FAIL: %0d checks failed", bench_name, failed);
    end
    $finish;
  end

endmodule
