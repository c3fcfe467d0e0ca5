// Primary-search aligner: streams the searched set past the lanes, eight samples a cycle.
// A group of LAGS lags takes 33 steps, and each step reads one word from every macro of
// the set, each macro at its own row, so a step that starts inside a row costs no bubble.
// The words are rotated into sample order, and I + Q and I - Q of the eight samples go to
// the lanes from one broadcast register.
module ncs_aligner #(
  parameter int LAGS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  input  logic                         srch_start,
  input  logic                         srch_set,

  output ncs_pkg::win_req_t [1:0][3:0] srch_req,
  input  logic [1:0][3:0][63:0]        win_rd,

  output logic                         search_clear,
  output logic                         bcast_next_valid,
  output logic [5:0]                   bcast_next_step,
  output logic [7:0][16:0]             bcast_sum,
  output logic [7:0][16:0]             bcast_diff
);

  localparam int STEPS = 33;
  localparam int LAST_BASE = 1024 - LAGS;
  localparam int READ_DELAY = 3;

  logic gclk;

  // start
  // The walk begins with search_clear, a cycle after srch_start, which also clears the
  // correlator and the peak search, so a start during a search restarts it cleanly.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      search_clear <= 1'b0;
    end else begin
      search_clear <= srch_start;
    end
  end

  // group and step counters
  logic        running;
  logic        set_sel;
  logic [9:0]  lag_base;
  logic        lag_last;
  logic [5:0]  step;
  logic        step_last;
  logic [10:0] sample_base;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      set_sel <= 1'b0;
    end else if (srch_start) begin
      set_sel <= srch_set;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      running <= 1'b0;
      lag_base <= '0;
      lag_last <= 1'b0;
      step <= '0;
      step_last <= 1'b0;
      sample_base <= '0;
    end else if (search_clear) begin
      running <= 1'b1;
      lag_base <= '0;
      lag_last <= 1'b0;
      step <= '0;
      step_last <= 1'b0;
      sample_base <= '0;
    end else if (running) begin
      if (step_last) begin
        step <= '0;
        step_last <= 1'b0;
        lag_base <= lag_base + 10'(LAGS);
        lag_last <= (lag_base == 10'(LAST_BASE - LAGS));
        sample_base <= {1'b0, lag_base} + 11'(LAGS);
        running <= !lag_last;
      end else begin
        step <= step + 6'd1;
        step_last <= (step == 6'(STEPS - 2));
        sample_base <= sample_base + 11'd8;
      end
    end
  end

  // macro requests
  logic [1:0]           rotate;
  logic [1:0]           req_ce;
  logic [1:0][3:0][7:0] req_addr;

  assign rotate = sample_base[2:1];

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      req_ce <= '0;
      req_addr <= '0;
    end else begin
      for (int s = 0; s < 2; s++) begin
        req_ce[s] <= running && (set_sel == 1'(s));
        for (int m = 0; m < 4; m++) begin
          if (running && (set_sel == 1'(s))) begin
            req_addr[s][m] <= sample_base[10:3] + 8'(2'(m) < rotate);
          end else begin
            req_addr[s][m] <= '0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int m = 0; m < 4; m++) begin
        srch_req[s][m].ce = req_ce[s];
        srch_req[s][m].we = 1'b0;
        srch_req[s][m].addr = req_addr[s][m];
        srch_req[s][m].wd = '0;
      end
    end
  end

  // step tags alongside the reads
  logic [READ_DELAY:0]      tag_valid;
  logic [READ_DELAY:0][5:0] tag_step;
  logic [READ_DELAY:0][1:0] tag_rotate;

  always_ff @(posedge gclk) begin
    if (!rst_n || search_clear) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[READ_DELAY-1:0], running};
    end
  end

  always_ff @(posedge gclk) begin
    tag_step <= {tag_step[READ_DELAY-1:0], step};
    tag_rotate <= {tag_rotate[READ_DELAY-1:0], rotate};
  end

  // aligned row
  // The step tags leave a cycle ahead of the broadcast, so that the correlator can
  // look up the replica signs of the step while the samples are on their way.
  logic [3:0][63:0]  set_words;
  logic [7:0][31:0]  row_samples;

  assign set_words = set_sel ? win_rd[1] : win_rd[0];

  always_ff @(posedge gclk) begin
    for (int p = 0; p < 4; p++) begin
      row_samples[2 * p] <= set_words[2'(p) + tag_rotate[READ_DELAY]][31:0];
      row_samples[2 * p + 1] <= set_words[2'(p) + tag_rotate[READ_DELAY]][63:32];
    end
    bcast_next_step <= tag_step[READ_DELAY];
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || search_clear) begin
      bcast_next_valid <= 1'b0;
    end else begin
      bcast_next_valid <= tag_valid[READ_DELAY];
    end
  end

  // broadcast register
  logic [7:0][16:0] sample_i;
  logic [7:0][16:0] sample_q;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      sample_i[e] = 17'($signed(row_samples[e][15:0]));
      sample_q[e] = 17'($signed(row_samples[e][31:16]));
    end
  end

  always_ff @(posedge gclk) begin
    for (int e = 0; e < 8; e++) begin
      bcast_sum[e] <= sample_i[e] + sample_q[e];
      bcast_diff[e] <= sample_i[e] - sample_q[e];
    end
  end

  // aligner clock
  // Open from the start until the last broadcast word is out. Row and
  // broadcast registers then hold their last values, which no lane reads
  // without bcast_next_valid.
  logic gate_enable;

  assign gate_enable = !rst_n || srch_start || search_clear || running || (|req_ce)
                       || (|tag_valid) || bcast_next_valid;

  ncs_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

endmodule
