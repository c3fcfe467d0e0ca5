// Unit testbench of the cancellation: transforms, secondary search and subtractor against the model
module cancel_tb;

  parameter int MAX_CASES = 32;

  localparam int LIMIT = 11000;
  localparam int HOLD_CYCLES = 40;

  // phases of the transform unit
  localparam int PHASE_IDLE = 0;
  localparam int PHASE_FORWARD = 1;
  localparam int PHASE_ESTIMATE = 2;
  localparam int PHASE_SEARCH = 3;
  localparam int PHASE_REGEN = 4;
  localparam int PHASE_RESIDUAL = 5;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #5 clk = !clk;

  // cancellation units, wired by name
  logic                         canc_start = 1'b0;
  logic                         canc_set = 1'b0;
  logic [9:0]                   peak_timing = '0;
  logic [1:0]                   peak_nid2 = '0;
  logic                         canc_done;
  ncs_pkg::win_req_t [1:0][3:0] xf_req;
  ncs_pkg::win_req_t [1:0][3:0] sub_req;
  logic [1:0][3:0][63:0]        win_rd;
  logic                         sss_start;
  logic [1:0]                   xf_nid2;
  logic [37:0]                  est_energy;
  logic                         sss_rd_en;
  logic [7:0]                   sss_rd_pos;
  logic                         sss_done;
  logic [8:0]                   sss_nid1;
  logic [38:0]                  sss_metric;
  logic                         sss_low_gain;
  logic                         copy_start;
  logic                         resid_start;
  logic                         xf_set;
  logic [9:0]                   xf_timing;
  logic                         sub_rd_en;
  logic                         sub_rd_sec;
  logic [7:0]                   sub_rd_pos;
  logic                         resid_done;
  logic [1:0][31:0]             xf_pair;

  ncs_xform u_xform (.*);
  ncs_sss u_sss (.*);
  ncs_subtract u_subtract (.*);

  // window timing: request register, macro access, read-data register
  logic [63:0]                  memory [2][4][256];
  ncs_pkg::win_req_t [1:0][3:0] window_req;
  logic [1:0][3:0][63:0]        macro_rd;
  int                           violations = 0;
  logic                         running = 1'b0;
  logic                         canc_set_held = 1'b0;

  always @(posedge clk) begin
    window_req <= xf_req | sub_req;
    for (int s = 0; s < 2; s++) begin
      for (int m = 0; m < 4; m++) begin
        if (window_req[s][m].ce) begin
          macro_rd[s][m] <= memory[s][m][window_req[s][m].addr];
          if (window_req[s][m].we) begin
            memory[s][m][window_req[s][m].addr] <= window_req[s][m].wd;
          end
        end else begin
          macro_rd[s][m] <= 'x;
        end
      end
    end
    win_rd <= macro_rd;
  end

  // request rules of the window
  always @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < 2; s++) begin
        for (int m = 0; m < 4; m++) begin
          if (xf_req[s][m].ce && sub_req[s][m].ce) begin
            $error("set %0d macro %0d requested by both units", s, m);
            violations++;
          end
          if (xf_req[s][m].we || xf_req[s][m].wd != '0) begin
            $error("write request of the transform unit on set %0d macro %0d", s, m);
            violations++;
          end
          if ((xf_req[s][m].ce && s != int'(canc_set_held)) || (sub_req[s][m].ce && !sub_req[s][m].we
              && s != int'(canc_set_held)) || (sub_req[s][m].we && s == int'(canc_set_held))) begin
            $error("request on the wrong set, set %0d macro %0d", s, m);
            violations++;
          end
          if (!running && (xf_req[s][m] != '0 || sub_req[s][m] != '0)) begin
            $error("request on set %0d macro %0d outside the step", s, m);
            violations++;
          end
        end
      end
    end
  end

  // transform store as written at the macro pins
  logic [31:0] shadow [2][256];

  always @(posedge u_xform.u_store0.clk) begin
    if (u_xform.u_store0.ce && u_xform.u_store0.we) begin
      shadow[0][u_xform.u_store0.addr] <= u_xform.u_store0.wd;
    end
  end

  always @(posedge u_xform.u_store1.clk) begin
    if (u_xform.u_store1.ce && u_xform.u_store1.we) begin
      shadow[1][u_xform.u_store1.addr] <= u_xform.u_store1.wd;
    end
  end

  // cases
  logic [127:0] params [MAX_CASES];
  logic [31:0]  set_words [MAX_CASES * 4096];
  logic [31:0]  store_words [MAX_CASES * 1536];
  logic [31:0]  residual_words [MAX_CASES * 2048];
  logic [38:0]  metric_words [MAX_CASES * 336];
  int           metric_errors = 0;
  int           metrics_seen = 0;
  int           cases;
  string        folder;
  int           failed = 0;
  int           longest = 0;
  int           current = 0;
  int           cycle = 0;
  int           store_errors = 0;
  int           checkpoints_seen = 0;
  int           phase_cycle [6];
  int           last_phase = PHASE_IDLE;
  string        checkpoint_name [3] = '{"forward", "estimate", "regeneration"};

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check_store(int point);
    int errors;
    errors = 0;
    for (int m = 0; m < 2; m++) begin
      for (int w = 0; w < 256; w++) begin
        logic [31:0] want;
        want = store_words[current * 1536 + point * 512 + m * 256 + w];
        if (shadow[m][w] !== want) begin
          if (errors < 4) begin
            $error("case %0d: store after %s, macro %0d word %0d is %08h, expected %08h", current,
                   checkpoint_name[point], m, w, shadow[m][w], want);
          end
          errors++;
        end
      end
    end
    if (errors != 0) begin
      $error("case %0d: %0d store words wrong after %s", current, errors, checkpoint_name[point]);
    end
    store_errors += errors;
    checkpoints_seen++;
  endtask

  // every R(N1) as it passes the comparison of the secondary search
  always @(negedge clk) begin
    if (running && u_sss.comparing) begin
      for (int k = 0; k < 2; k++) begin
        int          nid1;
        logic [38:0] value;
        nid1 = int'(u_sss.pair_base) + 2 * int'(u_sss.pair) + k;
        value = k == 0 ? u_sss.even_value : u_sss.odd_value;
        if (value !== metric_words[current * 336 + nid1]) begin
          if (metric_errors < 4) begin
            $error("case %0d: R(%0d) is %0d, expected %0d", current, nid1, $signed(value),
                   $signed(metric_words[current * 336 + nid1]));
          end
          metric_errors++;
        end
        metrics_seen++;
      end
    end
  end

  // checkpoints at the phase changes of the transform unit
  always @(negedge clk) begin
    if (running && int'(u_xform.phase) != last_phase) begin
      phase_cycle[int'(u_xform.phase)] = cycle;
      if (last_phase == PHASE_FORWARD) begin
        check_store(0);
      end
      if (last_phase == PHASE_ESTIMATE) begin
        check_store(1);
      end
      if (last_phase == PHASE_REGEN) begin
        check_store(2);
      end
      last_phase = int'(u_xform.phase);
    end
  end

  task automatic run_case(int index);
    logic        searched;
    logic [1:0]  nid2;
    logic [9:0]  timing;
    logic [8:0]  nid1;
    logic        low_gain;
    logic [38:0] metric;
    logic [37:0] energy;
    logic [31:0] searched_words [2048];
    int          start_cycle;
    int          cycles;
    int          errors;
    int          wrong;
    int          dones;

    searched = params[index][127];
    nid2 = params[index][121:120];
    timing = params[index][117:108];
    nid1 = params[index][104:96];
    low_gain = params[index][88];
    metric = params[index][86:48];
    energy = params[index][37:0];
    errors = -violations - store_errors - metric_errors;
    metrics_seen = 0;
    checkpoints_seen = 0;

    // the other set starts from stale values, which the copy must replace
    for (int n = 0; n < 2048; n += 2) begin
      memory[searched][(n >> 1) % 4][n >> 3] = {set_words[index * 4096 + n + 1],
                                                set_words[index * 4096 + n]};
      memory[!searched][(n >> 1) % 4][n >> 3] = {set_words[index * 4096 + 2048 + n + 1],
                                                 set_words[index * 4096 + 2048 + n]};
    end
    for (int n = 0; n < 2048; n++) begin
      searched_words[n] = set_words[index * 4096 + n];
    end

    current = index;
    canc_set_held = searched;
    running = 1'b1;
    last_phase = PHASE_IDLE;
    @(negedge clk);
    canc_set = searched;
    peak_timing = timing;
    peak_nid2 = nid2;
    canc_start = 1'b1;
    start_cycle = cycle;
    phase_cycle[PHASE_FORWARD] = cycle;
    @(negedge clk);
    canc_start = 1'b0;
    canc_set = 1'bx;
    peak_timing = 'x;
    peak_nid2 = 'x;
    cycles = 1;
    while (!canc_done) begin
      @(negedge clk);
      cycles++;
      if (cycles > 2 * LIMIT) begin
        $error("case %0d: no done after %0d cycles", index, cycles);
        failed++;
        running = 1'b0;
        return;
      end
    end
    running = 1'b0;

    if (sss_nid1 != nid1 || sss_metric != metric || sss_low_gain != low_gain) begin
      $error("case %0d: N1 %0d R %0d low gain %0d, expected %0d %0d %0d", index, sss_nid1,
             $signed(sss_metric), sss_low_gain, nid1, $signed(metric), low_gain);
      errors++;
    end
    if (est_energy != energy) begin
      $error("case %0d: energy %0d, expected %0d", index, est_energy, energy);
      errors++;
    end
    if (checkpoints_seen != 3) begin
      $error("case %0d: %0d store checkpoints, expected 3", index, checkpoints_seen);
      errors++;
    end
    if (metrics_seen != 336) begin
      $error("case %0d: %0d secondary metrics compared, expected 336", index, metrics_seen);
      errors++;
    end
    if (cycles > LIMIT) begin
      $error("case %0d: %0d cycles, limit %0d", index, cycles, LIMIT);
      errors++;
    end
    if (cycles > longest) begin
      longest = cycles;
    end

    // residual in the other set, searched set untouched
    wrong = 0;
    for (int n = 0; n < 2048; n++) begin
      logic [63:0] word;
      word = memory[!searched][(n >> 1) % 4][n >> 3];
      if ((n % 2 == 0 ? word[31:0] : word[63:32]) !== residual_words[index * 2048 + n]) begin
        if (wrong < 4) begin
          $error("case %0d: residual sample %0d is %08h, expected %08h", index, n,
                 n % 2 == 0 ? word[31:0] : word[63:32], residual_words[index * 2048 + n]);
        end
        wrong++;
      end
      word = memory[searched][(n >> 1) % 4][n >> 3];
      if ((n % 2 == 0 ? word[31:0] : word[63:32]) !== searched_words[n]) begin
        if (wrong < 4) begin
          $error("case %0d: searched sample %0d changed", index, n);
        end
        wrong++;
      end
    end
    errors += wrong;

    $display("case %0d: set %0d T %0d N2 %0d: N1 %0d R %0d low gain %0d in %0d cycles (forward %0d, estimate %0d, search %0d, regeneration %0d, residual %0d)",
             index, searched, timing, nid2, sss_nid1, $signed(sss_metric), sss_low_gain, cycles,
             phase_cycle[PHASE_ESTIMATE] - start_cycle, phase_cycle[PHASE_SEARCH] - phase_cycle[PHASE_ESTIMATE],
             phase_cycle[PHASE_REGEN] - phase_cycle[PHASE_SEARCH],
             phase_cycle[PHASE_RESIDUAL] - phase_cycle[PHASE_REGEN],
             cycle - phase_cycle[PHASE_RESIDUAL]);

    dones = 0;
    repeat (HOLD_CYCLES) begin
      @(negedge clk);
      dones += int'(canc_done);
      if (sss_nid1 != nid1 || sss_metric != metric || sss_low_gain != low_gain) begin
        $error("case %0d: result not held after done", index);
        errors++;
        break;
      end
      if (u_xform.gate_enable || u_sss.busy || sss_done) begin
        $error("case %0d: clock still enabled after done", index);
        errors++;
        break;
      end
    end
    if (dones != 0) begin
      $error("case %0d: done longer than one cycle", index);
      errors++;
    end
    errors += violations + store_errors + metric_errors;
    if (errors != 0) begin
      failed++;
    end
  endtask

  initial begin
    if (!$value$plusargs("data=%s", folder)) begin
      $fatal(1, "no +data=FOLDER");
    end
    if (!$value$plusargs("cases=%d", cases) || cases < 1 || cases > MAX_CASES) begin
      $fatal(1, "+cases=N missing or out of range");
    end
    $readmemh({folder, "/params.hex"}, params, 0, cases - 1);
    $readmemh({folder, "/sets.hex"}, set_words, 0, cases * 4096 - 1);
    $readmemh({folder, "/store.hex"}, store_words, 0, cases * 1536 - 1);
    $readmemh({folder, "/residual.hex"}, residual_words, 0, cases * 2048 - 1);
    $readmemh({folder, "/metrics.hex"}, metric_words, 0, cases * 336 - 1);

    repeat (12) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);

    for (int index = 0; index < cases; index++) begin
      run_case(index);
    end

    $display("longest cancellation %0d cycles (limit %0d)", longest, LIMIT);
    $display("cancel_tb: %0d passed, %0d failed", cases - failed, failed);
    if (failed != 0) begin
      $error("cancel_tb: %0d cases failed", failed);
    end else begin
      $display("cancel_tb PASS");
    end
    $finish;
  end

endmodule
