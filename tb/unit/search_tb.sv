// Unit testbench of the primary search: every sum, metric and peak against the model
module search_tb;

  parameter int LAGS = 4;
  parameter int MAX_CASES = 64;

  // streaming of all groups plus fill and drain, 8,600 cycles at LAGS 4
  localparam int LIMIT = 33 * 1024 / LAGS + 152;
  localparam int RESTART_AFTER = 1500;
  localparam int HOLD_CYCLES = 40;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #5 clk = !clk;

  // searcher
  logic                         srch_start = 1'b0;
  logic                         srch_set = 1'b0;
  ncs_pkg::win_req_t [1:0][3:0] srch_req;
  logic [1:0][3:0][63:0]        win_rd;
  logic                         search_clear;
  logic                         bcast_next_valid;
  logic [5:0]                   bcast_next_step;
  logic [7:0][16:0]             bcast_sum;
  logic [7:0][16:0]             bcast_diff;
  logic                         corr_valid;
  logic [24:0]                  corr_re;
  logic [24:0]                  corr_im;
  logic                         srch_done;
  logic [9:0]                   peak_timing;
  logic [1:0]                   peak_nid2;
  logic [49:0]                  peak_metric;

  ncs_aligner #(.LAGS(LAGS)) u_aligner (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .srch_start   (srch_start),
    .srch_set     (srch_set),
    .srch_req     (srch_req),
    .win_rd       (win_rd),
    .search_clear (search_clear),
    .bcast_next_valid (bcast_next_valid),
    .bcast_next_step  (bcast_next_step),
    .bcast_sum    (bcast_sum),
    .bcast_diff   (bcast_diff)
  );

  ncs_corr #(.LAGS(LAGS)) u_corr (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .search_clear (search_clear),
    .bcast_next_valid (bcast_next_valid),
    .bcast_next_step  (bcast_next_step),
    .bcast_sum    (bcast_sum),
    .bcast_diff   (bcast_diff),
    .corr_valid   (corr_valid),
    .corr_re      (corr_re),
    .corr_im      (corr_im)
  );

  ncs_peak #(.LAGS(LAGS)) u_peak (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .search_clear (search_clear),
    .corr_valid   (corr_valid),
    .corr_re      (corr_re),
    .corr_im      (corr_im),
    .srch_done    (srch_done),
    .peak_timing  (peak_timing),
    .peak_nid2    (peak_nid2),
    .peak_metric  (peak_metric)
  );

  // cases and results
  logic [31:0] words [MAX_CASES * 4096];
  logic [63:0] expect_words [MAX_CASES];
  logic [99:0] lane_words [MAX_CASES * 3072];
  int          current = 0;
  int          cases;
  logic [31:0] count_word [1];
  string       folder;
  int          violations = 0;
  int          failed = 0;
  int          longest = 0;

  // window timing: request register, macro access, read-data register
  // A macro that the aligner does not read returns a random word, as when
  // other clients read it, so that nothing can lean on a held win_rd.
  logic [63:0]                  memory [2][4][256];
  ncs_pkg::win_req_t [1:0][3:0] window_req;
  logic [1:0][3:0][63:0]        macro_rd;

  always_ff @(posedge clk) begin
    window_req <= srch_req;
    for (int s = 0; s < 2; s++) begin
      for (int m = 0; m < 4; m++) begin
        if (window_req[s][m].ce) begin
          macro_rd[s][m] <= memory[s][m][window_req[s][m].addr];
        end else begin
          macro_rd[s][m] <= {$urandom, $urandom};
        end
      end
    end
    win_rd <= macro_rd;
  end

  // request rules
  logic running = 1'b0;
  logic active_set = 1'b0;
  logic either_set = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < 2; s++) begin
        for (int m = 0; m < 4; m++) begin
          if (srch_req[s][m].we || srch_req[s][m].wd != '0) begin
            $error("write request on set %0d macro %0d", s, m);
            violations++;
          end
          if ((!running || (s != int'(active_set) && !either_set)) && srch_req[s][m] != '0) begin
            $error("request on set %0d macro %0d outside the search", s, m);
            violations++;
          end
        end
      end
    end
  end

  // every correlation and metric, in order of lag and then sector
  int sums_seen = 0;
  int metrics_seen = 0;
  bit checking = 1'b1;

  always @(posedge clk) begin
    if (search_clear) begin
      sums_seen <= 0;
      metrics_seen <= 0;
    end else begin
      if (corr_valid && checking) begin
        if (sums_seen >= 3072) begin
          $error("case %0d: more than 3072 sums", current);
          violations++;
        end else if ({corr_re, corr_im} != lane_words[current * 3072 + sums_seen][99:50]) begin
          $error("case %0d: lag %0d sector %0d sum %0d %0d, expected %0d %0d", current,
                 sums_seen / 3, sums_seen % 3, $signed(corr_re), $signed(corr_im),
                 $signed(lane_words[current * 3072 + sums_seen][99:75]),
                 $signed(lane_words[current * 3072 + sums_seen][74:50]));
          violations++;
        end
        sums_seen <= sums_seen + 1;
      end
      if (u_peak.metric_valid && checking) begin
        if (metrics_seen < 3072 && u_peak.metric != lane_words[current * 3072 + metrics_seen][49:0]) begin
          $error("case %0d: lag %0d sector %0d metric %0d, expected %0d", current,
                 metrics_seen / 3, metrics_seen % 3, u_peak.metric,
                 lane_words[current * 3072 + metrics_seen][49:0]);
          violations++;
        end
        metrics_seen <= metrics_seen + 1;
      end
    end
  end

  // gate rules: in reset and with scan_en every edge reaches the aligner and
  // the peak search
  always @(posedge clk) begin
    logic in_reset;
    logic in_scan;
    in_reset = !rst_n;
    in_scan = scan_en;
    #1;
    if ((in_reset || in_scan) && (u_aligner.gclk !== 1'b1 || u_peak.gclk !== 1'b1)) begin
      $error("edge blocked with %s: aligner clock %b, peak clock %b", in_reset ? "reset" : "scan_en",
             u_aligner.gclk, u_peak.gclk);
      violations++;
    end
  end

  task automatic load_case(int index);
    for (int s = 0; s < 2; s++) begin
      for (int n = 0; n < 2048; n += 2) begin
        memory[s][(n >> 1) % 4][n >> 3] = {words[index * 4096 + s * 2048 + n + 1],
                                           words[index * 4096 + s * 2048 + n]};
      end
    end
  endtask

  task automatic pulse_start(logic set);
    srch_set = set;
    srch_start = 1'b1;
    @(negedge clk);
    srch_start = 1'b0;
    srch_set = 1'bx;
  endtask

  task automatic run_case(int index);
    logic        set;
    logic [9:0]  timing;
    logic [1:0]  nid2;
    logic [49:0] metric;
    int          cycles;
    int          dones;
    int          errors;

    {set, timing, nid2, metric} = {expect_words[index][63], expect_words[index][61:0]};
    current = index;
    errors = -violations;
    load_case(index);

    active_set = set;
    running = 1'b1;
    if (index == 0) begin
      pulse_start(set);
      repeat (RESTART_AFTER) @(negedge clk);
    end

    pulse_start(set);
    cycles = 1;
    while (!srch_done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 2 * LIMIT) begin
        $error("case %0d: no done after %0d cycles", index, cycles);
        failed++;
        return;
      end
    end
    running = 1'b0;

    if (peak_timing != timing || peak_nid2 != nid2 || peak_metric != metric) begin
      $error("case %0d: timing %0d sector %0d metric %0d, expected %0d %0d %0d", index,
             peak_timing, peak_nid2, peak_metric, timing, nid2, metric);
      errors++;
    end
    if (cycles > LIMIT) begin
      $error("case %0d: %0d cycles, limit %0d", index, cycles, LIMIT);
      errors++;
    end
    if (sums_seen != 3072 || metrics_seen != 3072) begin
      $error("case %0d: %0d sums and %0d metrics, expected 3072", index, sums_seen, metrics_seen);
      errors++;
    end
    if (cycles > longest) begin
      longest = cycles;
    end
    $display("case %0d: set %0d timing %0d sector %0d metric %0d in %0d cycles", index, set,
             peak_timing, peak_nid2, peak_metric, cycles);

    dones = 0;
    repeat (HOLD_CYCLES) begin
      @(negedge clk);
      dones += int'(srch_done);
      if (peak_timing != timing || peak_nid2 != nid2 || peak_metric != metric) begin
        $error("case %0d: result not held after done", index);
        errors++;
        break;
      end
      if (u_corr.gate_enable) begin
        $error("case %0d: lane clock still enabled after done", index);
        errors++;
        break;
      end
      if (u_aligner.gate_enable || u_peak.gate_enable) begin
        $error("case %0d: aligner or peak clock still enabled after done", index);
        errors++;
        break;
      end
    end
    if (dones != 0) begin
      $error("case %0d: done longer than one cycle", index);
      errors++;
    end
    errors += violations;
    if (errors != 0) begin
      failed++;
    end
  endtask

  // Starts, resets and scan_en pulses around the gated aligner and peak
  // search, on case 0. A first search is cut after offset cycles by a new
  // start or by a reset of length cycles, and the search started next must
  // match the model. A decoy first search reads the other set.
  localparam int RESTART = 0;
  localparam int RESET = 1;
  localparam int SCAN = 2;

  int gate_cases = 0;

  task automatic gate_case(input string name, input int action, input int offset, input int length,
                           input bit decoy);
    logic        set;
    logic [9:0]  timing;
    logic [1:0]  nid2;
    logic [49:0] metric;
    int          cycles;
    int          errors;
    int          scan_left;
    int          dones;

    {set, timing, nid2, metric} = {expect_words[0][63], expect_words[0][61:0]};
    current = 0;
    errors = -violations;
    gate_cases++;
    repeat (5) @(negedge clk);

    // first search, cut short
    running = 1'b1;
    if (action != SCAN) begin
      checking = 1'b0;
      active_set = decoy ? !set : set;
      pulse_start(active_set);
      repeat (offset) @(negedge clk);
    end

    // reset in either half of a cycle, then a start in the first cycle after it
    if (action == RESET) begin
      if (offset % 2 == 1) begin
        #7;
      end else begin
        #2;
      end
      rst_n = 1'b0;
      repeat (length) @(posedge clk);
      #1;
      rst_n = 1'b1;
      @(negedge clk);
      if (srch_done || peak_timing != '0 || peak_nid2 != '0 || peak_metric != '0 || bcast_next_valid
          || corr_valid || srch_req != '0) begin
        $error("%s: not cleared by the reset: done %b timing %0d sector %0d metric %0d, broadcast %b, sum %b",
               name, srch_done, peak_timing, peak_nid2, peak_metric, bcast_next_valid, corr_valid);
        errors++;
      end
    end

    // the search that counts
    // After a start that changes the set, the old set still sees one read,
    // which carries no tag. A done of the cut search can still come out with
    // search_clear, in the cycle after the start, and is not this search's.
    pulse_start(set);
    active_set = set;
    either_set = decoy;
    checking = 1'b1;
    @(negedge clk);
    either_set = 1'b0;
    cycles = 3;
    scan_left = 0;
    while (!srch_done) begin
      @(negedge clk);
      cycles++;
      if (action == SCAN) begin
        if (scan_left > 0) begin
          scan_left--;
          scan_en = (scan_left > 0);
        end else if ($urandom_range(0, 49) == 0) begin
          scan_left = $urandom_range(1, 3);
          scan_en = 1'b1;
        end
      end
      if (cycles > 2 * LIMIT) begin
        $error("%s: no done after %0d cycles", name, cycles);
        errors++;
        break;
      end
    end
    scan_en = 1'b0;
    running = 1'b0;

    if (peak_timing != timing || peak_nid2 != nid2 || peak_metric != metric) begin
      $error("%s: timing %0d sector %0d metric %0d, expected %0d %0d %0d", name, peak_timing, peak_nid2,
             peak_metric, timing, nid2, metric);
      errors++;
    end
    if (cycles > LIMIT) begin
      $error("%s: %0d cycles, limit %0d", name, cycles, LIMIT);
      errors++;
    end
    if (sums_seen != 3072 || metrics_seen != 3072) begin
      $error("%s: %0d sums and %0d metrics, expected 3072", name, sums_seen, metrics_seen);
      errors++;
    end

    // held results and closed gates, also with scan_en high for a while
    dones = 0;
    for (int wait_cycles = 0; wait_cycles < HOLD_CYCLES; wait_cycles++) begin
      @(negedge clk);
      dones += int'(srch_done);
      scan_en = (action == SCAN && wait_cycles >= 10 && wait_cycles < 20);
      if (peak_timing != timing || peak_nid2 != nid2 || peak_metric != metric) begin
        $error("%s: result not held after done", name);
        errors++;
        break;
      end
      if (!scan_en && (u_corr.gate_enable || u_aligner.gate_enable || u_peak.gate_enable)) begin
        $error("%s: a search clock still enabled after done", name);
        errors++;
        break;
      end
    end
    scan_en = 1'b0;
    if (dones != 0) begin
      $error("%s: done longer than one cycle", name);
      errors++;
    end

    errors += violations;
    if (errors != 0) begin
      failed++;
    end
    $display("gate case %s: %s in %0d cycles", name, (errors == 0) ? "pass" : "FAIL", cycles);
  endtask

  task automatic gate_cases_all();
    int search;
    search = longest;
    load_case(0);

    // starts while the pipelines fill, at group boundaries and as the search ends
    for (int offset = 1; offset <= 12; offset++) begin
      gate_case($sformatf("start %0d cycles into a search", offset), RESTART, offset, 0, offset % 3 == 0);
    end
    for (int offset = 1500; offset < 1534; offset += 3) begin
      gate_case($sformatf("start %0d cycles into a search", offset), RESTART, offset, 0, offset % 2 == 0);
    end
    for (int offset = search - 30; offset <= search + 1; offset++) begin
      gate_case($sformatf("start %0d cycles into a search", offset), RESTART, offset, 0, 1'b0);
    end

    // resets of one and ten cycles over a group period and as the search ends
    for (int offset = 1500; offset < 1534; offset++) begin
      gate_case($sformatf("reset %0d cycles into a search", offset), RESET, offset, (offset % 4 < 2) ? 1 : 10,
                1'b0);
    end
    for (int offset = search - 24; offset <= search + 2; offset += 2) begin
      gate_case($sformatf("reset %0d cycles into a search", offset), RESET, offset, (offset % 4 < 2) ? 1 : 10,
                1'b0);
    end

    // scan_en pulses through a whole search
    for (int n = 0; n < 4; n++) begin
      gate_case($sformatf("scan_en pulses %0d", n), SCAN, 0, 0, 1'b0);
    end
  endtask

  initial begin
    if (!$value$plusargs("data=%s", folder)) begin
      $fatal(1, "no +data=FOLDER");
    end
    count_word[0] = '0;
    $readmemh({folder, "/count.hex"}, count_word);
    cases = int'(count_word[0]);
    if (cases < 1 || cases > MAX_CASES) begin
      $fatal(1, "%0d cases in %s, expected 1 to %0d", cases, folder, MAX_CASES);
    end
    $readmemh({folder, "/sets.hex"}, words, 0, cases * 4096 - 1);
    $readmemh({folder, "/expect.hex"}, expect_words, 0, cases - 1);
    $readmemh({folder, "/lanes.hex"}, lane_words, 0, cases * 3072 - 1);

    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    for (int index = 0; index < cases; index++) begin
      run_case(index);
    end
    $display("LAGS %0d: longest search %0d cycles (limit %0d)", LAGS, longest, LIMIT);

    gate_cases_all();

    $display("search_tb: %0d passed, %0d failed", cases + gate_cases - failed, failed);
    if (failed == 0) begin
      $display("search_tb PASS");
    end else begin
      $error("search_tb: %0d cases failed", failed);
    end
    $finish;
  end

endmodule
