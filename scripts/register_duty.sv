// Register-group duty on a bench run, bound into ncs beside the testbench

module register_duty_count #(
  parameter string NAME = "",
  parameter int    WIDTH = 1
) (
  input logic             clk,
  input logic [WIDTH-1:0] value,
  input logic             needed
);

  logic [WIDTH-1:0] last;
  bit               started;
  longint           cycles;
  longint           changes;
  longint           needed_cycles;

  // Sampled in the active region, so the value is the one held through the
  // cycle that this edge ends, before the design's own updates.
  always @(posedge clk) begin
    cycles++;
    if (started && value != last)
      changes++;
    if (needed)
      needed_cycles++;
    last = value;
    started = 1'b1;
  end

  final
    $display("DUTY %s %0d %0d %0d %0d", NAME, WIDTH, cycles, changes, needed_cycles);

endmodule

module register_duty_probe (
  input logic clk,
  input logic fab_clk,
  input logic main_rst_n
);

  // window, one group a macro
  for (genvar s = 0; s < 2; s++) begin : g_set
    logic [3:0] needed;
    logic [3:0] ce;

    for (genvar m = 0; m < 4; m++) begin : g_macro
      localparam string MACRO = $sformatf("u_window.u_set%0d_m%0d", s, m);

      assign needed[m] = u_window.merged[s][m].ce || u_window.request[s][m].ce || u_window.accessed[s][m];
      assign ce[m] = u_window.request[s][m].ce;

      register_duty_count #(.NAME({MACRO, ".request"}), .WIDTH(75)) u_request (
        .clk    (clk),
        .value  ({u_window.request[s][m], u_window.accessed[s][m]}),
        .needed (needed[m])
      );

      register_duty_count #(.NAME({MACRO, ".win_rd"}), .WIDTH(64)) u_read (
        .clk    (clk),
        .value  (u_window.win_rd[s][m]),
        .needed (needed[m])
      );

      register_duty_count #(.NAME({MACRO, ".ce"}), .WIDTH(1)) u_ce (
        .clk    (clk),
        .value  (ce[m]),
        .needed (ce[m])
      );
    end

    // Set level, the macros' ce pins against any needed macro of the set
    register_duty_count #(.NAME($sformatf("u_window.set%0d.ce", s)), .WIDTH(4)) u_set_ce (
      .clk    (clk),
      .value  (ce),
      .needed (|ce)
    );

    register_duty_count #(.NAME($sformatf("u_window.set%0d.needed", s)), .WIDTH(4)) u_set_needed (
      .clk    (clk),
      .value  (needed),
      .needed (|needed)
    );
  end

  // aligner
  logic aligner_needed;

  assign aligner_needed = u_aligner.running || (|u_aligner.req_ce) || (|u_aligner.tag_valid)
                          || u_aligner.bcast_next_valid || u_aligner.srch_start || u_aligner.search_clear;

  register_duty_count #(.NAME("u_aligner.row_samples"), .WIDTH(256)) u_row_samples (
    .clk (clk), .value (u_aligner.row_samples), .needed (aligner_needed));

  register_duty_count #(.NAME("u_aligner.bcast_sum_diff"), .WIDTH(272)) u_bcast (
    .clk (clk), .value ({u_aligner.bcast_sum, u_aligner.bcast_diff}), .needed (aligner_needed));

  register_duty_count #(.NAME("u_aligner.tags"), .WIDTH(43)) u_tags (
    .clk    (clk),
    .value  ({u_aligner.tag_valid, u_aligner.tag_step, u_aligner.tag_rotate,
              u_aligner.bcast_next_step, u_aligner.bcast_next_valid}),
    .needed (aligner_needed)
  );

  register_duty_count #(.NAME("u_aligner.requests"), .WIDTH(66)) u_aligner_requests (
    .clk (clk), .value ({u_aligner.req_ce, u_aligner.req_addr}), .needed (aligner_needed));

  register_duty_count #(.NAME("u_aligner.counters"), .WIDTH(32)) u_aligner_counters (
    .clk    (clk),
    .value  ({u_aligner.running, u_aligner.set_sel, u_aligner.lag_base, u_aligner.lag_last,
              u_aligner.step, u_aligner.step_last, u_aligner.sample_base, u_aligner.search_clear}),
    .needed (aligner_needed)
  );

  // peak search
  logic peak_needed;

  assign peak_needed = u_peak.search_clear || u_peak.corr_valid || u_peak.in_valid || u_peak.part_valid
                       || u_peak.half_valid || u_peak.square_valid || u_peak.metric_valid || u_peak.srch_done;

  register_duty_count #(.NAME("u_peak.pipeline"), .WIDTH(541)) u_peak_pipeline (
    .clk    (clk),
    .value  ({u_peak.in_re, u_peak.in_im, u_peak.part_aa, u_peak.part_ab, u_peak.part_ac,
              u_peak.part_bb, u_peak.part_bc, u_peak.part_cc, u_peak.half_upper, u_peak.half_lower,
              u_peak.square_re, u_peak.square_im, u_peak.metric, u_peak.in_valid, u_peak.part_valid,
              u_peak.half_valid, u_peak.square_valid, u_peak.metric_valid}),
    .needed (peak_needed)
  );

  register_duty_count #(.NAME("u_peak.maximum"), .WIDTH(75)) u_peak_maximum (
    .clk    (clk),
    .value  ({u_peak.peak_metric, u_peak.peak_timing, u_peak.peak_nid2, u_peak.lag, u_peak.sector,
              u_peak.srch_done}),
    .needed (peak_needed)
  );

  // row copy and residual
  logic subtract_needed;

  assign subtract_needed = u_subtract.copy_start || u_subtract.resid_start || u_subtract.copying
                           || (|u_subtract.copy_valid) || u_subtract.resid_state != 2'd0
                           || u_subtract.ahead_fire || u_subtract.read_fire || (|u_subtract.flow_valid)
                           || u_subtract.resid_done;

  register_duty_count #(.NAME("u_subtract.limits"), .WIDTH(44)) u_limits (
    .clk    (clk),
    .value  ({u_subtract.primary_low, u_subtract.primary_high, u_subtract.secondary_low,
              u_subtract.secondary_high}),
    .needed (subtract_needed)
  );

  register_duty_count #(.NAME("u_subtract.walk"), .WIDTH(47)) u_walk (
    .clk    (clk),
    .value  ({u_subtract.word, u_subtract.last_word, u_subtract.span_low, u_subtract.span_high,
              u_subtract.resid_state, u_subtract.drain}),
    .needed (subtract_needed)
  );

  register_duty_count #(.NAME("u_subtract.flow"), .WIDTH(87)) u_flow (
    .clk    (clk),
    .value  ({u_subtract.ahead_fire, u_subtract.ahead_word, u_subtract.ahead_in_span,
              u_subtract.read_fire, u_subtract.read_word, u_subtract.read_in_span,
              u_subtract.flow_valid, u_subtract.flow_word, u_subtract.flow_in_span,
              u_subtract.sub_rd_en, u_subtract.sub_rd_sec, u_subtract.sub_rd_pos, u_subtract.resid_done}),
    .needed (subtract_needed)
  );

  register_duty_count #(.NAME("u_subtract.result"), .WIDTH(64)) u_result (
    .clk (clk), .value (u_subtract.result), .needed (subtract_needed));

  register_duty_count #(.NAME("u_subtract.copy"), .WIDTH(37)) u_copy (
    .clk    (clk),
    .value  ({u_subtract.copying, u_subtract.copy_row, u_subtract.copy_valid, u_subtract.copy_addr,
              u_subtract.set_q}),
    .needed (subtract_needed)
  );

  // sequencer, by the states that load each group
  logic [3:0] seq_state;
  logic       seq_config;
  logic       seq_timing;
  logic       seq_report;
  logic       seq_busy;

  assign seq_state = u_seq.state;
  assign seq_config = seq_state == 4'd1 || seq_state == 4'd2;
  assign seq_timing = u_seq.srch_start || seq_state == 4'd5 || seq_state == 4'd6 || seq_state == 4'd7;
  assign seq_report = seq_state == 4'd8 || seq_state == 4'd9 || seq_state == 4'd10 || seq_state == 4'd13;
  assign seq_busy = seq_state != 4'd0 || u_seq.cmd_avail;

  register_duty_count #(.NAME("u_seq.configuration"), .WIDTH(102)) u_seq_config (
    .clk    (clk),
    .value  ({u_seq.body0, u_seq.body1, u_seq.cfg_passes_m1, u_seq.cfg_threshold, u_seq.win_passes_m1,
              u_seq.win_threshold}),
    .needed (seq_config)
  );

  register_duty_count #(.NAME("u_seq.pass_cycles"), .WIDTH(64)) u_seq_timing (
    .clk (clk), .value ({u_seq.pass_cycles, u_seq.result_cycles}), .needed (seq_timing));

  register_duty_count #(.NAME("u_seq.report"), .WIDTH(42)) u_seq_report (
    .clk (clk), .value ({u_seq.rpt_word, u_seq.cell_id}), .needed (seq_report));

  register_duty_count #(.NAME("u_seq.control"), .WIDTH(68)) u_seq_control (
    .clk    (clk),
    .value  ({u_seq.state, u_seq.kind, u_seq.body_left, u_seq.body_first, u_seq.pass, u_seq.found,
              u_seq.push_result, u_seq.push_drop, u_seq.push_index, u_seq.read_set, u_seq.rb_row,
              u_seq.rb_wait, u_seq.rb_issue, u_seq.window_closed, u_seq.rpt_push, u_seq.cap_start,
              u_seq.srch_start, u_seq.srch_set, u_seq.canc_start, u_seq.canc_set, u_seq.status_bad,
              u_seq.windows_done}),
    .needed (seq_busy)
  );

  // capture
  logic capture_open;

  assign capture_open = u_capture.smp_ready || (|u_capture.write_macro) || u_capture.closing;

  register_duty_count #(.NAME("u_capture.pair"), .WIDTH(104)) u_capture_pair (
    .clk    (clk),
    .value  ({u_capture.even_sample, u_capture.write_row, u_capture.write_word}),
    .needed (capture_open)
  );

  register_duty_count #(.NAME("u_capture.control"), .WIDTH(19)) u_capture_control (
    .clk    (clk),
    .value  ({u_capture.count, u_capture.last, u_capture.smp_ready, u_capture.closing, u_capture.cap_done,
              u_capture.write_macro}),
    .needed (capture_open)
  );

  // link, main clock side
  register_duty_count #(.NAME("u_link.u_rpt_fifo.store"), .WIDTH(256)) u_rpt_store (
    .clk    (clk),
    .value  ({u_link.u_rpt_fifo.store[0], u_link.u_rpt_fifo.store[1], u_link.u_rpt_fifo.store[2],
              u_link.u_rpt_fifo.store[3], u_link.u_rpt_fifo.store[4], u_link.u_rpt_fifo.store[5],
              u_link.u_rpt_fifo.store[6], u_link.u_rpt_fifo.store[7]}),
    .needed (u_link.u_rpt_fifo.write)
  );

  register_duty_count #(.NAME("u_link.u_cmd_fifo.rd_data"), .WIDTH(32)) u_cmd_read (
    .clk (clk), .value (u_link.u_cmd_fifo.rd_data), .needed (u_link.u_cmd_fifo.load));

  // link, fabric clock side, counted in fab_clk cycles
  register_duty_count #(.NAME("u_link.u_cmd_fifo.store@fab_clk"), .WIDTH(256)) u_cmd_store (
    .clk    (fab_clk),
    .value  ({u_link.u_cmd_fifo.store[0], u_link.u_cmd_fifo.store[1], u_link.u_cmd_fifo.store[2],
              u_link.u_cmd_fifo.store[3], u_link.u_cmd_fifo.store[4], u_link.u_cmd_fifo.store[5],
              u_link.u_cmd_fifo.store[6], u_link.u_cmd_fifo.store[7]}),
    .needed (u_link.u_cmd_fifo.write)
  );

  register_duty_count #(.NAME("u_link.u_rpt_fifo.rd_data@fab_clk"), .WIDTH(32)) u_rpt_read (
    .clk (fab_clk), .value (u_link.u_rpt_fifo.rd_data), .needed (u_link.u_rpt_fifo.load));

  register_duty_count #(.NAME("u_link.rpt_data@fab_clk"), .WIDTH(32)) u_rpt_data (
    .clk (fab_clk), .value (u_link.rpt_data), .needed (u_link.send));

  // main reset, for the cycles in which every gate must be open
  register_duty_count #(.NAME("main_reset"), .WIDTH(1)) u_main_reset (
    .clk (clk), .value (main_rst_n), .needed (!main_rst_n));

endmodule

bind ncs register_duty_probe u_register_duty (
  .clk        (clk),
  .fab_clk    (fab_clk),
  .main_rst_n (main_rst_n)
);
