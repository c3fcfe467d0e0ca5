// One correlator lane: a sector and a lag, 8 terms a cycle into a 25-bit sum per rail.
// Negated terms are taken as the ones' complement, and the missing +1 of every
// negated term in the group is preloaded into the accumulator as BIAS_RE and BIAS_IM.
module ncs_corr_lane #(
  parameter logic [24:0] BIAS_RE = '0,
  parameter logic [24:0] BIAS_IM = '0
) (
  input  logic                 gclk,

  input  logic [7:0][16:0]     row_sum,
  input  logic [7:0][16:0]     row_diff,
  input  logic [7:0]           slot_pick,
  input  logic [7:0]           slot_neg_re,
  input  logic [7:0]           slot_neg_im,
  input  logic [7:0]           slot_valid,
  input  logic                 step_first,

  output logic [24:0]          acc_re,
  output logic [24:0]          acc_im
);

  // slot controls
  logic [7:0] pick;
  logic [7:0] neg_re;
  logic [7:0] neg_im;
  logic [7:0] valid;
  logic       first_row;

  always_ff @(posedge gclk) begin
    pick <= slot_pick;
    neg_re <= slot_neg_re;
    neg_im <= slot_neg_im;
    valid <= slot_valid;
    first_row <= step_first;
  end

  // terms
  logic [7:0][16:0] value_re;
  logic [7:0][16:0] value_im;
  logic [7:0][17:0] term_re;
  logic [7:0][17:0] term_im;

  always_comb begin
    for (int e = 0; e < 8; e++) begin
      value_re[e] = pick[e] ? row_diff[e] : row_sum[e];
      value_im[e] = pick[e] ? row_sum[e] : row_diff[e];
      term_re[e] = ({value_re[e][16], value_re[e]} ^ {18{neg_re[e]}}) & {18{valid[e]}};
      term_im[e] = ({value_im[e][16], value_im[e]} ^ {18{neg_im[e]}}) & {18{valid[e]}};
    end
  end

  // adder tree
  logic [1:0][19:0] quad_re;
  logic [1:0][19:0] quad_im;
  logic [20:0]      tree_re;
  logic [20:0]      tree_im;
  logic             first_quad;
  logic             first_tree_re;
  logic             first_tree_im;

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 2; k++) begin
      quad_re[k] <= 20'($signed(term_re[4 * k])) + 20'($signed(term_re[4 * k + 1]))
                    + 20'($signed(term_re[4 * k + 2])) + 20'($signed(term_re[4 * k + 3]));
      quad_im[k] <= 20'($signed(term_im[4 * k])) + 20'($signed(term_im[4 * k + 1]))
                    + 20'($signed(term_im[4 * k + 2])) + 20'($signed(term_im[4 * k + 3]));
    end
    first_quad <= first_row;
  end

  always_ff @(posedge gclk) begin
    tree_re <= 21'($signed(quad_re[0])) + 21'($signed(quad_re[1]));
    tree_im <= 21'($signed(quad_im[0])) + 21'($signed(quad_im[1]));
    first_tree_re <= first_quad;
    first_tree_im <= first_quad;
  end

  // accumulators
  // The first flag is copied per rail to halve the load inside the accumulator loop.
  always_ff @(posedge gclk) begin
    acc_re <= (first_tree_re ? BIAS_RE : acc_re) + 25'($signed(tree_re));
    acc_im <= (first_tree_im ? BIAS_IM : acc_im) + 25'($signed(tree_im));
  end

endmodule
