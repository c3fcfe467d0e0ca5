// Pass sequencer and packet decode and encode.
//
// Commands are taken from the command FIFO one at a time and executed in order.
// START captures a window and runs its passes: search, threshold test, and when
// a cell is found, cancellation into the other set, then one RESULT packet per
// pass. READ sends a set row by row. Report packets are pushed only when the
// report FIFO has room for the whole packet (or for half a row), and they are
// dropped while the fabric is in reset.

module ncs_seq
  import ncs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // link
  input  logic [31:0]            cmd_word,
  input  logic                   cmd_avail,
  output logic                   cmd_take,
  output logic [31:0]            rpt_word,
  output logic                   rpt_push,
  input  logic [3:0]             rpt_space,
  input  logic                   fab_in_reset,

  // capture
  output logic                   cap_start,
  input  logic                   cap_done,

  // primary search
  output logic                   srch_start,
  output logic                   srch_set,
  input  logic                   srch_done,
  input  logic [9:0]             peak_timing,
  input  logic [1:0]             peak_nid2,
  input  logic [49:0]            peak_metric,

  // cancellation
  output logic                   canc_start,
  output logic                   canc_set,
  input  logic                   canc_done,
  input  logic [8:0]             sss_nid1,
  input  logic [38:0]            sss_metric,
  input  logic                   sss_low_gain,

  // read-back
  output win_req_t [1:0][3:0]    rb_req,
  input  logic [1:0][3:0][63:0]  win_rd
);

  typedef enum logic [3:0] {
    S_IDLE,
    S_BODY,
    S_EXEC,
    S_STATUS,
    S_CAPTURE,
    S_SEARCH,
    S_TEST,
    S_CANCEL,
    S_RESULT,
    S_PUSH,
    S_RB_HEAD,
    S_RB_REQ,
    S_RB_WAIT,
    S_RB_PUSH,
    S_RB_HALF
  } state_t;

  typedef enum logic [2:0] {
    K_BAD,
    K_CONFIG,
    K_START,
    K_READ,
    K_STATUS
  } kind_t;

  state_t        state;
  kind_t         kind;
  kind_t         header_kind;
  logic [15:0]   body_left;
  logic          body_first;
  logic [1:0]    body0;
  logic [31:0]   body1;

  logic [1:0]    cfg_passes_m1;
  logic [31:0]   cfg_threshold;
  logic [15:0]   windows_done;
  logic          window_closed;
  logic          status_bad;

  logic [1:0]    win_passes_m1;
  logic [31:0]   win_threshold;
  logic [1:0]    pass;
  logic          found;
  logic          found_now;
  logic [9:0]    cell_id;
  logic [31:0]   pass_cycles;
  logic [31:0]   result_cycles;

  logic          push_result;
  logic          push_drop;
  logic [2:0]    push_index;
  logic [2:0]    push_last;
  logic [31:0]   push_word;
  logic [3:0]    space_needed;
  logic          space_ok;

  logic          read_set;
  logic [7:0]    rb_row;
  logic [1:0]    rb_wait;
  logic [31:0]   rb_word;
  logic          rb_issue;

  // header decode
  always_comb begin
    header_kind = K_BAD;
    case (cmd_word[31:24])
      CMD_CONFIG: begin
        if (cmd_word[15:0] == CONFIG_LENGTH) begin
          header_kind = K_CONFIG;
        end
      end
      CMD_START: begin
        if (cmd_word[15:0] == START_LENGTH) begin
          header_kind = K_START;
        end
      end
      CMD_READ: begin
        if (cmd_word[15:0] == READ_LENGTH) begin
          header_kind = K_READ;
        end
      end
      CMD_STATUS: begin
        if (cmd_word[15:0] == STATUS_LENGTH) begin
          header_kind = K_STATUS;
        end
      end
      default: begin
        header_kind = K_BAD;
      end
    endcase
  end

  assign cmd_take = cmd_avail && (state == S_IDLE || state == S_BODY);

  // report room, counting a word still on its way into the FIFO
  always_comb begin
    case (state)
      S_STATUS:  space_needed = 4'd2;
      S_RESULT:  space_needed = 4'd6;
      S_RB_HEAD: space_needed = 4'd1;
      default:   space_needed = 4'd4;
    endcase
  end

  assign space_ok = {1'b0, rpt_space} >= {1'b0, space_needed} + {4'd0, rpt_push};

  // threshold test and cell identity
  assign found_now = peak_metric[49:18] >= win_threshold;

  always_ff @(posedge clk) begin
    cell_id <= {sss_nid1, 1'b0} + {1'b0, sss_nid1} + {8'd0, peak_nid2};
  end

  // packet words
  always_comb begin
    push_word = '0;
    if (push_result) begin
      case (push_index)
        3'd0: push_word = {RPT_RESULT, 6'd0, pass, RESULT_LENGTH};
        3'd1: push_word = {found, found ? cell_id : 10'd0, found ? sss_nid1 : 9'd0, peak_nid2, peak_timing};
        3'd2: push_word = peak_metric[31:0];
        3'd3: push_word = {found ? 13'($signed(sss_metric[38:32])) : 13'd0, found & sss_low_gain,
                           peak_metric[49:32]};
        3'd4: push_word = found ? sss_metric[31:0] : 32'd0;
        default: push_word = result_cycles;
      endcase
    end else begin
      case (push_index)
        3'd0: push_word = {RPT_STATUS, TAG_SEQUENCER, REPORT_STATUS_LENGTH};
        default: push_word = {windows_done, 10'd0, cfg_passes_m1, 3'b000, status_bad};
      endcase
    end
  end

  assign push_last = push_result ? 3'd5 : 3'd1;

  // command and pass control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      kind <= K_BAD;
      body_left <= '0;
      body_first <= 1'b0;
      cfg_passes_m1 <= 2'd3;
      cfg_threshold <= '0;
      status_bad <= 1'b0;
      win_passes_m1 <= 2'd3;
      win_threshold <= '0;
      pass <= '0;
      found <= 1'b0;
      push_result <= 1'b0;
      push_drop <= 1'b0;
      push_index <= '0;
      read_set <= 1'b0;
      rb_row <= '0;
      rb_wait <= '0;
      rb_issue <= 1'b0;
      window_closed <= 1'b0;
      rpt_push <= 1'b0;
      cap_start <= 1'b0;
      srch_start <= 1'b0;
      srch_set <= 1'b0;
      canc_start <= 1'b0;
      canc_set <= 1'b0;
    end else begin
      rpt_push <= 1'b0;
      cap_start <= 1'b0;
      srch_start <= 1'b0;
      canc_start <= 1'b0;
      rb_issue <= 1'b0;
      window_closed <= 1'b0;

      // A register that two arms of the case load and the rest hold takes one
      // of its loads here, ahead of the case. Otherwise the reference for the
      // equivalence check holds an x under the register's enable.
      if (state == S_IDLE && cmd_avail) begin
        body_left <= cmd_word[15:0];
        body_first <= 1'b1;
      end
      if (state == S_CAPTURE && cap_done) begin
        pass <= '0;
        srch_set <= 1'b0;
      end
      if (state == S_RESULT) begin
        push_result <= 1'b1;
        push_index <= '0;
        push_drop <= fab_in_reset;
      end
      if (state == S_RB_HEAD && !fab_in_reset && space_ok) begin
        rpt_word <= {RPT_SAMPLES, 7'd0, read_set, SAMPLES_LENGTH};
        rb_row <= '0;
      end
      if (state == S_RB_WAIT) begin
        rb_wait <= rb_wait + 1'b1;
      end

      case (state)
        S_IDLE: begin
          if (cmd_avail) begin
            kind <= header_kind;
            state <= (cmd_word[15:0] == '0) ? S_EXEC : S_BODY;
          end
        end

        // The body of a cut command never arrives after a fabric reset.
        S_BODY: begin
          if (fab_in_reset) begin
            state <= S_IDLE;
          end else if (cmd_avail) begin
            body_first <= 1'b0;
            if (body_first) begin
              body0 <= cmd_word[1:0];
            end else begin
              body1 <= cmd_word;
            end
            body_left <= body_left - 1'b1;
            if (body_left == 16'd1) begin
              state <= S_EXEC;
            end
          end
        end

        S_EXEC: begin
          case (kind)
            K_CONFIG: begin
              cfg_passes_m1 <= body0;
              cfg_threshold <= body1;
              state <= S_IDLE;
            end
            K_START: begin
              win_passes_m1 <= cfg_passes_m1;
              win_threshold <= cfg_threshold;
              cap_start <= 1'b1;
              state <= S_CAPTURE;
            end
            K_READ: begin
              read_set <= body0[0];
              state <= S_RB_HEAD;
            end
            K_STATUS: begin
              status_bad <= 1'b0;
              state <= S_STATUS;
            end
            default: begin
              status_bad <= 1'b1;
              state <= S_STATUS;
            end
          endcase
        end

        S_STATUS: begin
          if (fab_in_reset) begin
            state <= S_IDLE;
          end else if (space_ok) begin
            push_result <= 1'b0;
            push_index <= '0;
            push_drop <= 1'b0;
            state <= S_PUSH;
          end
        end

        // window
        S_CAPTURE: begin
          if (cap_done) begin
            srch_start <= 1'b1;
            state <= S_SEARCH;
          end
        end

        S_SEARCH: begin
          if (srch_done) begin
            state <= S_TEST;
          end
        end

        S_TEST: begin
          found <= found_now;
          if (found_now) begin
            canc_start <= 1'b1;
            canc_set <= pass[0];
            state <= S_CANCEL;
          end else begin
            state <= S_RESULT;
          end
        end

        S_CANCEL: begin
          if (canc_done) begin
            state <= S_RESULT;
          end
        end

        S_RESULT: begin
          if (fab_in_reset || space_ok) begin
            state <= S_PUSH;
          end
        end

        // A packet that meets a fabric reset is dropped from there on.
        S_PUSH: begin
          if (!fab_in_reset && !push_drop) begin
            rpt_push <= 1'b1;
            rpt_word <= push_word;
          end
          if (fab_in_reset) begin
            push_drop <= 1'b1;
          end
          push_index <= push_index + 1'b1;
          if (push_index == push_last) begin
            if (!push_result) begin
              state <= S_IDLE;
            end else if (!found || pass == win_passes_m1) begin
              window_closed <= 1'b1;
              state <= S_IDLE;
            end else begin
              pass <= pass + 1'b1;
              srch_start <= 1'b1;
              srch_set <= !pass[0];
              state <= S_SEARCH;
            end
          end
        end

        // read-back
        S_RB_HEAD: begin
          if (fab_in_reset) begin
            state <= S_IDLE;
          end else if (space_ok) begin
            rpt_push <= 1'b1;
            state <= S_RB_REQ;
          end
        end

        S_RB_REQ: begin
          if (fab_in_reset) begin
            state <= S_IDLE;
          end else if (space_ok) begin
            rb_issue <= 1'b1;
            rb_wait <= '0;
            state <= S_RB_WAIT;
          end
        end

        // the row is in win_rd three cycles after its request
        S_RB_WAIT: begin
          push_index <= '0;
          if (fab_in_reset) begin
            state <= S_IDLE;
          end else if (rb_wait == 2'd3) begin
            state <= S_RB_PUSH;
          end
        end

        // a row goes out in two halves of four words
        S_RB_PUSH: begin
          push_index <= push_index + 1'b1;
          if (fab_in_reset) begin
            state <= S_IDLE;
          end else begin
            rpt_push <= 1'b1;
            rpt_word <= rb_word;
            if (push_index == 3'd3) begin
              state <= S_RB_HALF;
            end
            if (push_index == 3'd7) begin
              rb_row <= rb_row + 1'b1;
              state <= (rb_row == 8'd255) ? S_IDLE : S_RB_REQ;
            end
          end
        end

        S_RB_HALF: begin
          if (fab_in_reset) begin
            state <= S_IDLE;
          end else if (space_ok) begin
            state <= S_RB_PUSH;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // completed windows
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      windows_done <= '0;
    end else if (window_closed) begin
      windows_done <= windows_done + 1'b1;
    end
  end

  // pass cycle count
  // It stops when the result is ready, so a wait for room in the report FIFO
  // under back-pressure is not counted.
  logic result_ready;

  assign result_ready = (state == S_TEST && !found_now) || (state == S_CANCEL && canc_done);

  always_ff @(posedge clk) begin
    if (srch_start) begin
      pass_cycles <= 32'd1;
    end else begin
      pass_cycles <= pass_cycles + 1'b1;
    end
    if (result_ready) begin
      result_cycles <= pass_cycles + 1'b1;
    end
  end

  // read-back words
  // win_rd holds a row until the next access to its macros, and no other client
  // runs during a read-back, so the words are pushed straight from it.
  assign rb_word = win_rd[read_set][push_index[2:1]][push_index[0] * 32 +: 32];

  always_comb begin
    rb_req = '0;
    for (int m = 0; m < 4; m++) begin
      rb_req[read_set][m].ce = rb_issue;
      rb_req[read_set][m].addr = rb_issue ? rb_row : 8'd0;
    end
  end

endmodule
