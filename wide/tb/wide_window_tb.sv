// Unit testbench of the wide window, with release 1.3's window alongside on the same requests

module wide_window_tb;
  import ncs_pkg::*;

  localparam int CAPTURE = 0;
  localparam int ALIGNER = 1;
  localparam int TRANSFORM = 2;
  localparam int SUBTRACTOR = 3;
  localparam int READ_BACK = 4;
  localparam int CLIENTS = 5;
  localparam int READ_DELAY = 3;
  localparam int FLIGHT = 4;
  localparam int WATCHDOG_CYCLES = 400000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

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

  // clients, the wide window and release 1.3's
  win_req_t [1:0][3:0]   drive [CLIENTS];
  logic [1:0][3:0][63:0] win_rd;
  logic [1:0][3:0][63:0] old_win_rd;

  ncs_window dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .cap_req  (drive[CAPTURE]),
    .srch_req (drive[ALIGNER]),
    .xf_req   (drive[TRANSFORM]),
    .sub_req  (drive[SUBTRACTOR]),
    .rb_req   (drive[READ_BACK]),
    .win_rd   (win_rd)
  );

  ncs_window_v13 u_release13 (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .cap_req  (drive[CAPTURE]),
    .srch_req (drive[ALIGNER]),
    .xf_req   (drive[TRANSFORM]),
    .sub_req  (drive[SUBTRACTOR]),
    .rb_req   (drive[READ_BACK]),
    .win_rd   (old_win_rd)
  );

  // check counters
  int passed = 0;
  int failed = 0;
  int reported = 0;
  int case_failed = 0;
  int cycle = 0;

  function automatic void check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (reported < 30) begin
        reported++;
        $display("%s FAIL in cycle %0d: %s", bench_name, cycle, what);
      end
    end
  endfunction

  // expected contents
  // A lane word is known once written after power-up. A reset leaves every
  // word that a request in flight could have touched unknown, since the cut
  // access may or may not be done.
  logic [63:0] shadow [2][4][256];
  bit          known [2][4][256];

  // read data expected per lane
  // Each request gives the word as it was before it in cycle t + 3, for reads
  // and writes alike, and the lane holds it until its next access arrives.
  typedef struct {
    int          due;
    int          set;
    int          lane;
    logic [63:0] value;
    bit          value_known;
    string       what;
  } expect_t;

  typedef struct {
    int         cycle;
    int         set;
    int         lane;
    logic [7:0] row;
    bit         write;
  } flight_t;

  expect_t         expects [$];
  flight_t         flights [$];
  logic [63:0]     lane_value [2][4];
  bit              lane_known [2][4];
  string           lane_what [2][4];
  int              requests = 0;
  int              resets = 0;

  // a reset that the next call of next_cycle makes, `cut_offset` periods after
  // the falling edge of cycle `cut_at`
  int  cut_at = -1;
  int  cut_cycles = 1;
  real cut_offset = 0.1;
  bit  cut_done = 1'b0;

  function automatic win_req_t request(input bit write, input logic [7:0] row, input logic [63:0] data);
    request.ce = 1'b1;
    request.we = write;
    request.addr = row;
    request.wd = write ? data : 64'd0;
  endfunction

  function automatic bit busy(input int s, input int lane);
    for (int c = 0; c < CLIENTS; c++) begin
      if (drive[c][s][lane].ce) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void issue(input int client, input int s, input int lane, input bit write,
                                input logic [7:0] row, input logic [63:0] data, input string what);
    if (busy(s, lane)) begin
      $fatal(1, "bench: two requests on set %0d lane %0d in cycle %0d", s, lane, cycle);
    end
    drive[client][s][lane] = request(write, row, data);
    requests++;
    expects.push_back('{cycle + READ_DELAY, s, lane, shadow[s][lane][row], known[s][lane][row], what});
    flights.push_back('{cycle, s, lane, row, write});
    if (write) begin
      shadow[s][lane][row] = data;
      known[s][lane][row] = 1'b1;
    end
  endfunction

  function automatic logic [63:0] word_value();
    return {$urandom, $urandom};
  endfunction

  // Request rules of a macro, lanes 2w and 2w + 1 of a set: one client a
  // cycle, one row and one direction for both lanes, and a write covers both
  // lanes, except the capture's write of a low lane alone, after which the
  // macro takes no request for a cycle. The bench keeps them, as the
  // clients do.
  int half_cycle [2][2] = '{'{-9, -9}, '{-9, -9}};

  // At every rising edge, the requests of the cycle that it ends against
  // these rules, then the cycle count
  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int w = 0; w < 2; w++) begin
        win_req_t low;
        win_req_t high;
        int       clients;
        bit       half;
        low = '0;
        high = '0;
        clients = 0;
        for (int c = 0; c < CLIENTS; c++) begin
          low = low | drive[c][s][2 * w];
          high = high | drive[c][s][2 * w + 1];
          clients += int'(drive[c][s][2 * w].ce || drive[c][s][2 * w + 1].ce);
        end
        half = low.ce && low.we && !high.ce && drive[CAPTURE][s][2 * w].ce;
        if (rst_n && (clients > 1 || (low.ce && high.ce && (low.addr != high.addr || low.we != high.we))
            || (((low.ce && low.we) || (high.ce && high.we)) && !(low.ce && high.ce) && !half)
            || ((low.ce || high.ce) && half_cycle[s][w] == cycle - 1))) begin
          $fatal(1, "bench: requests on set %0d macro %0d break the window's rules in cycle %0d", s, w, cycle);
        end
        if (half) begin
          half_cycle[s][w] = cycle;
        end
      end
    end
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      $display("%s FAIL: watchdog after %0d cycles", bench_name, cycle);
      $error("watchdog");
      $finish;
    end
  end

  // At every falling edge, the read data of both windows against the lane
  // words expected in that cycle
  always @(negedge clk) begin
    while (expects.size() > 0 && expects[0].due <= cycle) begin
      expect_t item;
      item = expects.pop_front();
      lane_value[item.set][item.lane] = item.value;
      lane_known[item.set][item.lane] = item.value_known;
      lane_what[item.set][item.lane] = item.what;
    end
    while (flights.size() > 0 && flights[0].cycle < cycle - FLIGHT) begin
      void'(flights.pop_front());
    end
    for (int s = 0; s < 2; s++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_known[s][lane]) begin
          check(win_rd[s][lane] === lane_value[s][lane],
                $sformatf("%s: set %0d lane %0d gives %h, expected %h", lane_what[s][lane], s, lane,
                          win_rd[s][lane], lane_value[s][lane]));
          check(old_win_rd[s][lane] === lane_value[s][lane],
                $sformatf("%s: release 1.3 set %0d lane %0d gives %h, expected %h", lane_what[s][lane], s, lane,
                          old_win_rd[s][lane], lane_value[s][lane]));
        end
      end
    end
  end

  // One cycle on, to the falling edge, with every request of the new cycle
  // at zero. A reset planned for this cycle is made instead, and the call
  // returns at the falling edge of the cycle in which it is released, so
  // that the requests made next are taken at the first edge out of reset.
  task automatic next_cycle();
    if (cut_at == cycle) begin
      cut_at = -1;
      reset_pulse(cut_cycles, cut_offset * period_ns);
      cut_done = 1'b1;
      return;
    end
    @(negedge clk);
    for (int c = 0; c < CLIENTS; c++) begin
      drive[c] = '0;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      next_cycle();
      if (cut_done) return;
    end
  endtask

  // A reset drops the expected read data of the requests in flight, whose
  // lanes may then show the old word or the new one, and every word that
  // such a request may have been writing becomes unknown, with its partner
  // lane in the same macro. Every other lane keeps its read data through the
  // reset. The clients are reset too, so their requests fall at the first
  // edge in reset.
  task automatic reset_pulse(input int cycles, input real offset_ns);
    #(offset_ns);
    rst_n = 1'b0;
    resets++;
    if (offset_ns > period_ns / 2.0) begin
      for (int c = 0; c < CLIENTS; c++) begin
        drive[c] = '0;
      end
    end
    foreach (flights[i]) begin
      lane_known[flights[i].set][flights[i].lane] = 1'b0;
      if (flights[i].write) begin
        known[flights[i].set][flights[i].lane][flights[i].row] = 1'b0;
        known[flights[i].set][flights[i].lane ^ 1][flights[i].row] = 1'b0;
      end
    end
    foreach (expects[i]) begin
      lane_known[expects[i].set][expects[i].lane] = 1'b0;
    end
    expects.delete();
    flights.delete();
    repeat (cycles) begin
      @(posedge clk);
      #(period_ns / 16.0);
      for (int c = 0; c < CLIENTS; c++) begin
        drive[c] = '0;
      end
    end
    #(period_ns / 16.0);
    rst_n = 1'b1;
    @(negedge clk);
  endtask

  // plans a reset `at` cycles on, in the first or second half of that cycle
  task automatic plan_reset(input int at, input int cycles, input bit late);
    cut_at = cycle + at;
    cut_cycles = cycles;
    cut_offset = late ? 0.6 : 0.1;
    cut_done = 1'b0;
  endtask

  // whole sets through the read-back lanes, a row a cycle
  task automatic read_back_all(input string what);
    for (int s = 0; s < 2; s++) begin
      for (int row = 0; row < 256; row++) begin
        next_cycle();
        if (cut_done) return;
        for (int lane = 0; lane < 4; lane++) begin
          issue(READ_BACK, s, lane, 1'b0, 8'(row), 64'd0, what);
        end
      end
    end
    idle(READ_DELAY + 1);
  endtask

  task automatic begin_case(input string name);
    case_failed = failed;
    $display("%s: cycle %0d: %s", bench_name, cycle, name);
  endtask

  task automatic end_case(input string name);
    read_back_all({name, ", read-back of both sets"});
    if (failed != case_failed) begin
      $display("%s FAIL: case %s, %0d checks failed", bench_name, name, failed - case_failed);
    end
  endtask

  // row writes of both sets, as the row copy makes them
  task automatic fill(input string what);
    for (int row = 0; row < 256; row++) begin
      next_cycle();
      if (cut_done) return;
      for (int s = 0; s < 2; s++) begin
        for (int lane = 0; lane < 4; lane++) begin
          issue(SUBTRACTOR, s, lane, 1'b1, 8'(row), word_value(), what);
        end
      end
    end
  endtask

  // Primary search: 33 steps a group of four lags from base L0, each step a
  // word from every lane, lanes below the rotation one row further on
  task automatic aligner_group(input int s, input int lag_base);
    for (int step = 0; step < 33; step++) begin
      int         base;
      logic [1:0] rotate;
      base = lag_base + 8 * step;
      rotate = 2'(base >> 1);
      next_cycle();
      if (cut_done) return;
      for (int lane = 0; lane < 4; lane++) begin
        issue(ALIGNER, s, lane, 1'b0, 8'((base >> 3) + int'(2'(lane) < rotate)), 64'd0, "aligner step");
      end
    end
  endtask

  // Forward stage 1: one sample a cycle, u and v of each butterfly in turn
  task automatic transform_reads(input int s, input int first, input int count);
    for (int j = 0; j < count; j++) begin
      for (int beat = 0; beat < 2; beat++) begin
        int sample;
        sample = (first + j + 128 * beat) % 2048;
        next_cycle();
        if (cut_done) return;
        issue(TRANSFORM, s, (sample >> 1) % 4, 1'b0, 8'(sample >> 3), 64'd0, "transform read");
      end
    end
  endtask

  // Read-back: a row of one set, which must stay on win_rd for the many
  // cycles that the link takes, while the other set is busy
  task automatic read_back_row(input int s, input int row, input int hold);
    next_cycle();
    if (cut_done) return;
    for (int lane = 0; lane < 4; lane++) begin
      issue(READ_BACK, s, lane, 1'b0, 8'(row), 64'd0, "read-back row");
    end
    for (int n = 0; n < hold; n++) begin
      next_cycle();
      if (cut_done) return;
      for (int w = 0; w < 2; w++) begin
        int row_other;
        row_other = $urandom_range(0, 255);
        case ($urandom_range(0, 3))
          0: begin
            issue(TRANSFORM, 1 - s, 2 * w, 1'b0, 8'(row_other), 64'd0, "other set read");
            issue(TRANSFORM, 1 - s, 2 * w + 1, 1'b0, 8'(row_other), 64'd0, "other set read");
          end
          1: issue(ALIGNER, 1 - s, 2 * w + $urandom_range(0, 1), 1'b0, 8'(row_other), 64'd0, "other set read");
          2: begin
            issue(SUBTRACTOR, 1 - s, 2 * w, 1'b1, 8'(row_other), word_value(), "other set write");
            issue(SUBTRACTOR, 1 - s, 2 * w + 1, 1'b1, 8'(row_other), word_value(), "other set write");
          end
          default: ;
        endcase
      end
    end
  endtask

  // Row copy: a row of the searched set a cycle, each written into the other
  // set three cycles later with the data just read
  task automatic row_copy(input int s, input int first_row, input int rows);
    logic [3:0][63:0] carried [$];
    int               carried_row [$];
    for (int n = 0; n < rows + READ_DELAY; n++) begin
      next_cycle();
      if (cut_done) return;
      if (n < rows) begin
        logic [3:0][63:0] words;
        for (int lane = 0; lane < 4; lane++) begin
          words[lane] = shadow[s][lane][(first_row + n) % 256];
          issue(SUBTRACTOR, s, lane, 1'b0, 8'((first_row + n) % 256), 64'd0, "copy read");
        end
        carried.push_back(words);
        carried_row.push_back((first_row + n) % 256);
      end
      if (n >= READ_DELAY) begin
        logic [3:0][63:0] words;
        int               row;
        words = carried.pop_front();
        row = carried_row.pop_front();
        for (int lane = 0; lane < 4; lane++) begin
          issue(SUBTRACTOR, 1 - s, lane, 1'b1, 8'(row), words[lane], "copy write");
        end
      end
    end
  endtask

  // Residual of four-sample words: both lanes of a macro read together, both
  // written into the other set `delay` cycles later
  task automatic word_residual(input int s, input int first_word, input int words, input int delay);
    int         due [$];
    int         due_word [$];
    for (int n = 0; n < words + delay; n++) begin
      next_cycle();
      if (cut_done) return;
      if (n < words) begin
        int word;
        word = (first_word + n) % 512;
        issue(SUBTRACTOR, s, 2 * (word % 2), 1'b0, 8'(word / 2), 64'd0, "word residual read");
        issue(SUBTRACTOR, s, 2 * (word % 2) + 1, 1'b0, 8'(word / 2), 64'd0, "word residual read");
        due.push_back(n + delay);
        due_word.push_back(word);
      end
      if (due.size() > 0 && due[0] == n) begin
        int word;
        void'(due.pop_front());
        word = due_word.pop_front();
        issue(SUBTRACTOR, 1 - s, 2 * (word % 2), 1'b1, 8'(word / 2), word_value(), "word residual write");
        issue(SUBTRACTOR, 1 - s, 2 * (word % 2) + 1, 1'b1, 8'(word / 2), word_value(), "word residual write");
      end
    end
  endtask

  // Capture: a whole word of four samples every `gap` cycles, lanes 2w and
  // 2w + 1 together
  task automatic capture_words(input int first_word, input int words, input int gap);
    for (int k = 0; k < words; k++) begin
      int word;
      word = (first_word + k) % 512;
      next_cycle();
      if (cut_done) return;
      issue(CAPTURE, 0, 2 * (word % 2), 1'b1, 8'(word / 2), word_value(), "capture word");
      issue(CAPTURE, 0, 2 * (word % 2) + 1, 1'b1, 8'(word / 2), word_value(), "capture word");
      idle(gap - 1);
      if (cut_done) return;
    end
  endtask

  // Cut capture: the first pair of a word alone, in the low lane, which the
  // window merges with the word's old high half in the next cycle. The
  // capture writes set 0 only, but the window takes a half write on either
  // set, so both are tried.
  task automatic capture_half(input int s, input int word, input string what);
    next_cycle();
    if (cut_done) return;
    issue(CAPTURE, s, 2 * (word % 2), 1'b1, 8'(word / 2), word_value(), what);
    next_cycle();
  endtask

  // A half write, its free cycle, then at once another access of the same
  // macro: a row read, a whole write, a high lane read or another half write
  task automatic half_then(input int s, input int word, input int kind);
    int row;
    int low;
    capture_half(s, word, "half write before another access");
    if (cut_done) return;
    next_cycle();
    if (cut_done) return;
    row = (kind % 2 == 0) ? word / 2 : $urandom_range(0, 255);
    low = 2 * (word % 2);
    case (kind % 4)
      0: begin
        issue(ALIGNER, s, low, 1'b0, 8'(row), 64'd0, "read after a half write");
        issue(ALIGNER, s, low + 1, 1'b0, 8'(row), 64'd0, "read after a half write");
      end
      1: begin
        issue(SUBTRACTOR, s, low, 1'b1, 8'(row), word_value(), "write after a half write");
        issue(SUBTRACTOR, s, low + 1, 1'b1, 8'(row), word_value(), "write after a half write");
      end
      2: issue(TRANSFORM, s, low + 1, 1'b0, 8'(row), 64'd0, "high lane read after a half write");
      default: begin
        issue(CAPTURE, s, low, 1'b1, 8'(row), word_value(), "half write after a half write");
        next_cycle();
      end
    endcase
  endtask

  // Residual as the subtractor makes it: a lane read a cycle, two samples
  // each, and a whole word written into the other set four cycles after the
  // read of its second pair
  task automatic lane_residual(input int s, input int first_word, input int words);
    int pairs;
    pairs = 2 * words;
    for (int n = 0; n < pairs + 5; n++) begin
      next_cycle();
      if (cut_done) return;
      if (n < pairs) begin
        int pair;
        pair = (2 * first_word + n) % 1024;
        issue(SUBTRACTOR, s, pair % 4, 1'b0, 8'(pair / 4), 64'd0, "residual lane read");
      end
      if (n >= 5 && (n - 5) % 2 == 0 && n - 5 < pairs) begin
        int pair;
        pair = (2 * first_word + n - 5) % 1024;
        issue(SUBTRACTOR, 1 - s, pair % 4, 1'b1, 8'(pair / 4), word_value(), "residual word write");
        issue(SUBTRACTOR, 1 - s, pair % 4 + 1, 1'b1, 8'(pair / 4), word_value(), "residual word write");
      end
    end
  endtask

  // cases
  task automatic case_reads();
    begin_case("reads of the aligner, the transform and the read-back");
    fill("fill");
    idle(3);
    for (int s = 0; s < 2; s++) begin
      aligner_group(s, 0);
      aligner_group(s, 4);
      aligner_group(s, 1016);
      aligner_group(s, 1020);
      for (int g = 0; g < 6; g++) begin
        aligner_group(s, 4 * $urandom_range(0, 255));
      end
      idle(5);
      aligner_group(s, 4 * $urandom_range(0, 255));
      transform_reads(s, 0, 16);
      transform_reads(s, 1919, 1);
      transform_reads(s, 1790, 130);
      transform_reads(s, $urandom_range(0, 1023), 40);
      transform_reads(s, 548 + $urandom_range(0, 1023), 40);
      read_back_row(s, 0, 12);
      read_back_row(s, 255, 40);
      read_back_row(s, $urandom_range(1, 254), 20);
    end
    end_case("reads");
  endtask

  task automatic case_writes();
    begin_case("row copy and residual writes");
    fill("fill");
    for (int s = 0; s < 2; s++) begin
      idle(2);
      row_copy(s, 0, 256);
      idle(4);
      word_residual(s, 0, 12, 4);
      word_residual(s, 507, 5, 6);
      word_residual(s, $urandom_range(0, 300), 140, 5);
      idle(3);
      word_residual(s, 2 * $urandom_range(0, 200), 69, 4);
      row_copy(s, 250, 6);
    end
    end_case("writes");
  endtask

  task automatic case_capture();
    begin_case("capture words and half words");
    fill("fill");
    idle(2);
    capture_words(0, 40, 4);
    capture_words(500, 12, 4);
    capture_words(300, 20, 1);
    idle(3);
    for (int n = 0; n < 12; n++) begin
      capture_half(n % 2, (n < 4) ? 510 + n / 2 : $urandom_range(0, 511), "capture half word");
      idle(n % 3);
    end
    capture_half(0, 0, "capture half word");
    capture_half(0, 3, "capture half word");
    capture_words(3, 1, 1);
    for (int s = 0; s < 2; s++) begin
      for (int w = 0; w < 2; w++) begin
        for (int kind = 0; kind < 8; kind++) begin
          half_then(s, 2 * $urandom_range(0, 255) + w, kind);
          idle(kind % 3);
        end
      end
    end
    idle(4);
    for (int s = 0; s < 2; s++) begin
      lane_residual(s, $urandom_range(0, 400), 80);
      idle(2);
      lane_residual(s, 506, 6);
      idle(6);
    end
    end_case("capture words and half words");
  endtask

  // Reset alone, in each half of a cycle, for one and for ten cycles, then
  // reset in the middle of every kind of traffic, each followed by accesses in
  // the first cycle after the release
  task automatic after_release(input string what);
    int row;
    cut_done = 1'b0;
    row = $urandom_range(0, 255);
    issue(ALIGNER, 0, 0, 1'b0, 8'(row), 64'd0, {what, ", first read after reset"});
    issue(ALIGNER, 0, 1, 1'b0, 8'(row), 64'd0, {what, ", first read after reset"});
    issue(TRANSFORM, 0, 3, 1'b0, 8'(row + 1), 64'd0, {what, ", first read after reset"});
    issue(SUBTRACTOR, 1, 0, 1'b1, 8'(row), word_value(), {what, ", first write after reset"});
    issue(SUBTRACTOR, 1, 1, 1'b1, 8'(row), word_value(), {what, ", first write after reset"});
    issue(READ_BACK, 1, 2, 1'b0, 8'(row), 64'd0, {what, ", first read after reset"});
    issue(READ_BACK, 1, 3, 1'b0, 8'(row), 64'd0, {what, ", first read after reset"});
    next_cycle();
    issue(READ_BACK, 1, 0, 1'b0, 8'(row), 64'd0, {what, ", read after the first write"});
    issue(READ_BACK, 1, 1, 1'b0, 8'(row), 64'd0, {what, ", read after the first write"});
    issue(CAPTURE, 0, 2, 1'b1, 8'(row), word_value(), {what, ", half write after reset"});
    idle(READ_DELAY + 2);
  endtask

  task automatic traffic(input int kind);
    case (kind)
      0: aligner_group($urandom_range(0, 1), 4 * $urandom_range(0, 255));
      1: transform_reads($urandom_range(0, 1), $urandom_range(0, 2047), 20);
      2: row_copy($urandom_range(0, 1), $urandom_range(0, 255), 30);
      3: word_residual($urandom_range(0, 1), $urandom_range(0, 511), 30, 4);
      4: capture_words($urandom_range(0, 511), 10, 4);
      5: half_then($urandom_range(0, 1), $urandom_range(0, 511), $urandom_range(0, 3));
      default: lane_residual($urandom_range(0, 1), $urandom_range(0, 511), 20);
    endcase
  endtask

  task automatic cut_traffic(input int kind, input int at, input int cycles, input bit late);
    plan_reset(at, cycles, late);
    traffic(kind);
    while (!cut_done) begin
      next_cycle();
    end
    after_release($sformatf("reset of %0d cycles %0d cycles into traffic %0d", cycles, at, kind));
  endtask

  task automatic case_resets();
    begin_case("resets");
    fill("fill");
    idle(4);
    for (int cycles = 1; cycles <= 10; cycles += 9) begin
      for (int late = 0; late < 2; late++) begin
        read_back_row(0, $urandom_range(0, 255), 0);
        read_back_row(1, $urandom_range(0, 255), 0);
        idle(READ_DELAY);
        plan_reset(1, cycles, 1'(late));
        while (!cut_done) begin
          next_cycle();
        end
        after_release($sformatf("reset alone of %0d cycles", cycles));
        idle(4);
      end
    end
    for (int kind = 0; kind < 7; kind++) begin
      for (int at = 1; at <= 7; at += 2) begin
        cut_traffic(kind, at, (at == 3) ? 10 : 1, 1'(at % 4 == 1));
        idle(3);
      end
    end

    // a row read while the reset falls in each half cycle up to its data
    for (int half = 0; half < 8; half++) begin
      int row;
      row = $urandom_range(0, 255);
      next_cycle();
      for (int lane = 0; lane < 4; lane++) begin
        issue(READ_BACK, half % 2, lane, 1'b0, 8'(row), 64'd0, "read cut by reset");
      end
      plan_reset(half / 2, 1, 1'(half % 2));
      while (!cut_done) begin
        next_cycle();
      end
      after_release($sformatf("reset at half cycle %0d of a read", half));
    end
    end_case("resets");
  endtask

  // Random traffic of the clients' kinds on both sets, with scan_en pulses,
  // resets and the last rows
  task automatic case_random(input int cycles);
    begin_case("random traffic");
    fill("fill");
    for (int n = 0; n < cycles; n++) begin
      int pick;
      pick = $urandom_range(0, 99);
      if (pick < 20) begin
        aligner_group($urandom_range(0, 1), 4 * $urandom_range(0, 255));
      end else if (pick < 35) begin
        transform_reads($urandom_range(0, 1), $urandom_range(0, 2047), $urandom_range(1, 20));
      end else if (pick < 45) begin
        row_copy($urandom_range(0, 1), $urandom_range(0, 255), $urandom_range(1, 30));
      end else if (pick < 60) begin
        word_residual($urandom_range(0, 1), $urandom_range(0, 511), $urandom_range(1, 30), $urandom_range(3, 6));
      end else if (pick < 68) begin
        read_back_row($urandom_range(0, 1), $urandom_range(0, 255), $urandom_range(2, 30));
      end else if (pick < 72) begin
        capture_words($urandom_range(0, 511), $urandom_range(1, 20), $urandom_range(1, 4));
      end else if (pick < 74) begin
        half_then($urandom_range(0, 1), $urandom_range(0, 511), $urandom_range(0, 3));
      end else if (pick < 78) begin
        lane_residual($urandom_range(0, 1), $urandom_range(0, 511), $urandom_range(1, 20));
      end else if (pick < 82) begin
        scan_en = 1'b1;
        idle($urandom_range(1, 4));
        scan_en = 1'b0;
      end else if (pick < 85) begin
        cut_traffic($urandom_range(0, 6), $urandom_range(1, 8), $urandom_range(1, 12), 1'($urandom_range(0, 1)));
      end else begin
        idle($urandom_range(0, 8));
      end
    end
    scan_en = 1'b0;
    end_case("random traffic");
  endtask

  initial begin
    int rounds;
    void'($value$plusargs("bench_name=%s", bench_name));
    void'($value$plusargs("test=%s", test_name));
    rounds = 300;
    void'($value$plusargs("rounds=%d", rounds));
    for (int c = 0; c < CLIENTS; c++) begin
      drive[c] = '0;
    end
    for (int s = 0; s < 2; s++) begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_known[s][lane] = 1'b0;
        for (int row = 0; row < 256; row++) begin
          known[s][lane][row] = 1'b0;
        end
      end
    end

    repeat (10) @(negedge clk);
    rst_n = 1'b1;

    if (test_name == "reads" || test_name == "all") begin
      case_reads();
    end
    if (test_name == "writes" || test_name == "all") begin
      case_writes();
    end
    if (test_name == "capture" || test_name == "all") begin
      case_capture();
    end
    if (test_name == "resets" || test_name == "all") begin
      case_resets();
    end
    if (test_name == "random" || test_name == "all") begin
      case_random(rounds);
    end

    $display("%s: test %s, %0d cycles, %0d requests, %0d resets", bench_name, test_name, cycle, requests, resets);
    $display("%s: %0d passed, %0d failed", bench_name, passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("%s PASS", bench_name);
    end else begin
      $error("%s FAIL: %0d checks failed", bench_name, failed);
    end
    $finish;
  end

endmodule
