// Primary-search correlator: three rows of LAGS lanes, one row a sector.
// Each row copies the broadcast samples and looks up the replica signs of the step for
// its lanes, and each lane accumulates the correlation of its lag over a group of 33
// steps. The sums of a group then leave through a shift chain, one a cycle in order of
// lag and sector, while the lanes and the chain run on a clock that is gated when idle.
module ncs_corr #(
  parameter int LAGS = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                search_clear,
  input  logic                bcast_next_valid,
  input  logic [5:0]          bcast_next_step,
  input  logic [7:0][16:0]    bcast_sum,
  input  logic [7:0][16:0]    bcast_diff,

  output logic                corr_valid,
  output logic [24:0]         corr_re,
  output logic [24:0]         corr_im
);

  localparam int LANES = 3 * LAGS;
  localparam int WINDOW = LAGS + 7;
  localparam int LAST_STEP = 32;

  // negated terms of a replica
  function automatic logic [24:0] count_ones(logic [255:0] bits);
    logic [24:0] total;
    total = '0;
    for (int i = 0; i < 256; i++) begin
      total = total + 25'(bits[i]);
    end
    return total;
  endfunction

  // Window position j of a step holds replica index 8 step + j - (LAGS - 1), so that
  // slot e of lane l reads position e - l + LAGS - 1. Steps past the last one are zero.
  typedef logic [63:0][WINDOW-1:0] sign_table_t;

  localparam int KIND_PICK = 0;
  localparam int KIND_NEG_RE = 1;
  localparam int KIND_NEG_IM = 2;
  localparam int KIND_VALID = 3;

  function automatic sign_table_t sign_table(logic [255:0] re_neg, logic [255:0] im_neg, int kind);
    sign_table_t result;
    int          index;
    result = '0;
    for (int st = 0; st <= LAST_STEP; st++) begin
      for (int j = 0; j < WINDOW; j++) begin
        index = 8 * st + j - (LAGS - 1);
        if (index >= 0 && index < 256) begin
          case (kind)
            KIND_PICK:   result[st][j] = re_neg[index] ^ im_neg[index];
            KIND_NEG_RE: result[st][j] = re_neg[index];
            KIND_NEG_IM: result[st][j] = !im_neg[index];
            default:     result[st][j] = 1'b1;
          endcase
        end
      end
    end
    return result;
  endfunction

  // pipeline control
  logic             step_valid;
  logic [5:0]       step;
  logic             row_valid;
  logic             quad_valid;
  logic             tree_valid;
  logic             row_end;
  logic             quad_end;
  logic             tree_end;
  logic             chain_load;
  logic [LANES-1:0] chain_valid;

  always_ff @(posedge clk) begin
    step <= bcast_next_step;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || search_clear) begin
      step_valid <= 1'b0;
      row_valid <= 1'b0;
      quad_valid <= 1'b0;
      tree_valid <= 1'b0;
      row_end <= 1'b0;
      quad_end <= 1'b0;
      tree_end <= 1'b0;
      chain_load <= 1'b0;
      chain_valid <= '0;
    end else begin
      step_valid <= bcast_next_valid;
      row_valid <= step_valid;
      quad_valid <= row_valid;
      tree_valid <= quad_valid;
      row_end <= step_valid && (step == 6'(LAST_STEP));
      quad_end <= row_end;
      tree_end <= quad_end;
      chain_load <= tree_end;
      if (chain_load) begin
        chain_valid <= '1;
      end else begin
        chain_valid <= chain_valid >> 1;
      end
    end
  end

  // lane clock
  logic gate_enable;
  logic gclk;

  assign gate_enable = !rst_n || step_valid || row_valid || quad_valid || tree_valid || chain_load
                       || (|chain_valid);

  ncs_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // replica signs of the step
  logic [WINDOW-1:0]      window_valid;
  logic [2:0][WINDOW-1:0] window_pick;
  logic [2:0][WINDOW-1:0] window_neg_re;
  logic [2:0][WINDOW-1:0] window_neg_im;
  logic                   step_first;

  localparam sign_table_t VALID_TABLE = sign_table(ncs_tables::REPLICA_RE_NEG[0],
                                                   ncs_tables::REPLICA_IM_NEG[0], KIND_VALID);

  assign window_valid = VALID_TABLE[step];
  assign step_first = (step == 6'd0);

  // sector rows and lanes
  logic [LANES-1:0][24:0] lane_re;
  logic [LANES-1:0][24:0] lane_im;

  for (genvar s = 0; s < 3; s++) begin : g_sector
    localparam logic [24:0] BIAS_RE = count_ones(ncs_tables::REPLICA_RE_NEG[s]);
    localparam logic [24:0] BIAS_IM = 25'd256 - count_ones(ncs_tables::REPLICA_IM_NEG[s]);
    localparam sign_table_t PICK_TABLE = sign_table(ncs_tables::REPLICA_RE_NEG[s],
                                                    ncs_tables::REPLICA_IM_NEG[s], KIND_PICK);
    localparam sign_table_t NEG_RE_TABLE = sign_table(ncs_tables::REPLICA_RE_NEG[s],
                                                      ncs_tables::REPLICA_IM_NEG[s], KIND_NEG_RE);
    localparam sign_table_t NEG_IM_TABLE = sign_table(ncs_tables::REPLICA_RE_NEG[s],
                                                      ncs_tables::REPLICA_IM_NEG[s], KIND_NEG_IM);

    assign window_pick[s] = PICK_TABLE[step];
    assign window_neg_re[s] = NEG_RE_TABLE[step];
    assign window_neg_im[s] = NEG_IM_TABLE[step];

    logic [7:0][16:0] row_sum;
    logic [7:0][16:0] row_diff;

    always_ff @(posedge gclk) begin
      row_sum <= bcast_sum;
      row_diff <= bcast_diff;
    end

    for (genvar l = 0; l < LAGS; l++) begin : g_lag
      ncs_corr_lane #(
        .BIAS_RE (BIAS_RE),
        .BIAS_IM (BIAS_IM)
      ) u_lane (
        .gclk        (gclk),
        .row_sum     (row_sum),
        .row_diff    (row_diff),
        .slot_pick   (window_pick[s][LAGS-1-l +: 8]),
        .slot_neg_re (window_neg_re[s][LAGS-1-l +: 8]),
        .slot_neg_im (window_neg_im[s][LAGS-1-l +: 8]),
        .slot_valid  (window_valid[LAGS-1-l +: 8]),
        .step_first  (step_first),
        .acc_re      (lane_re[3 * l + s]),
        .acc_im      (lane_im[3 * l + s])
      );
    end
  end

  // hand-over chain
  logic [LANES-1:0][24:0] chain_re;
  logic [LANES-1:0][24:0] chain_im;

  always_ff @(posedge gclk) begin
    for (int j = 0; j < LANES - 1; j++) begin
      if (chain_load) begin
        chain_re[j] <= lane_re[j];
        chain_im[j] <= lane_im[j];
      end else begin
        chain_re[j] <= chain_re[j + 1];
        chain_im[j] <= chain_im[j + 1];
      end
    end
    // nothing shifts into the last entry, so it simply loads every cycle
    chain_re[LANES-1] <= lane_re[LANES-1];
    chain_im[LANES-1] <= lane_im[LANES-1];
  end

  assign corr_valid = chain_valid[0];
  assign corr_re = chain_re[0];
  assign corr_im = chain_im[0];

endmodule
