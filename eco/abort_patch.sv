// ABORT logic of release 1.2 on release 1.1's netlist.
//
// The patch takes register values from the flops' QN pins and the former next
// state of each changed register from its D net, and gives the new next state.
// Each output equals release 1.1's next state except where the ABORT rules of
// the patched sequencer and capture differ, so the ECO adds logic in front of
// the flops and changes nothing behind them.

module ncs_abort_patch (
  // register outputs
  input  logic [3:0]  state_qn,
  input  logic [2:0]  kind_qn,
  input  logic [2:0]  push_index_qn,
  input  logic        push_result_qn,
  input  logic        found_qn,
  input  logic [1:0]  pass_qn,
  input  logic [1:0]  win_passes_m1_qn,
  input  logic        status_bad_qn,
  input  logic        cap_cut_qn,
  input  logic        win_cut_qn,
  input  logic        ack_pushed_qn,
  input  logic        cmd_avail_qn,
  input  logic [7:0]  cmd_type_qn,
  input  logic [15:0] cmd_length_qn,
  input  logic        stretch_qn,
  input  logic        hold_qn,

  // reset terms
  input  logic        main_sync_n,
  input  logic        main_fifo_sync_n,
  input  logic        test_mode,

  // release 1.1 next states
  input  logic [3:0]  state_d,
  input  logic        srch_start_d,
  input  logic        kind0_d,
  input  logic        kind2_d,
  input  logic        status_bad_d,
  input  logic        rpt_push_d,
  input  logic        rpt_word0_d,
  input  logic        rpt_word1_d,
  input  logic        rpt_word24_d,
  input  logic        rpt_word25_d,
  input  logic        rpt_word26_d,
  input  logic        smp_ready_d,

  // release 1.2 next states
  output logic [3:0]  state_next,
  output logic        srch_start_next,
  output logic        kind0_next,
  output logic        kind2_next,
  output logic        status_bad_next,
  output logic        rpt_word0_next,
  output logic        rpt_word1_next,
  output logic        rpt_word24_next,
  output logic        rpt_word25_next,
  output logic        rpt_word26_next,
  output logic        smp_ready_next,
  output logic        cap_cut_next,
  output logic        win_cut_next,
  output logic        ack_pushed_next
);

  // sequencer states and command kinds of the RTL
  localparam logic [3:0] S_IDLE    = 4'd0;
  localparam logic [3:0] S_EXEC    = 4'd2;
  localparam logic [3:0] S_CAPTURE = 4'd4;
  localparam logic [3:0] S_PUSH    = 4'd9;
  localparam logic [2:0] K_START   = 3'd2;
  localparam logic [2:0] K_ABORT   = 3'd5;

  logic [3:0] state;
  logic [2:0] kind;
  logic [2:0] push_index;
  logic [1:0] pass;
  logic [1:0] win_passes_m1;
  logic       rst_n;
  logic       fab_in_reset;
  logic       head_abort;
  logic       push_end;
  logic       cut_capture;
  logic       cut_window;
  logic       cut;
  logic       ack;
  logic       ack_header;
  logic       ack_body;
  logic       cut_clear;

  assign state = ~state_qn;
  assign kind = ~kind_qn;
  assign push_index = ~push_index_qn;
  assign pass = ~pass_qn;
  assign win_passes_m1 = ~win_passes_m1_qn;

  // the sequencer's synchronous reset, as the top derives it, and the report
  // FIFO's write-side reset, as the link derives it
  assign rst_n = main_sync_n & (~stretch_qn | test_mode);
  assign fab_in_reset = !(main_fifo_sync_n & (~hold_qn | test_mode));

  // ABORT at the head of the command FIFO
  assign head_abort = ~cmd_avail_qn && ~cmd_type_qn == 8'h05 && ~cmd_length_qn == 16'd0;

  // cuts
  assign push_end = push_index == (~push_result_qn ? 3'd5 : 3'd1);
  assign cut_capture = state == S_CAPTURE && head_abort;
  assign cut_window = state == S_PUSH && push_end && ~push_result_qn && ~found_qn
                      && pass != win_passes_m1 && head_abort;
  assign cut = cut_capture || cut_window;

  assign state_next = cut ? 4'd0 : state_d;
  assign srch_start_next = srch_start_d && !cut;
  assign smp_ready_next = smp_ready_d && !cut_capture;

  // ABORT decodes as its own kind
  assign kind0_next = kind0_d || (rst_n && state == S_IDLE && head_abort);
  assign kind2_next = kind2_d || (rst_n && state == S_IDLE && head_abort);

  // an ABORT leaves the bad-command flag as it is
  assign status_bad_next = (rst_n && state == S_EXEC && kind == K_ABORT) ? ~status_bad_qn : status_bad_d;

  // ACK words in place of the sequencer's STATUS words
  assign ack = state == S_PUSH && push_result_qn && kind == K_ABORT && rpt_push_d;
  assign ack_header = ack && push_index == 3'd0;
  assign ack_body = ack && push_index != 3'd0;

  assign rpt_word24_next = rpt_word24_d && !ack_header;
  assign rpt_word25_next = rpt_word25_d && !ack_header;
  assign rpt_word26_next = rpt_word26_d || ack_header;
  assign rpt_word0_next = ack_body ? ~cap_cut_qn : rpt_word0_d;
  assign rpt_word1_next = rpt_word1_d || (ack_body && ~win_cut_qn);

  // cut flags, cleared once the ACK's body has entered the report FIFO, and
  // by a START
  assign ack_pushed_next = ack_body;
  assign cut_clear = (~ack_pushed_qn && !fab_in_reset) || (state == S_EXEC && kind == K_START);

  assign cap_cut_next = rst_n && (cut_capture || (~cap_cut_qn && !cut_clear));
  assign win_cut_next = rst_n && (cut_window || (~win_cut_qn && !cut_clear));

endmodule
