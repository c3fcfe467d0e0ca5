// Secondary search: R(N1) for all 336 hypotheses in 14 sweeps of 24, each sweep
// streaming E(0..126) from the transform store into 24 accumulators. Short windows
// of x0 and x1 give every hypothesis its sign, and step with the sequences' own
// recurrences. While the next sweep is read, the sums of the last one are compared,
// two a cycle, with the running maximum.
module ncs_sss
  import ncs_tables::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             sss_start,
  input  logic [1:0]       xf_nid2,
  input  logic [37:0]      est_energy,

  // equalized subcarriers from the transform store
  output logic             sss_rd_en,
  output logic [7:0]       sss_rd_pos,
  input  logic [1:0][31:0] xf_pair,

  output logic             sss_done,
  output logic [8:0]       sss_nid1,
  output logic [38:0]      sss_metric,
  output logic             sss_low_gain
);

  localparam int HYPOTHESES = 24;
  localparam int SWEEPS = 14;
  // The 24 sums of a sweep are compared in the 12 cycles before the first E of the
  // next sweep lands in the accumulators.
  localparam logic [3:0] SWEEP_GAP = 4'd12;

  // x0 and x1 from base onwards, as loaded into the windows at the start of a sweep
  function automatic logic [15:0] x0_window(input int base);
    logic [15:0] bits;
    for (int i = 0; i < 16; i++) begin
      bits[i] = SSS_X0[(base + i) % 127];
    end
    return bits;
  endfunction

  function automatic logic [38:0] x1_window(input int base);
    logic [38:0] bits;
    for (int i = 0; i < 39; i++) begin
      bits[i] = SSS_X1[(base + i) % 127];
    end
    return bits;
  endfunction

  // sweeps 4 and 9 run across a group of 112, where m1 wraps and m0 steps by 15
  function automatic logic wraps(input logic [3:0] sweep, input int hypothesis);
    return (sweep == 4'd4 && hypothesis >= 16) || (sweep == 4'd9 && hypothesis >= 8);
  endfunction

  // clock gate
  logic gclk;
  logic busy;
  logic start_q;

  ncs_clock_gate u_gate (
    .clk         (clk),
    .enable      (busy || sss_start || start_q || sss_done || !rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // start, registered here because it fans out across the unit
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= sss_start;
    end
  end

  // reads, one subcarrier a cycle
  logic       reading;
  logic [6:0] read_n;
  logic [3:0] read_sweep;
  logic [3:0] read_gap;
  logic       read_first;
  logic       read_last;
  logic [3:0] tag_sweep;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      sss_rd_en <= 1'b0;
    end else if (start_q) begin
      reading <= 1'b1;
      sss_rd_en <= 1'b0;
      read_n <= '0;
      read_sweep <= '0;
      read_gap <= '0;
    end else begin
      sss_rd_en <= 1'b0;
      if (reading) begin
        if (read_gap != '0) begin
          read_gap <= read_gap - 4'd1;
        end else begin
          // E(n) is kept at secondary position rev(b(n)), where b(n) = (n - 64) mod 256
          sss_rd_en <= 1'b1;
          sss_rd_pos <= {read_n[0], read_n[1], read_n[2], read_n[3], read_n[4], read_n[5],
                         !read_n[6], !read_n[6]};
          read_first <= read_n == 7'd0;
          read_last <= read_n == 7'd126;
          tag_sweep <= read_sweep;
          if (read_n != 7'd126) begin
            read_n <= read_n + 7'd1;
          end else begin
            read_n <= '0;
            read_gap <= SWEEP_GAP;
            read_sweep <= read_sweep + 4'd1;
            if (read_sweep == 4'(SWEEPS - 1)) begin
              reading <= 1'b0;
            end
          end
        end
      end
    end
  end

  // flags of each read, to the cycle where its E arrives
  logic [3:0]      flow_valid;
  logic [3:0]      flow_first;
  logic [3:0]      flow_last;
  logic [3:0][3:0] flow_sweep;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      flow_valid <= '0;
    end else begin
      flow_valid <= {flow_valid[2:0], sss_rd_en};
    end
  end

  always_ff @(posedge gclk) begin
    flow_first <= {flow_first[2:0], read_first};
    flow_last <= {flow_last[2:0], read_last};
    flow_sweep <= {flow_sweep[2:0], tag_sweep};
  end

  // Sequence windows: ring0[i] is x0(n + 5 N2 + 15 a + i) and ring1[i] is
  // x1(n + 24 w + 15 a + i) for sweep w, whose first hypothesis is in group a of 112.
  // Hypothesis h taps ring1[h] and ring0[0], or bit 15 of each where its N1 has
  // passed into the next group. Each window steps by its own recurrence, and is
  // loaded again for the next sweep.
  logic [15:0]           ring0;
  logic [38:0]           ring1;
  logic [HYPOTHESES-1:0] signs;
  logic signed [38:0]    e_value;
  logic                  acc_valid;
  logic                  acc_first;
  logic                  acc_last;
  logic [3:0]            acc_sweep;
  logic                  reload;
  logic [3:0]            next_sweep;

  always_ff @(posedge gclk) begin
    if (start_q) begin
      ring0 <= x0_window(0);
      for (int n2 = 1; n2 < 3; n2++) begin
        if (xf_nid2 == 2'(n2)) begin
          ring0 <= x0_window(5 * n2);
        end
      end
      ring1 <= x1_window(0);
    end else if (flow_valid[3]) begin
      ring0 <= {ring0[13] ^ ring0[9], ring0[15:1]};
      ring1 <= {ring1[33] ^ ring1[32], ring1[38:1]};
    end else if (reload) begin
      for (int w = 1; w < SWEEPS; w++) begin
        for (int n2 = 0; n2 < 3; n2++) begin
          if (next_sweep == 4'(w) && xf_nid2 == 2'(n2)) begin
            ring0 <= x0_window(5 * n2 + 15 * (24 * w / 112));
          end
        end
        if (next_sweep == 4'(w)) begin
          ring1 <= x1_window((24 * w + 15 * (24 * w / 112)) % 127);
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int h = 0; h < HYPOTHESES; h++) begin
      if (wraps(flow_sweep[3], h)) begin
        signs[h] <= flow_valid[3] && (ring0[15] ^ ring1[h + 15]);
      end else begin
        signs[h] <= flow_valid[3] && (ring0[0] ^ ring1[h]);
      end
    end
    e_value <= flow_valid[3] ? 39'($signed(xf_pair[0])) : 39'sd0;
    acc_first <= flow_first[3];
    acc_last <= flow_last[3];
    acc_sweep <= flow_sweep[3];
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || start_q) begin
      acc_valid <= 1'b0;
      reload <= 1'b0;
    end else begin
      acc_valid <= flow_valid[3];
      reload <= flow_valid[3] && flow_last[3];
    end
    next_sweep <= flow_sweep[3] + 4'd1;
  end

  // accumulators; outside a sweep the value and the signs are zero, so they hold
  // 127 terms of 32 bits, exact in 39
  logic signed [38:0] acc [HYPOTHESES];

  always_ff @(posedge gclk) begin
    for (int h = 0; h < HYPOTHESES; h++) begin
      acc[h] <= (acc_valid && acc_first ? 39'sd0 : acc[h]) + (e_value ^ {39{signs[h]}})
                + 39'(signs[h]);
    end
  end

  // comparison, two hypotheses a cycle
  logic               comparing;
  logic [3:0]         pair;
  logic [8:0]         pair_base;
  logic               final_sweep;
  logic signed [38:0] even_value;
  logic signed [38:0] odd_value;
  logic               cand_valid;
  logic signed [38:0] cand_value;
  logic [8:0]         cand_nid1;
  logic               cand_final;
  logic signed [38:0] best_value;
  logic [8:0]         best_nid1;
  logic               deciding;

  always_comb begin
    even_value = '0;
    odd_value = '0;
    for (int p = 0; p < HYPOTHESES / 2; p++) begin
      if (pair == 4'(p)) begin
        even_value = acc[2 * p];
        odd_value = acc[2 * p + 1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || start_q) begin
      comparing <= 1'b0;
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= comparing;
      if (acc_valid && acc_last) begin
        comparing <= 1'b1;
        pair <= '0;
        pair_base <= 9'(acc_sweep) * 9'd24;
        final_sweep <= acc_sweep == 4'(SWEEPS - 1);
      end else if (comparing) begin
        pair <= pair + 4'd1;
        if (pair == 4'(HYPOTHESES / 2 - 1)) begin
          comparing <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (odd_value > even_value) begin
      cand_value <= odd_value;
      cand_nid1 <= pair_base + {4'd0, pair, 1'b1};
    end else begin
      cand_value <= even_value;
      cand_nid1 <= pair_base + {4'd0, pair, 1'b0};
    end
    cand_final <= final_sweep && pair == 4'(HYPOTHESES / 2 - 1);
  end

  // running maximum, the earlier N1 kept on a tie
  always_ff @(posedge gclk) begin
    if (start_q) begin
      best_value <= {1'b1, 38'd0};
      best_nid1 <= '0;
    end else if (cand_valid && cand_value > best_value) begin
      best_value <= cand_value;
      best_nid1 <= cand_nid1;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || start_q) begin
      deciding <= 1'b0;
    end else begin
      deciding <= cand_valid && cand_final;
    end
  end

  // gain decision, 32 R >= 27 P
  logic [37:0]        energy;
  logic [42:0]        energy_5;
  logic [42:0]        energy_27;
  logic signed [44:0] scaled_metric;

  always_ff @(posedge gclk) begin
    energy <= est_energy;
    energy_5 <= 43'(energy) + (43'(energy) << 2);
    energy_27 <= (43'(energy) << 5) - energy_5;
  end

  assign scaled_metric = {best_value[38], best_value, 5'd0};

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      sss_done <= 1'b0;
      sss_nid1 <= '0;
      sss_metric <= '0;
      sss_low_gain <= 1'b0;
    end else begin
      sss_done <= deciding;
      if (deciding) begin
        sss_nid1 <= best_nid1;
        sss_metric <= best_value;
        sss_low_gain <= scaled_metric < $signed({2'b00, energy_27});
      end
    end
  end

  assign busy = reading || (|flow_valid) || acc_valid || reload || comparing || cand_valid
                || deciding;

endmodule
