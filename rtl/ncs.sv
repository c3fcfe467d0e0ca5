// Gannett-NCS neighbor-cell searcher, top level

module ncs
  import ncs_pkg::*;
#(
  parameter int LAGS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [31:0] smp_data,
  output logic        smp_ready,

  input  logic        fab_clk,
  input  logic        fab_rst_n,
  input  logic        cmd_valid,
  input  logic [31:0] cmd_data,
  output logic        cmd_ready,
  output logic        rpt_valid,
  output logic [31:0] rpt_data,
  input  logic        rpt_ready,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // main reset
  logic                  main_sync_n;
  logic [7:0]            main_stretch;
  logic                  main_rst_n;

  // window
  win_req_t [1:0][3:0]   cap_req;
  win_req_t [1:0][3:0]   srch_req;
  win_req_t [1:0][3:0]   xf_req;
  win_req_t [1:0][3:0]   sub_req;
  win_req_t [1:0][3:0]   rb_req;
  logic [1:0][3:0][63:0] win_rd;

  // steps
  logic                  cap_start;
  logic                  cap_done;
  logic                  srch_start;
  logic                  srch_set;
  logic                  srch_done;
  logic [9:0]            peak_timing;
  logic [1:0]            peak_nid2;
  logic [49:0]           peak_metric;
  logic                  canc_start;
  logic                  canc_set;
  logic                  canc_done;

  // primary search
  logic                  search_clear;
  logic                  bcast_next_valid;
  logic [5:0]            bcast_next_step;
  logic [7:0][16:0]      bcast_sum;
  logic [7:0][16:0]      bcast_diff;
  logic                  corr_valid;
  logic [24:0]           corr_re;
  logic [24:0]           corr_im;

  // cancellation
  logic                  sss_start;
  logic [1:0]            xf_nid2;
  logic [37:0]           est_energy;
  logic                  sss_rd_en;
  logic [7:0]            sss_rd_pos;
  logic                  sss_done;
  logic [8:0]            sss_nid1;
  logic [38:0]           sss_metric;
  logic                  sss_low_gain;
  logic                  copy_start;
  logic                  resid_start;
  logic                  xf_set;
  logic [9:0]            xf_timing;
  logic                  sub_rd_en;
  logic                  sub_rd_sec;
  logic [7:0]            sub_rd_pos;
  logic                  resid_done;
  logic [1:0][31:0]      xf_pair;

  // link
  logic [31:0]           cmd_word;
  logic                  cmd_avail;
  logic                  cmd_take;
  logic [31:0]           rpt_word;
  logic                  rpt_push;
  logic [3:0]            rpt_space;
  logic                  fab_in_reset;

  // scan chains are stitched after synthesis
  assign scan_out = '0;

  // main reset, held eight cycles past the synchronizer except in test mode
  ncs_reset_sync u_rst_main (
    .clk       (clk),
    .clear_n   (rst_n),
    .test_mode (test_mode),
    .rst_n     (main_sync_n)
  );

  always_ff @(posedge clk) begin
    if (!main_sync_n) begin
      main_stretch <= '0;
    end else begin
      main_stretch <= {main_stretch[6:0], 1'b1};
    end
  end

  assign main_rst_n = main_sync_n & (main_stretch[7] | test_mode);

  ncs_capture u_capture (
    .clk       (clk),
    .rst_n     (main_rst_n),
    .smp_valid (smp_valid),
    .smp_data  (smp_data),
    .smp_ready (smp_ready),
    .cap_start (cap_start),
    .cap_done  (cap_done),
    .cap_req   (cap_req)
  );

  ncs_window u_window (
    .clk      (clk),
    .rst_n    (main_rst_n),
    .scan_en  (scan_en),
    .cap_req  (cap_req),
    .srch_req (srch_req),
    .xf_req   (xf_req),
    .sub_req  (sub_req),
    .rb_req   (rb_req),
    .win_rd   (win_rd)
  );

  ncs_aligner #(
    .LAGS (LAGS)
  ) u_aligner (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .scan_en          (scan_en),
    .srch_start       (srch_start),
    .srch_set         (srch_set),
    .srch_req         (srch_req),
    .win_rd           (win_rd),
    .search_clear     (search_clear),
    .bcast_next_valid (bcast_next_valid),
    .bcast_next_step  (bcast_next_step),
    .bcast_sum        (bcast_sum),
    .bcast_diff       (bcast_diff)
  );

  ncs_corr #(
    .LAGS (LAGS)
  ) u_corr (
    .clk              (clk),
    .rst_n            (main_rst_n),
    .scan_en          (scan_en),
    .search_clear     (search_clear),
    .bcast_next_valid (bcast_next_valid),
    .bcast_next_step  (bcast_next_step),
    .bcast_sum        (bcast_sum),
    .bcast_diff       (bcast_diff),
    .corr_valid       (corr_valid),
    .corr_re          (corr_re),
    .corr_im          (corr_im)
  );

  ncs_peak #(
    .LAGS (LAGS)
  ) u_peak (
    .clk          (clk),
    .rst_n        (main_rst_n),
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

  ncs_xform u_xform (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .scan_en      (scan_en),
    .canc_start   (canc_start),
    .canc_set     (canc_set),
    .peak_timing  (peak_timing),
    .peak_nid2    (peak_nid2),
    .canc_done    (canc_done),
    .xf_req       (xf_req),
    .win_rd       (win_rd),
    .sss_start    (sss_start),
    .xf_nid2      (xf_nid2),
    .est_energy   (est_energy),
    .sss_rd_en    (sss_rd_en),
    .sss_rd_pos   (sss_rd_pos),
    .sss_done     (sss_done),
    .sss_nid1     (sss_nid1),
    .sss_low_gain (sss_low_gain),
    .copy_start   (copy_start),
    .resid_start  (resid_start),
    .xf_set       (xf_set),
    .xf_timing    (xf_timing),
    .sub_rd_en    (sub_rd_en),
    .sub_rd_sec   (sub_rd_sec),
    .sub_rd_pos   (sub_rd_pos),
    .resid_done   (resid_done),
    .xf_pair      (xf_pair)
  );

  ncs_sss u_sss (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .scan_en      (scan_en),
    .sss_start    (sss_start),
    .xf_nid2      (xf_nid2),
    .est_energy   (est_energy),
    .sss_rd_en    (sss_rd_en),
    .sss_rd_pos   (sss_rd_pos),
    .xf_pair      (xf_pair),
    .sss_done     (sss_done),
    .sss_nid1     (sss_nid1),
    .sss_metric   (sss_metric),
    .sss_low_gain (sss_low_gain)
  );

  ncs_subtract u_subtract (
    .clk         (clk),
    .rst_n       (main_rst_n),
    .copy_start  (copy_start),
    .resid_start (resid_start),
    .xf_set      (xf_set),
    .xf_timing   (xf_timing),
    .resid_done  (resid_done),
    .sub_req     (sub_req),
    .win_rd      (win_rd),
    .sub_rd_en   (sub_rd_en),
    .sub_rd_sec  (sub_rd_sec),
    .sub_rd_pos  (sub_rd_pos),
    .xf_pair     (xf_pair)
  );

  ncs_seq u_seq (
    .clk          (clk),
    .rst_n        (main_rst_n),
    .cmd_word     (cmd_word),
    .cmd_avail    (cmd_avail),
    .cmd_take     (cmd_take),
    .rpt_word     (rpt_word),
    .rpt_push     (rpt_push),
    .rpt_space    (rpt_space),
    .fab_in_reset (fab_in_reset),
    .cap_start    (cap_start),
    .cap_done     (cap_done),
    .srch_start   (srch_start),
    .srch_set     (srch_set),
    .srch_done    (srch_done),
    .peak_timing  (peak_timing),
    .peak_nid2    (peak_nid2),
    .peak_metric  (peak_metric),
    .canc_start   (canc_start),
    .canc_set     (canc_set),
    .canc_done    (canc_done),
    .sss_nid1     (sss_nid1),
    .sss_metric   (sss_metric),
    .sss_low_gain (sss_low_gain),
    .rb_req       (rb_req),
    .win_rd       (win_rd)
  );

  ncs_link u_link (
    .clk            (clk),
    .fab_clk        (fab_clk),
    .rst_port_n     (rst_n),
    .fab_rst_port_n (fab_rst_n),
    .test_mode      (test_mode),
    .cmd_valid      (cmd_valid),
    .cmd_data       (cmd_data),
    .cmd_ready      (cmd_ready),
    .rpt_valid      (rpt_valid),
    .rpt_data       (rpt_data),
    .rpt_ready      (rpt_ready),
    .cmd_word       (cmd_word),
    .cmd_avail      (cmd_avail),
    .cmd_take       (cmd_take),
    .rpt_word       (rpt_word),
    .rpt_push       (rpt_push),
    .rpt_space      (rpt_space),
    .fab_in_reset   (fab_in_reset)
  );

endmodule
