// Sample window of the wide derivative: both sets, each in two 256x128 macros.
//
// Clients still address a set as four 64-bit lanes, and lanes 2w and 2w + 1
// are the low and high half of macro w. Every client drives a full request
// array, all zero while idle, and the requests are ORed. A request driven in
// cycle t is performed at the end of t + 1 and its read data is in win_rd
// throughout t + 3, held until that lane's next access.

module ncs_window
  import ncs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  win_req_t [1:0][3:0]   cap_req,
  input  win_req_t [1:0][3:0]   srch_req,
  input  win_req_t [1:0][3:0]   xf_req,
  input  win_req_t [1:0][3:0]   sub_req,
  input  win_req_t [1:0][3:0]   rb_req,

  output logic [1:0][3:0][63:0] win_rd
);

  win_req_t [1:0][3:0] merged;

  assign merged = cap_req | srch_req | xf_req | sub_req | rb_req;

  // set 0
  ncs_window_macro u_set0_m0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .merged  (merged[0][1:0]),
    .win_rd  (win_rd[0][1:0])
  );

  ncs_window_macro u_set0_m1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .merged  (merged[0][3:2]),
    .win_rd  (win_rd[0][3:2])
  );

  // set 1
  ncs_window_macro u_set1_m0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .merged  (merged[1][1:0]),
    .win_rd  (win_rd[1][1:0])
  );

  ncs_window_macro u_set1_m1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .merged  (merged[1][3:2]),
    .win_rd  (win_rd[1][3:2])
  );

  // request rules, per macro
  // One client at a time, one address and one direction for both lanes, and
  // every write whole but the capture's half write, which the macro merges.
  for (genvar s = 0; s < 2; s++) begin : g_set
    for (genvar w = 0; w < 2; w++) begin : g_macro
      logic [4:0] client;
      logic       low_on;
      logic       high_on;
      logic       cap_half;

      assign client[0] = cap_req[s][2 * w].ce || cap_req[s][2 * w + 1].ce;
      assign client[1] = srch_req[s][2 * w].ce || srch_req[s][2 * w + 1].ce;
      assign client[2] = xf_req[s][2 * w].ce || xf_req[s][2 * w + 1].ce;
      assign client[3] = sub_req[s][2 * w].ce || sub_req[s][2 * w + 1].ce;
      assign client[4] = rb_req[s][2 * w].ce || rb_req[s][2 * w + 1].ce;
      assign low_on = merged[s][2 * w].ce;
      assign high_on = merged[s][2 * w + 1].ce;
      assign cap_half = client == 5'b00001 && cap_req[s][2 * w].we && !high_on;

      one_client: assert property (@(posedge clk) disable iff (!rst_n)
        (client & (client - 5'd1)) == 5'd0);

      lanes_agree: assert property (@(posedge clk) disable iff (!rst_n)
        !(low_on && high_on) ||
          (merged[s][2 * w].addr == merged[s][2 * w + 1].addr &&
           merged[s][2 * w].we == merged[s][2 * w + 1].we));

      whole_write: assert property (@(posedge clk) disable iff (!rst_n)
        !((low_on && merged[s][2 * w].we) || (high_on && merged[s][2 * w + 1].we)) ||
          (low_on && high_on) || cap_half);
    end
  end

endmodule
