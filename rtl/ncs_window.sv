// Sample window: both sets of four 256x64 macros.
//
// Every client drives a full request array, all zero while idle, and the
// requests are ORed into one register in front of each macro. A request driven
// in cycle t is performed at the end of t + 1, and its read data is registered
// into win_rd for cycle t + 3, where it stays until the macro's next access.
// Each macro sits with its two registers behind a clock gate of its own.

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
    .merged  (merged[0][0]),
    .win_rd  (win_rd[0][0])
  );

  ncs_window_macro u_set0_m1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .merged  (merged[0][1]),
    .win_rd  (win_rd[0][1])
  );

  ncs_window_macro u_set0_m2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .merged  (merged[0][2]),
    .win_rd  (win_rd[0][2])
  );

  ncs_window_macro u_set0_m3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .merged  (merged[0][3]),
    .win_rd  (win_rd[0][3])
  );

  // set 1
  ncs_window_macro u_set1_m0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .merged  (merged[1][0]),
    .win_rd  (win_rd[1][0])
  );

  ncs_window_macro u_set1_m1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .merged  (merged[1][1]),
    .win_rd  (win_rd[1][1])
  );

  ncs_window_macro u_set1_m2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .merged  (merged[1][2]),
    .win_rd  (win_rd[1][2])
  );

  ncs_window_macro u_set1_m3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .merged  (merged[1][3]),
    .win_rd  (win_rd[1][3])
  );

endmodule
