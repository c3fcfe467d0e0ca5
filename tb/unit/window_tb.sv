// Unit testbench of the window against a model of it without clock gates

module window_tb;
  import ncs_pkg::*;

  localparam int RANDOM_CYCLES = 60000;
  localparam int QUIET_EDGES = 3;
  localparam int CAPTURE = 0;
  localparam int ALIGNER = 1;
  localparam int TRANSFORM = 2;
  localparam int SUBTRACTOR = 3;
  localparam int READ_BACK = 4;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #5 clk = !clk;

  // clients and window
  win_req_t [1:0][3:0]   drive [5];
  win_req_t [1:0][3:0]   merged;
  logic [1:0][3:0][63:0] win_rd;

  assign merged = drive[CAPTURE] | drive[ALIGNER] | drive[TRANSFORM] | drive[SUBTRACTOR]
                  | drive[READ_BACK];

  ncs_window u_window (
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

  // macro clocks
  logic [1:0][3:0] macro_clock;

  assign macro_clock[0][0] = u_window.u_set0_m0.gclk;
  assign macro_clock[0][1] = u_window.u_set0_m1.gclk;
  assign macro_clock[0][2] = u_window.u_set0_m2.gclk;
  assign macro_clock[0][3] = u_window.u_set0_m3.gclk;
  assign macro_clock[1][0] = u_window.u_set1_m0.gclk;
  assign macro_clock[1][1] = u_window.u_set1_m1.gclk;
  assign macro_clock[1][2] = u_window.u_set1_m2.gclk;
  assign macro_clock[1][3] = u_window.u_set1_m3.gclk;

  // check counters
  int passed = 0;
  int failed = 0;
  int reported = 0;
  int report_limit = 40;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (reported < report_limit) begin
        reported++;
        $error("%0t: %s", $time, what);
      end
    end
  endtask

  // window model without clock gates
  win_req_t [1:0][3:0]   model_request;
  logic [1:0][3:0]       model_accessed;
  logic [1:0][3:0][63:0] model_macro_rd;
  logic [1:0][3:0][63:0] model_rd;
  logic [1:0][3:0]       model_known = '0;
  logic [63:0]           model_memory [2][4][256];
  bit                    filling = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      model_request <= '0;
      model_accessed <= '0;
    end else begin
      model_request <= merged;
      for (int s = 0; s < 2; s++) begin
        for (int m = 0; m < 4; m++) begin
          model_accessed[s][m] <= model_request[s][m].ce;
        end
      end
    end
    for (int s = 0; s < 2; s++) begin
      for (int m = 0; m < 4; m++) begin
        if (model_request[s][m].ce) begin
          model_macro_rd[s][m] <= model_memory[s][m][model_request[s][m].addr];
          if (model_request[s][m].we) begin
            model_memory[s][m][model_request[s][m].addr] <= model_request[s][m].wd;
          end
        end
        if (model_accessed[s][m]) begin
          model_rd[s][m] <= model_macro_rd[s][m];
          model_known[s][m] <= 1'b1;
        end
      end
    end
  end

  // read data against the model, every cycle
  always @(negedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int m = 0; m < 4; m++) begin
        if (model_known[s][m] && !filling) begin
          check(win_rd[s][m] === model_rd[s][m],
                $sformatf("set %0d macro %0d: win_rd %h, model %h", s, m, win_rd[s][m], model_rd[s][m]));
        end
      end
    end
  end

  // gate rules at every edge
  // In reset and in scan shift every macro must see the edge. After
  // QUIET_EDGES edges without a request its gate must be closed.
  int quiet [2][4];
  int edges_seen = 0;

  always @(posedge clk) begin
    logic            in_reset;
    logic            in_scan;
    logic [1:0][3:0] requested;
    in_reset = !rst_n;
    in_scan = scan_en;
    for (int s = 0; s < 2; s++) begin
      for (int m = 0; m < 4; m++) begin
        requested[s][m] = merged[s][m].ce;
      end
    end
    #1;
    edges_seen++;
    for (int s = 0; s < 2; s++) begin
      for (int m = 0; m < 4; m++) begin
        if (requested[s][m] || in_reset) begin
          quiet[s][m] = 0;
        end else begin
          quiet[s][m]++;
        end
        if (in_reset) begin
          check(macro_clock[s][m] === 1'b1, $sformatf("set %0d macro %0d: edge blocked in reset", s, m));
        end
        if (in_scan) begin
          check(macro_clock[s][m] === 1'b1, $sformatf("set %0d macro %0d: edge blocked with scan_en", s, m));
        end else if (quiet[s][m] >= QUIET_EDGES && edges_seen > 2) begin
          check(macro_clock[s][m] === 1'b0, $sformatf("set %0d macro %0d: clock running while idle", s, m));
        end
      end
    end
  end

  // expected contents and read data
  // A request made in cycle t returns in cycle t + 3 the word as it was before
  // the request, for writes as well as reads.
  typedef struct {
    int          due;
    int          set;
    int          macro;
    logic [63:0] value;
    string       what;
  } expect_t;

  typedef struct {
    int          due;
    bit          copy;
    bit          taken;
    int          set;
    int          macro;
    logic [7:0]  row;
    logic [63:0] value;
  } pending_t;

  logic [63:0]     shadow [2][4][256];
  expect_t         expects [$];
  pending_t        pending [$];
  logic [1:0][3:0] reserved [int];
  int              cycle = 0;
  int              requests = 0;
  int              resets = 0;
  int              scan_pulses = 0;
  int              longest_write = 0;

  function automatic win_req_t request(input bit write, input logic [7:0] row, input logic [63:0] data);
    request.ce = 1'b1;
    request.we = write;
    request.addr = row;
    request.wd = write ? data : 64'd0;
  endfunction

  function automatic bit busy(input int s, input int m);
    for (int c = 0; c < 5; c++) begin
      if (drive[c][s][m].ce) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic issue(input int client, input int s, input int m, input bit write, input logic [7:0] row,
                       input logic [63:0] data, input string what);
    if (busy(s, m)) begin
      $fatal(1, "bench: two requests on set %0d macro %0d in cycle %0d", s, m, cycle);
    end
    drive[client][s][m] = request(write, row, data);
    requests++;
    if (!filling) begin
      expects.push_back('{cycle + 3, s, m, shadow[s][m][row], what});
    end
    if (write) begin
      shadow[s][m][row] = data;
    end
  endtask

  function automatic logic [63:0] word_value();
    return {$urandom, $urandom};
  endfunction

  // Residual-style write data, a saturating difference on each 16-bit rail
  function automatic logic [63:0] residual(input logic [63:0] word);
    logic [63:0] result;
    for (int r = 0; r < 4; r++) begin
      logic signed [16:0] difference;
      difference = 17'($signed(word[16 * r +: 16])) - 17'sd12345;
      result[16 * r +: 16] = (difference < -17'sd32768) ? 16'h8000 : difference[15:0];
    end
    return result;
  endfunction

  // One cycle on: checks due read data, finishes pending copies and
  // residual writes, and leaves every request of the new cycle at zero.
  task automatic next_cycle();
    @(negedge clk);
    cycle++;
    for (int c = 0; c < 5; c++) begin
      drive[c] = '0;
    end
    for (int i = expects.size() - 1; i >= 0; i--) begin
      if (expects[i].due == cycle) begin
        check(win_rd[expects[i].set][expects[i].macro] === expects[i].value,
              $sformatf("%s: set %0d macro %0d read %h, expected %h", expects[i].what, expects[i].set,
                        expects[i].macro, win_rd[expects[i].set][expects[i].macro], expects[i].value));
        expects.delete(i);
      end
    end
    for (int i = 0; i < pending.size(); i++) begin
      if (pending[i].due == cycle && !pending[i].taken) begin
        pending[i].value = win_rd[1 - pending[i].set][pending[i].macro];
        pending[i].taken = 1'b1;
        if (!pending[i].copy) begin
          pending[i].due = cycle + 1;
          pending[i].value = residual(pending[i].value);
        end
      end
    end
    for (int i = pending.size() - 1; i >= 0; i--) begin
      if (pending[i].due == cycle && pending[i].taken) begin
        issue(SUBTRACTOR, pending[i].set, pending[i].macro, 1'b1, pending[i].row, pending[i].value,
              pending[i].copy ? "copy write" : "residual write");
        pending.delete(i);
      end
    end
    if (reserved.exists(cycle - 1)) begin
      reserved.delete(cycle - 1);
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      next_cycle();
    end
  endtask

  // A read of the searched set whose word is written to the other set, three
  // cycles later for a copy and four for a residual.
  function automatic bit slot_free(input int due, input int s, input int m);
    return !(reserved.exists(due) && reserved[due][s][m]);
  endfunction

  task automatic read_modify_write(input int s, input int m, input logic [7:0] row, input bit copy);
    int due;
    due = cycle + (copy ? 3 : 4);
    if (!reserved.exists(due)) begin
      reserved[due] = '0;
    end
    reserved[due][1 - s][m] = 1'b1;
    pending.push_back('{cycle + 3, copy, 1'b0, 1 - s, m, row, 64'd0});
    issue(SUBTRACTOR, s, m, 1'b0, row, 64'd0, copy ? "copy read" : "residual read");
    if (due - cycle > longest_write) begin
      longest_write = due - cycle;
    end
  endtask

  // A reset drops the checks in flight, and the expected contents are taken
  // from the model, which alone knows which cut accesses were done.
  task automatic resync_after_reset();
    expects.delete();
    pending.delete();
    reserved.delete();
    for (int s = 0; s < 2; s++) begin
      for (int m = 0; m < 4; m++) begin
        for (int row = 0; row < 256; row++) begin
          shadow[s][m][row] = model_memory[s][m][row];
        end
      end
    end
  endtask

  // memories against the model and the expected contents
  function automatic logic [63:0] macro_word(input int s, input int m, input int row);
    case ({s[0], m[1:0]})
      3'd0: return u_window.u_set0_m0.u_sram.u_macro.mem[row];
      3'd1: return u_window.u_set0_m1.u_sram.u_macro.mem[row];
      3'd2: return u_window.u_set0_m2.u_sram.u_macro.mem[row];
      3'd3: return u_window.u_set0_m3.u_sram.u_macro.mem[row];
      3'd4: return u_window.u_set1_m0.u_sram.u_macro.mem[row];
      3'd5: return u_window.u_set1_m1.u_sram.u_macro.mem[row];
      3'd6: return u_window.u_set1_m2.u_sram.u_macro.mem[row];
      default: return u_window.u_set1_m3.u_sram.u_macro.mem[row];
    endcase
  endfunction

  task automatic check_memories(input string what);
    int wrong;
    wrong = 0;
    for (int s = 0; s < 2; s++) begin
      for (int m = 0; m < 4; m++) begin
        for (int row = 0; row < 256; row++) begin
          if (macro_word(s, m, row) !== model_memory[s][m][row] || macro_word(s, m, row) !== shadow[s][m][row]) begin
            if (wrong < 4) begin
              $display("%s: set %0d macro %0d row %0d holds %h, model %h, expected %h", what, s, m, row,
                       macro_word(s, m, row), model_memory[s][m][row], shadow[s][m][row]);
            end
            wrong++;
          end
        end
      end
    end
    check(wrong == 0, $sformatf("%s: %0d macro words differ", what, wrong));
  endtask

  // cases
  int case_failed;

  task automatic begin_case();
    case_failed = failed;
  endtask

  task automatic end_case(input string name);
    idle(6);
    check_memories(name);
    $display("case %s: %s", name, (failed == case_failed) ? "pass" : "FAIL");
  endtask

  task automatic fill();
    begin_case();
    filling = 1'b1;
    for (int row = 0; row < 256; row++) begin
      next_cycle();
      for (int m = 0; m < 4; m++) begin
        issue(CAPTURE, 0, m, 1'b1, 8'(row), word_value(), "fill");
        issue(SUBTRACTOR, 1, m, 1'b1, 8'(row), word_value(), "fill");
      end
    end

    // one read of every macro, so that win_rd and the model agree from here on
    next_cycle();
    for (int s = 0; s < 2; s++) begin
      for (int m = 0; m < 4; m++) begin
        issue(READ_BACK, s, m, 1'b0, 8'd0, 64'd0, "fill");
      end
    end
    idle(4);
    filling = 1'b0;
    end_case("fill");
  endtask

  // a single access after the gate has been closed for a while
  task automatic first_access();
    begin_case();
    for (int s = 0; s < 2; s++) begin
      for (int m = 0; m < 4; m++) begin
        for (int client = 0; client < 5; client++) begin
          logic [7:0]  row;
          logic [63:0] held;
          bit          write;
          row = 8'($urandom);
          write = (client == CAPTURE || client == SUBTRACTOR);
          if (client == CAPTURE && s == 1) begin
            continue;
          end
          idle(5);
          next_cycle();
          held = shadow[s][m][row];
          issue(client, s, m, write, row, word_value(), $sformatf("first access of client %0d", client));
          idle(8);
          check(win_rd[s][m] === held, $sformatf("set %0d macro %0d: read data not held", s, m));
        end
      end
    end
    end_case("first access");
  endtask

  // five clients in five cycles on one macro, then the written rows read back
  task automatic back_to_back();
    begin_case();
    for (int s = 0; s < 2; s++) begin
      for (int m = 0; m < 4; m++) begin
        logic [7:0] first_row;
        logic [7:0] second_row;
        first_row = 8'($urandom);
        second_row = first_row + 8'd1 + 8'($urandom_range(0, 250));
        idle(4);
        next_cycle();
        issue(ALIGNER, s, m, 1'b0, first_row, 64'd0, "back to back");
        next_cycle();
        issue(TRANSFORM, s, m, 1'b0, second_row, 64'd0, "back to back");
        next_cycle();
        issue(READ_BACK, s, m, 1'b0, first_row, 64'd0, "back to back");
        next_cycle();
        issue(SUBTRACTOR, s, m, 1'b1, first_row, word_value(), "back to back");
        next_cycle();
        issue(s == 0 ? CAPTURE : SUBTRACTOR, s, m, 1'b1, second_row, word_value(), "back to back");
        next_cycle();
        issue(ALIGNER, s, m, 1'b0, first_row, 64'd0, "back to back");
        next_cycle();
        issue(TRANSFORM, s, m, 1'b0, second_row, 64'd0, "back to back");
      end
    end
    end_case("back to back");
  endtask

  // write straight after a read of the same word, and the reverse
  task automatic read_write_turns();
    begin_case();
    for (int gap = 0; gap < 3; gap++) begin
      for (int s = 0; s < 2; s++) begin
        for (int m = 0; m < 4; m++) begin
          logic [7:0] row;
          row = 8'($urandom);
          idle(4);
          next_cycle();
          issue(TRANSFORM, s, m, 1'b0, row, 64'd0, "read before write");
          idle(gap);
          next_cycle();
          issue(SUBTRACTOR, s, m, 1'b1, row, word_value(), "write after read");
          idle(gap);
          next_cycle();
          issue(READ_BACK, s, m, 1'b0, row, 64'd0, "read after write");
          next_cycle();
          issue(SUBTRACTOR, s, m, 1'b1, row, word_value(), "write after read");
          next_cycle();
          issue(SUBTRACTOR, s, m, 1'b1, row, word_value(), "write after write");
          next_cycle();
          issue(ALIGNER, s, m, 1'b0, row, 64'd0, "read after write");
        end
      end
    end
    end_case("read and write turns");
  endtask

  // A READ packet takes a row from win_rd over many cycles while the other set
  // is busy, so the row must stay.
  task automatic read_back_hold();
    begin_case();
    for (int s = 0; s < 2; s++) begin
      for (int n = 0; n < 4; n++) begin
        logic [7:0]       row;
        logic [3:0][63:0] words;
        row = 8'($urandom);
        idle(4);
        next_cycle();
        for (int m = 0; m < 4; m++) begin
          words[m] = shadow[s][m][row];
          issue(READ_BACK, s, m, 1'b0, row, 64'd0, "read-back");
        end
        for (int wait_cycles = 0; wait_cycles < 60; wait_cycles++) begin
          next_cycle();
          for (int m = 0; m < 4; m++) begin
            if ($urandom_range(0, 1) == 1) begin
              issue(TRANSFORM, 1 - s, m, 1'b0, 8'($urandom), 64'd0, "other set");
            end
          end
          if (wait_cycles >= 2) begin
            for (int m = 0; m < 4; m++) begin
              check(win_rd[s][m] === words[m], $sformatf("read-back set %0d macro %0d lost its row", s, m));
            end
          end
        end
      end
    end
    end_case("read-back hold");
  endtask

  // the subtractor's row copy and residual
  task automatic copy_and_residual();
    begin_case();
    for (int s = 0; s < 2; s++) begin
      idle(5);
      for (int row = 0; row < 256; row++) begin
        next_cycle();
        for (int m = 0; m < 4; m++) begin
          read_modify_write(s, m, 8'(row), 1'b1);
        end
      end
      idle(5);
      for (int word = 0; word < 600; word++) begin
        next_cycle();
        read_modify_write(s, word % 4, 8'(word / 4 + 40 * s), 1'b0);
      end
    end
    end_case("copy and residual");
  endtask

  // Reset at each half cycle from the request up to the data's arrival, for
  // a read and a write, for one and ten cycles, then an access in the first
  // cycle after the release.
  task automatic reset_in_access();
    begin_case();
    for (int length = 1; length <= 10; length += 9) begin
      for (int write = 0; write < 2; write++) begin
        for (int half = 0; half < 8; half++) begin
          int          s;
          int          m;
          logic [7:0]  row;
          logic [63:0] old_word;
          logic [63:0] data;
          logic [63:0] held;
          logic [63:0] stored;
          s = $urandom_range(0, 1);
          m = $urandom_range(0, 3);
          row = 8'($urandom);
          data = word_value();
          idle(5);
          next_cycle();
          old_word = shadow[s][m][row];
          held = win_rd[s][m];
          issue(SUBTRACTOR, s, m, 1'(write), row, data, "access cut by reset");
          repeat (half / 2) begin
            next_cycle();
          end
          if (half % 2 == 1) begin
            #7;
          end else begin
            #2;
          end
          rst_n = 1'b0;
          expects.delete();
          repeat (length) @(posedge clk);
          #1;
          rst_n = 1'b1;

          // a reset at the request's own edge drops it, a later one lets the access finish
          stored = macro_word(s, m, int'(row));
          if (write == 1) begin
            check(stored === ((half == 0) ? old_word : data),
                  $sformatf("reset at half cycle %0d: word %h after the cut write, expected %h", half, stored,
                            (half == 0) ? old_word : data));
          end
          if (half < 3) begin
            check(win_rd[s][m] === held, $sformatf("reset at half cycle %0d: read data taken", half));
          end else begin
            check(win_rd[s][m] === old_word, $sformatf("reset at half cycle %0d: read data lost", half));
          end
          resync_after_reset();

          // first cycle after the release
          next_cycle();
          issue(ALIGNER, s, m, 1'b0, row, 64'd0, "first read after reset");
          issue(READ_BACK, 1 - s, m, 1'b0, row, 64'd0, "first read after reset");
          next_cycle();
          issue(SUBTRACTOR, s, m, 1'b1, row, word_value(), "first write after reset");
        end
      end
    end
    end_case("reset in access");
  endtask

  // scan_en opens every gate, with and without requests
  task automatic scan_enable();
    begin_case();
    idle(5);
    scan_en = 1'b1;
    idle(6);
    for (int n = 0; n < 20; n++) begin
      next_cycle();
      issue(TRANSFORM, n % 2, n % 4, 1'b0, 8'($urandom), 64'd0, "read with scan_en");
    end
    idle(4);
    scan_en = 1'b0;
    end_case("scan enable");
  endtask

  // random traffic in bursts, with copies, residuals, resets and scan_en pulses
  task automatic random_traffic();
    int density;
    int reset_left;
    int scan_left;
    begin_case();
    density = 0;
    reset_left = 0;
    scan_left = 0;
    for (int n = 0; n < RANDOM_CYCLES; n++) begin
      next_cycle();
      if (n % 150 == 0) begin
        case ($urandom_range(0, 4))
          0: density = 0;
          1: density = 3;
          2: density = 20;
          3: density = 60;
          default: density = 95;
        endcase
      end

      // scan_en pulses of one to three cycles
      if (scan_left > 0) begin
        scan_left--;
        scan_en = (scan_left > 0);
      end else if ($urandom_range(0, 299) == 0) begin
        scan_left = $urandom_range(1, 3);
        scan_en = 1'b1;
        scan_pulses++;
      end

      // resets of one to twelve cycles, in either half of a cycle
      if (reset_left > 0) begin
        reset_left--;
        if (reset_left == 0) begin
          #6;
          rst_n = 1'b1;
          resync_after_reset();
        end
        continue;
      end
      if ($urandom_range(0, 1999) == 0) begin
        reset_left = $urandom_range(1, 12);
        resets++;
        if ($urandom_range(0, 1) == 1) begin
          #7;
        end else begin
          #2;
        end
        rst_n = 1'b0;
        expects.delete();
        pending.delete();
        reserved.delete();
        continue;
      end

      for (int s = 0; s < 2; s++) begin
        for (int m = 0; m < 4; m++) begin
          if (busy(s, m) || !slot_free(cycle, s, m) || $urandom_range(0, 99) >= density) begin
            continue;
          end
          case ($urandom_range(0, 8))
            0: if (s == 0) issue(CAPTURE, s, m, 1'b1, 8'($urandom), word_value(), "random capture");
            1: issue(ALIGNER, s, m, 1'b0, 8'($urandom), 64'd0, "random search read");
            2: issue(TRANSFORM, s, m, 1'b0, 8'($urandom), 64'd0, "random transform read");
            3: issue(SUBTRACTOR, s, m, 1'b1, 8'($urandom), word_value(), "random subtractor write");
            4: issue(READ_BACK, s, m, 1'b0, 8'($urandom), 64'd0, "random read-back");
            5, 6: if (slot_free(cycle + 3, 1 - s, m)) read_modify_write(s, m, 8'($urandom), 1'b1);
            default: if (slot_free(cycle + 4, 1 - s, m)) read_modify_write(s, m, 8'($urandom), 1'b0);
          endcase
        end
      end
    end
    scan_en = 1'b0;
    end_case("random traffic");
  endtask

  initial begin
    void'($value$plusargs("report=%d", report_limit));
    for (int c = 0; c < 5; c++) begin
      drive[c] = '0;
    end

    repeat (12) @(negedge clk);
    rst_n = 1'b1;

    fill();
    first_access();
    back_to_back();
    read_write_turns();
    read_back_hold();
    copy_and_residual();
    reset_in_access();
    scan_enable();
    random_traffic();

    $display("window_tb: %0d cycles, %0d requests, %0d resets and %0d scan_en pulses in random traffic",
             cycle, requests, resets, scan_pulses);
    $display("window_tb: longest read to write %0d cycles", longest_write);
    $display("window_tb: %0d passed, %0d failed", passed, failed);
    if (failed == 0 && passed > 0) begin
      $display("window_tb PASS");
    end else begin
      $error("window_tb: %0d checks failed", failed);
    end
    $finish;
  end

endmodule
