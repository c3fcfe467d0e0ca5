// Cancellation transforms: both forward FFTs, the channel estimate and the
// regeneration of both sync symbols, in a store of two 256x32 macros. Work is issued
// as units of two cycles, a butterfly or a subcarrier each, into one datapath of two
// 17x17 multipliers that takes a unit's real rail in its first cycle and the
// imaginary rail in its second. A token follows each unit from its reads to its
// writes, and we start the row copy, the secondary search and the residual in turn.
module ncs_xform
  import ncs_pkg::*;
  import ncs_tables::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // cancellation step
  input  logic                   canc_start,
  input  logic                   canc_set,
  input  logic [9:0]             peak_timing,
  input  logic [1:0]             peak_nid2,
  output logic                   canc_done,

  // window, stage 1 reads of the searched set
  output win_req_t [1:0][3:0]    xf_req,
  input  logic [1:0][3:0][63:0]  win_rd,

  // secondary search
  output logic                   sss_start,
  output logic [1:0]             xf_nid2,
  output logic [37:0]            est_energy,
  input  logic                   sss_rd_en,
  input  logic [7:0]             sss_rd_pos,
  input  logic                   sss_done,
  input  logic [8:0]             sss_nid1,
  input  logic                   sss_low_gain,

  // subtractor
  output logic                   copy_start,
  output logic                   resid_start,
  output logic                   xf_set,
  output logic [9:0]             xf_timing,
  input  logic                   sub_rd_en,
  input  logic                   sub_rd_sec,
  input  logic [7:0]             sub_rd_pos,
  input  logic                   resid_done,

  // transform store read data, two consecutive positions
  output logic [1:0][31:0]       xf_pair
);

  // Idle units where the butterflies change between one macro and both macros, so
  // that the new reads never meet the writes still in flight.
  localparam logic [2:0]  DRAIN_UNITS = 3'd5;
  localparam logic [10:0] SSS_OFFSET  = 11'd548;

  // unit kinds
  localparam logic [1:0] KIND_WINDOW = 2'd0;
  localparam logic [1:0] KIND_SAME   = 2'd1;
  localparam logic [1:0] KIND_SPAN   = 2'd2;
  localparam logic [1:0] KIND_EST    = 2'd3;

  // datapath modes
  localparam logic [1:0] MODE_FWD = 2'd0;
  localparam logic [1:0] MODE_INV = 2'd1;
  localparam logic [1:0] MODE_SEP = 2'd2;
  localparam logic [1:0] MODE_EST = 2'd3;

  // sequence tables padded to powers of two, so that every index reads a defined bit
  localparam logic [127:0] X0_TABLE = {1'b0, SSS_X0};
  localparam logic [127:0] X1_TABLE = {1'b0, SSS_X1};
  localparam logic [3:0][127:0] PSS_TABLE = {128'd0, 1'b0, PSS_NEG[2], 1'b0, PSS_NEG[1], 1'b0, PSS_NEG[0]};

  localparam logic signed [16:0] GAIN_ONE  = 17'sd32768;
  localparam logic signed [16:0] GAIN_LOW  = 17'sd23170;

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_FORWARD,
    PHASE_ESTIMATE,
    PHASE_SEARCH,
    PHASE_REGEN,
    PHASE_RESIDUAL
  } phase_t;

  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic        inverse;
    logic        secondary;
    logic        first;
    logic        last;
    logic        copy_mark;
    logic        mu;
    logic [7:0]  au;
    logic [7:0]  av;
    logic        wmu;
    logic [7:0]  wau;
    logic [7:0]  wav;
    logic [10:0] su;
    logic [10:0] sv;
    logic [6:0]  k;
    logic        neg;
    logic        zero_u;
    logic        zero_v;
  } unit_t;

  // a unit on its way to the operand registers
  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic        inverse;
    logic        secondary;
    logic        first;
    logic        last;
    logic        mu;
    logic [2:0]  su;
    logic [2:0]  sv;
    logic        neg;
    logic        zero_u;
    logic        zero_v;
    logic        wmu;
    logic [7:0]  wau;
    logic [7:0]  wav;
  } front_t;

  // a unit waiting for its writes
  typedef struct packed {
    logic        valid;
    logic [1:0]  kind;
    logic        first;
    logic        last;
    logic        wmu;
    logic [7:0]  wau;
    logic [7:0]  wav;
  } back_t;

  function automatic logic [7:0] insert_zero(input logic [6:0] value, input logic [2:0] at);
    logic [7:0] wide;
    logic [7:0] low_mask;
    wide = {1'b0, value};
    low_mask = (8'd1 << at) - 8'd1;
    return ((wide & ~low_mask) << 1) | (wide & low_mask);
  endfunction

  function automatic logic [6:0] mod127(input logic [7:0] value);
    logic [7:0] less;
    less = value - 8'd127;
    return (value >= 8'd127) ? less[6:0] : value[6:0];
  endfunction

  function automatic logic [15:0] sat16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end
    if (value < -19'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [31:0] sat32(input logic signed [35:0] value);
    if (value > 36'sh0_7fff_ffff) begin
      return 32'h7fff_ffff;
    end else if (value < -36'sh0_8000_0000) begin
      return 32'h8000_0000;
    end else begin
      return value[31:0];
    end
  endfunction

  function automatic logic [31:0] window_sample(input logic [1:0][3:0][63:0] rd, input logic set,
                                                input logic [2:0] sample);
    logic [63:0] word;
    word = rd[set][sample[2:1]];
    return sample[0] ? word[63:32] : word[31:0];
  endfunction

  function automatic logic signed [16:0] signed_rail(input logic [15:0] rail, input logic neg,
                                                     input logic zero);
    logic signed [16:0] wide;
    wide = {rail[15], rail};
    if (zero) begin
      return '0;
    end
    return neg ? -wide : wide;
  endfunction

  // clock gate
  logic   gclk;
  logic   gate_enable;
  phase_t phase;

  assign gate_enable = phase != PHASE_IDLE || canc_start || canc_done || !rst_n;

  ncs_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // step control
  logic        beat;
  logic        issuing;
  logic        inverse;
  logic [2:0]  stage;
  logic        secondary;
  logic [6:0]  index;
  logic [2:0]  gap;
  logic        copy_sent;
  logic [10:0] base_primary;
  logic [10:0] base_secondary;
  logic [5:0]  m0;
  logic [6:0]  m1;
  logic        gain_low;
  logic        a_valid;
  unit_t       issue;
  front_t      front [1:2];
  back_t       back [3:6];
  logic        pending;

  logic [1:0]  peak_nid2_q;

  assign xf_nid2 = peak_nid2_q;

  always_comb begin
    pending = issuing || a_valid || issue.valid || front[1].valid || front[2].valid;
    for (int j = 3; j <= 6; j++) begin
      pending = pending || back[j].valid;
    end
  end

  // secondary search offsets of the winner
  logic [1:0] group;
  logic [8:0] m1_wide;
  logic [5:0] m0_next;

  always_comb begin
    group = (sss_nid1 >= 9'd224) ? 2'd2 : (sss_nid1 >= 9'd112) ? 2'd1 : 2'd0;
    m1_wide = sss_nid1 - 9'd112 * group;
    m0_next = 6'd15 * group + 6'd5 * peak_nid2_q;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      phase <= PHASE_IDLE;
      beat <= 1'b0;
      issuing <= 1'b0;
      inverse <= 1'b0;
      stage <= '0;
      secondary <= 1'b0;
      index <= '0;
      gap <= '0;
      copy_sent <= 1'b0;
      canc_done <= 1'b0;
      sss_start <= 1'b0;
      copy_start <= 1'b0;
      resid_start <= 1'b0;
    end else begin
      canc_done <= 1'b0;
      sss_start <= 1'b0;
      copy_start <= 1'b0;
      resid_start <= 1'b0;

      beat <= (phase == PHASE_FORWARD || phase == PHASE_ESTIMATE || phase == PHASE_REGEN) && !beat;

      // unit counters
      if (issuing && beat) begin
        if (gap != '0) begin
          gap <= gap - 3'd1;
        end else if (index != 7'd127) begin
          index <= index + 7'd1;
        end else begin
          index <= '0;
          if (phase == PHASE_ESTIMATE) begin
            issuing <= 1'b0;
          end else if (!inverse) begin
            if (!secondary) begin
              secondary <= 1'b1;
            end else if (stage == 3'd7) begin
              issuing <= 1'b0;
            end else begin
              secondary <= 1'b0;
              stage <= stage + 3'd1;
              if (stage == 3'd6) begin
                gap <= DRAIN_UNITS;
              end
            end
          end else begin
            if (secondary) begin
              secondary <= 1'b0;
            end else if (stage == 3'd7) begin
              issuing <= 1'b0;
            end else begin
              secondary <= 1'b1;
              stage <= stage + 3'd1;
              if (stage == 3'd0) begin
                gap <= DRAIN_UNITS;
              end
            end
          end
        end
      end

      // row copy once stage 1 has read the window for the last time
      if (phase == PHASE_FORWARD && !beat && issue.valid && issue.copy_mark && !copy_sent) begin
        copy_start <= 1'b1;
        copy_sent <= 1'b1;
      end

      // Set here rather than in its arm, because a register that two arms load
      // leaves an x in the reference for the equivalence check.
      if (phase == PHASE_SEARCH && sss_done) begin
        inverse <= 1'b1;
      end

      case (phase)
        PHASE_IDLE: begin
          if (canc_start) begin
            phase <= PHASE_FORWARD;
            issuing <= 1'b1;
            inverse <= 1'b0;
            stage <= '0;
            secondary <= 1'b0;
            index <= '0;
            gap <= '0;
            copy_sent <= 1'b0;
          end
        end
        PHASE_FORWARD: begin
          if (!pending) begin
            phase <= PHASE_ESTIMATE;
            beat <= 1'b0;
            issuing <= 1'b1;
            index <= '0;
          end
        end
        PHASE_ESTIMATE: begin
          if (!pending) begin
            phase <= PHASE_SEARCH;
            sss_start <= 1'b1;
          end
        end
        PHASE_SEARCH: begin
          if (sss_done) begin
            phase <= PHASE_REGEN;
            issuing <= 1'b1;
            stage <= '0;
            secondary <= 1'b1;
            index <= '0;
            gap <= '0;
          end
        end
        PHASE_REGEN: begin
          if (!pending) begin
            phase <= PHASE_RESIDUAL;
            resid_start <= 1'b1;
          end
        end
        PHASE_RESIDUAL: begin
          if (resid_done) begin
            phase <= PHASE_IDLE;
            canc_done <= 1'b1;
          end
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // step inputs, held for the whole step
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      xf_set <= 1'b0;
      xf_timing <= '0;
      peak_nid2_q <= '0;
    end else if (phase == PHASE_IDLE && canc_start) begin
      xf_set <= canc_set;
      xf_timing <= peak_timing;
      peak_nid2_q <= peak_nid2;
      base_primary <= {1'b0, peak_timing};
      base_secondary <= {1'b0, peak_timing} + SSS_OFFSET;
    end
    if (phase == PHASE_SEARCH && sss_done) begin
      m0 <= m0_next;
      m1 <= m1_wide[6:0];
      gain_low <= sss_low_gain;
    end
  end

  // unit issue, stage A: the counters and the sequence indices of the unit
  logic       a_estimate;
  logic       a_inverse;
  logic [2:0] a_stage;
  logic       a_secondary;
  logic [6:0] a_index;
  logic [6:0] a_n;
  logic [6:0] a_idx0;
  logic [6:0] a_idx1;
  logic       a_use_ds;
  logic [6:0] order;
  logic [6:0] sign_n;
  logic [7:0] sum0;
  logic [7:0] sum1;

  // subcarrier of the one bin of a stage 1 regeneration butterfly that can be nonzero
  always_comb begin
    order = secondary ? (index ^ 7'd1) : index;
    if (phase == PHASE_ESTIMATE) begin
      sign_n = index;
    end else begin
      sign_n = {!order[0], order[1], order[2], order[3], order[4], order[5], order[6]};
    end
    sum0 = {1'b0, sign_n} + {2'b00, m0};
    sum1 = {1'b0, sign_n} + {1'b0, m1};
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= issuing && gap == '0;
    end
  end

  always_ff @(posedge gclk) begin
    a_estimate <= phase == PHASE_ESTIMATE;
    a_inverse <= inverse;
    a_stage <= stage;
    a_secondary <= secondary;
    a_index <= index;
    a_n <= (sign_n == 7'd127) ? 7'd0 : sign_n;
    a_idx0 <= mod127(sum0);
    a_idx1 <= mod127(sum1);
    a_use_ds <= phase == PHASE_REGEN && secondary;
  end

  // unit issue, stage B: positions, addresses and sequence signs
  unit_t      b_unit;
  logic [2:0] span_log;
  logic [6:0] b_order;
  logic [7:0] pos_u;
  logic [7:0] pos_v;
  logic       read_secondary;
  logic [6:0] rev_word;
  logic [6:0] twiddle_k;

  // The secondary region takes its butterflies in swapped pairs. Consecutive units
  // then alternate macros in both regions, and a unit's writes, five units later, never
  // meet the reads of the unit issued with them.
  always_comb begin
    span_log = a_inverse ? a_stage : 3'd7 - a_stage;
    b_order = a_secondary ? (a_index ^ 7'd1) : a_index;
    pos_u = insert_zero(b_order, span_log);
    pos_v = pos_u | (8'd1 << span_log);
    read_secondary = a_secondary && !(a_inverse && a_stage == 3'd0);
    rev_word = {a_index[0], a_index[1], a_index[2], a_index[3], a_index[4], a_index[5], !a_index[6]};

    b_unit = '0;
    b_unit.valid = a_valid;
    b_unit.inverse = a_inverse;
    b_unit.secondary = a_secondary;
    b_unit.first = a_index == 7'd0;
    b_unit.last = a_index == 7'd127;
    b_unit.copy_mark = !a_inverse && a_stage == 3'd1 && !a_secondary && a_index == 7'd0;
    if (a_estimate) begin
      b_unit.kind = KIND_EST;
      b_unit.mu = !a_index[6];
      b_unit.au = {1'b0, rev_word};
      b_unit.av = {1'b1, rev_word};
      b_unit.wmu = !a_index[6];
      b_unit.wau = {1'b0, rev_word};
      b_unit.wav = {1'b1, rev_word};
    end else begin
      if (!a_inverse && a_stage == 3'd0) begin
        b_unit.kind = KIND_WINDOW;
      end else if (span_log == 3'd0) begin
        b_unit.kind = KIND_SPAN;
      end else begin
        b_unit.kind = KIND_SAME;
      end
      b_unit.mu = read_secondary ^ pos_u[0];
      b_unit.au = {read_secondary, pos_u[7:1]};
      b_unit.av = {read_secondary, pos_v[7:1]};
      b_unit.wmu = a_secondary ^ pos_u[0];
      b_unit.wau = {a_secondary, pos_u[7:1]};
      b_unit.wav = {a_secondary, pos_v[7:1]};
    end
    b_unit.su = (a_secondary ? base_secondary : base_primary) + {3'd0, pos_u};
    b_unit.sv = b_unit.su + 11'd128;
    b_unit.k = b_order << (3'd7 - span_log);
    b_unit.zero_u = b_order[0] || b_order[6:1] == 6'h3f;
    b_unit.zero_v = !b_order[0];
    if (a_use_ds) begin
      b_unit.neg = X0_TABLE[a_idx0] ^ X1_TABLE[a_idx1];
    end else begin
      b_unit.neg = PSS_TABLE[peak_nid2_q][a_n];
    end
  end

  always_ff @(posedge gclk) begin
    if (beat) begin
      issue <= b_unit;
      front[1] <= '{issue.valid, issue.kind, issue.inverse, issue.secondary, issue.first, issue.last,
                    issue.mu, issue.su[2:0], issue.sv[2:0], issue.neg, issue.zero_u, issue.zero_v,
                    issue.wmu, issue.wau, issue.wav};
      front[2] <= front[1];
      back[3] <= '{front[2].valid, front[2].kind, front[2].first, front[2].last, front[2].wmu,
                   front[2].wau, front[2].wav};
      for (int j = 4; j <= 6; j++) begin
        back[j] <= back[j - 1];
      end
      twiddle_k <= issue.k;
    end
    if (!rst_n) begin
      issue.valid <= 1'b0;
      front[1].valid <= 1'b0;
      front[2].valid <= 1'b0;
      for (int j = 3; j <= 6; j++) begin
        back[j].valid <= 1'b0;
      end
    end
  end

  // window reads of forward stage 1
  always_comb begin
    logic [10:0] sample;
    xf_req = '0;
    sample = beat ? issue.sv : issue.su;
    if (issue.valid && issue.kind == KIND_WINDOW) begin
      for (int m = 0; m < 4; m++) begin
        if (sample[2:1] == 2'(m)) begin
          xf_req[xf_set][m].ce = 1'b1;
          xf_req[xf_set][m].addr = sample[10:3];
        end
      end
    end
  end

  // transform store
  logic [1:0]       st_ce;
  logic [1:0]       st_we;
  logic [1:0][7:0]  st_addr;
  logic [1:0][31:0] st_wd;
  logic [1:0][31:0] st_rd;
  logic [1:0][31:0] rd_q;

  ncs_sram_256x32 u_store0 (
    .clk  (gclk),
    .ce   (st_ce[0]),
    .we   (st_we[0]),
    .addr (st_addr[0]),
    .wd   (st_wd[0]),
    .rd   (st_rd[0])
  );

  ncs_sram_256x32 u_store1 (
    .clk  (gclk),
    .ce   (st_ce[1]),
    .we   (st_we[1]),
    .addr (st_addr[1]),
    .wd   (st_wd[1]),
    .rd   (st_rd[1])
  );

  // store requests
  logic [1:0]       req_ce;
  logic [1:0]       req_we;
  logic [1:0][7:0]  req_addr;
  logic [1:0][31:0] req_wd;
  logic [31:0]      word0;
  logic [31:0]      word1;
  logic [31:0]      word_hold;
  logic [31:0]      est_h_word;
  logic [31:0]      est_e_word;
  logic             pair_en;
  logic             pair_sec;
  logic [7:0]       pair_pos;
  logic [7:0]       pair_next;
  logic             pair_macro;
  logic [2:0]       pair_macro_d;

  always_comb begin
    pair_en = sss_rd_en || sub_rd_en;
    pair_sec = sss_rd_en || sub_rd_sec;
    pair_pos = sss_rd_en ? sss_rd_pos : sub_rd_pos;
    pair_next = pair_pos + 8'd1;
    pair_macro = pair_sec ^ pair_pos[0];
  end

  always_comb begin
    req_ce = '0;
    req_we = '0;
    req_addr = '0;
    req_wd = '0;
    for (int m = 0; m < 2; m++) begin
      // unit reads
      if (issue.valid && issue.kind == KIND_SAME && issue.mu == 1'(m)) begin
        req_ce[m] = 1'b1;
        req_addr[m] = beat ? issue.av : issue.au;
      end
      if (issue.valid && (issue.kind == KIND_SPAN || issue.kind == KIND_EST) && beat) begin
        req_ce[m] = 1'b1;
        req_addr[m] = (issue.mu == 1'(m)) ? issue.au : issue.av;
      end

      // unit writes
      if (back[5].valid && (back[5].kind == KIND_WINDOW || back[5].kind == KIND_SAME)
          && back[5].wmu == 1'(m)) begin
        req_ce[m] = 1'b1;
        req_we[m] = 1'b1;
        req_addr[m] = beat ? back[5].wav : back[5].wau;
        req_wd[m] = beat ? word_hold : word0;
      end
      if (back[5].valid && back[5].kind == KIND_SPAN && !beat) begin
        req_ce[m] = 1'b1;
        req_we[m] = 1'b1;
        req_addr[m] = (back[5].wmu == 1'(m)) ? back[5].wau : back[5].wav;
        req_wd[m] = (back[5].wmu == 1'(m)) ? word0 : word1;
      end
      if (back[6].valid && back[6].kind == KIND_EST && !back[6].last && !beat) begin
        req_ce[m] = 1'b1;
        req_we[m] = 1'b1;
        req_addr[m] = (back[6].wmu == 1'(m)) ? back[6].wau : back[6].wav;
        req_wd[m] = (back[6].wmu == 1'(m)) ? est_h_word : est_e_word;
      end

      // pair reads of the secondary search and the subtractor
      if (pair_en) begin
        req_ce[m] = 1'b1;
        req_addr[m] = (pair_macro == 1'(m)) ? {pair_sec, pair_pos[7:1]} : {pair_sec, pair_next[7:1]};
      end
    end
  end

  // a macro takes at most one of these requests a cycle
  logic [1:0][5:0] claims;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      claims[m][0] = issue.valid && issue.kind == KIND_SAME && issue.mu == 1'(m);
      claims[m][1] = issue.valid && (issue.kind == KIND_SPAN || issue.kind == KIND_EST) && beat;
      claims[m][2] = back[5].valid && (back[5].kind == KIND_WINDOW || back[5].kind == KIND_SAME)
                     && back[5].wmu == 1'(m);
      claims[m][3] = back[5].valid && back[5].kind == KIND_SPAN && !beat;
      claims[m][4] = back[6].valid && back[6].kind == KIND_EST && !back[6].last && !beat;
      claims[m][5] = pair_en;
    end
  end

  store_one_request: assert property (@(posedge gclk) disable iff (!rst_n)
    (claims[0] & (claims[0] - 6'd1)) == '0 && (claims[1] & (claims[1] - 6'd1)) == '0);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      st_ce <= '0;
      st_we <= '0;
    end else begin
      st_ce <= req_ce;
      st_we <= req_we;
    end
  end

  always_ff @(posedge gclk) begin
    st_addr <= req_addr;
    st_wd <= req_wd;
    rd_q <= st_rd;
    pair_macro_d <= {pair_macro_d[1:0], pair_macro};
  end

  // pair read data leaves from a register: a read requested in cycle t is here in t + 4
  always_ff @(posedge gclk) begin
    xf_pair[0] <= rd_q[pair_macro_d[2]];
    xf_pair[1] <= rd_q[!pair_macro_d[2]];
  end

  // operands
  logic [31:0]        hold_u;
  logic [31:0]        u_word;
  logic [31:0]        v_word;
  logic signed [16:0] tw_re;
  logic signed [16:0] tw_im;

  // twiddle and u operand, loaded every cycle and used at the operand registers
  always_ff @(posedge gclk) begin
    tw_re <= TWIDDLE_RE[twiddle_k];
    tw_im <= TWIDDLE_IM[twiddle_k];
    if (front[1].kind == KIND_WINDOW) begin
      hold_u <= window_sample(win_rd, xf_set, front[1].su);
    end else begin
      hold_u <= rd_q[front[1].mu];
    end
  end

  always_comb begin
    if (front[2].kind == KIND_SPAN) begin
      u_word = rd_q[front[2].mu];
    end else begin
      u_word = hold_u;
    end
    if (front[2].kind == KIND_WINDOW) begin
      v_word = window_sample(win_rd, xf_set, front[2].sv);
    end else if (front[2].kind == KIND_SAME) begin
      v_word = rd_q[front[2].mu];
    end else begin
      v_word = rd_q[!front[2].mu];
    end
  end

  // estimate: G, its three-tap smoothing to H, and the delayed secondary bins
  logic signed [16:0] g_new_re;
  logic signed [16:0] g_new_im;
  logic signed [16:0] g_a_re;
  logic signed [16:0] g_a_im;
  logic signed [16:0] g_b_re;
  logic signed [16:0] g_b_im;
  logic signed [18:0] smooth_re;
  logic signed [18:0] smooth_im;
  logic [31:0]        ys_new;
  logic [31:0]        ys_old;
  logic signed [18:0] h_biased_re;
  logic signed [18:0] h_biased_im;
  logic [15:0]        h_re;
  logic [15:0]        h_im;
  logic [1:0][31:0]   h_delay;
  logic               est_g_load;
  logic               est_smooth;
  logic               est_op_load;

  assign est_g_load = front[2].valid && front[2].kind == KIND_EST && !beat;
  assign est_smooth = front[2].valid && front[2].kind == KIND_EST && beat;
  assign est_op_load = back[3].valid && back[3].kind == KIND_EST && !back[3].first && !beat;

  always_ff @(posedge gclk) begin
    if (est_g_load) begin
      if (!front[2].last) begin
        g_new_re <= signed_rail(rd_q[front[2].mu][15:0], front[2].neg, 1'b0);
        g_new_im <= signed_rail(rd_q[front[2].mu][31:16], front[2].neg, 1'b0);
      end
      ys_new <= rd_q[!front[2].mu];
      ys_old <= ys_new;
    end
    if (est_smooth) begin
      smooth_re <= 19'(g_b_re) + 19'(g_a_re) * 19'sd2 + 19'(g_new_re);
      smooth_im <= 19'(g_b_im) + 19'(g_a_im) * 19'sd2 + 19'(g_new_im);
      g_a_re <= g_new_re;
      g_a_im <= g_new_im;
      g_b_re <= front[2].first ? g_new_re : g_a_re;
      g_b_im <= front[2].first ? g_new_im : g_a_im;
    end
    if (phase == PHASE_ESTIMATE && !beat) begin
      h_delay <= {h_delay[0], h_im, h_re};
    end
  end

  always_comb begin
    h_biased_re = smooth_re + 19'sd2 - 19'(smooth_re[18]);
    h_biased_im = smooth_im + 19'sd2 - 19'(smooth_im[18]);
    h_re = sat16(h_biased_re >>> 2);
    h_im = sat16(h_biased_im >>> 2);
  end

  assign est_h_word = h_delay[1];

  // operands of a unit: factors of the real rail, then of the imaginary rail
  logic               op_load;
  logic               op_any;
  logic [1:0]         mode;
  logic signed [16:0] x0a;
  logic signed [16:0] x1a;
  logic signed [16:0] x0b;
  logic signed [16:0] x1b;
  logic signed [16:0] y0a;
  logic signed [16:0] y1a;
  logic signed [16:0] y0b;
  logic signed [16:0] y1b;
  logic signed [16:0] ua;
  logic signed [16:0] ub;
  logic signed [16:0] gain;
  logic signed [15:0] ur;
  logic signed [15:0] ui;
  logic signed [15:0] vr;
  logic signed [15:0] vi;

  assign op_load = front[2].valid && front[2].kind != KIND_EST && !beat;
  assign op_any = op_load || est_op_load;
  assign gain = (front[2].secondary && gain_low) ? GAIN_LOW : GAIN_ONE;
  assign ur = u_word[15:0];
  assign ui = u_word[31:16];
  assign vr = v_word[15:0];
  assign vi = v_word[31:16];

  always_comb begin
    if (!op_load) begin
      mode = MODE_EST;
      x0a = 17'($signed(ys_old[15:0]));
      x1a = 17'($signed(ys_old[31:16]));
      x0b = 17'($signed(h_re));
      x1b = 17'($signed(h_im));
      y0a = 17'($signed(h_re));
      y1a = 17'($signed(h_im));
      y0b = 17'($signed(h_re));
      y1b = 17'($signed(h_im));
      ua = '0;
      ub = '0;
    end else if (!front[2].inverse) begin
      mode = MODE_FWD;
      x0a = 17'(ur) - 17'(vr);
      x1a = 17'(ui) - 17'(vi);
      x0b = x0a;
      x1b = x1a;
      y0a = tw_re;
      y1a = -tw_im;
      y0b = tw_im;
      y1b = tw_re;
      ua = 17'(ur) + 17'(vr);
      ub = 17'(ui) + 17'(vi);
    end else if (front[2].kind == KIND_SAME) begin
      mode = MODE_INV;
      x0a = 17'(vr);
      x1a = 17'(vi);
      x0b = x0a;
      x1b = x1a;
      y0a = tw_re;
      y1a = tw_im;
      y0b = -tw_im;
      y1b = tw_re;
      ua = 17'(ur);
      ub = 17'(ui);
    end else begin
      mode = MODE_SEP;
      x0a = signed_rail(u_word[15:0], front[2].neg, front[2].zero_u);
      x1a = signed_rail(v_word[15:0], front[2].neg, front[2].zero_v);
      x0b = signed_rail(u_word[31:16], front[2].neg, front[2].zero_u);
      x1b = signed_rail(v_word[31:16], front[2].neg, front[2].zero_v);
      y0a = gain;
      y1a = gain;
      y0b = gain;
      y1b = gain;
      ua = '0;
      ub = '0;
    end
  end

  // multiplier inputs, straight from registers: the real rail's factors at the
  // load, the imaginary rail's, kept aside, in the cycle after
  logic               m1_first;
  logic               m1_second;
  logic [1:0]         op_mode;
  logic signed [16:0] x0;
  logic signed [16:0] x1;
  logic signed [16:0] y0;
  logic signed [16:0] y1;
  logic signed [16:0] u0;
  logic signed [16:0] x0_next;
  logic signed [16:0] x1_next;
  logic signed [16:0] y0_next;
  logic signed [16:0] y1_next;
  logic signed [16:0] u0_next;
  logic               pp_valid;
  logic               pp_first;
  logic [1:0]         pp_mode;
  logic signed [25:0] pp_low0;
  logic signed [24:0] pp_high0;
  logic signed [25:0] pp_low1;
  logic signed [24:0] pp_high1;
  logic signed [16:0] u1;

  always_ff @(posedge gclk) begin
    x0 <= op_any ? x0a : x0_next;
    x1 <= op_any ? x1a : x1_next;
    y0 <= op_any ? y0a : y0_next;
    y1 <= op_any ? y1a : y1_next;
    u0 <= op_any ? ua : u0_next;
    if (op_any) begin
      op_mode <= mode;
      x0_next <= x0b;
      x1_next <= x1b;
      y0_next <= y0b;
      y1_next <= y1b;
      u0_next <= ub;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      m1_first <= 1'b0;
      m1_second <= 1'b0;
    end else begin
      m1_first <= op_any;
      m1_second <= m1_first;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      pp_valid <= 1'b0;
    end else begin
      pp_valid <= m1_first || m1_second;
    end
  end

  always_ff @(posedge gclk) begin
    pp_first <= m1_first;
    pp_mode <= op_mode;
    pp_low0 <= x0 * $signed({1'b0, y0[8:0]});
    pp_high0 <= x0 * $signed(y0[16:9]);
    pp_low1 <= x1 * $signed({1'b0, y1[8:0]});
    pp_high1 <= x1 * $signed(y1[16:9]);
    u1 <= u0;
  end

  // multiplier stage 2: the sum of both products, or both apart for stage 1 of regeneration
  logic               sum_valid;
  logic               sum_first;
  logic [1:0]         sum_mode;
  logic signed [35:0] sum;
  logic signed [35:0] sum_apart;
  logic signed [25:0] low1_kept;
  logic signed [24:0] high1_kept;
  logic signed [16:0] u2;

  always_comb begin
    low1_kept = (pp_mode == MODE_SEP) ? '0 : pp_low1;
    high1_kept = (pp_mode == MODE_SEP) ? '0 : pp_high1;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= pp_valid;
    end
  end

  always_ff @(posedge gclk) begin
    sum_first <= pp_first;
    sum_mode <= pp_mode;
    sum <= 36'(pp_low0) + (36'(pp_high0) <<< 9) + 36'(low1_kept) + (36'(high1_kept) <<< 9);
    sum_apart <= 36'(pp_low1) + (36'(pp_high1) <<< 9);
    u2 <= u1;
  end

  // rounding
  logic [1:0]         r_mode;
  logic signed [35:0] round_bias;
  logic signed [35:0] biased;
  logic signed [35:0] biased_apart;
  logic signed [27:0] r_main;
  logic signed [18:0] r_apart;
  logic signed [16:0] u3;
  logic [37:0]        energy;
  logic [31:0]        e_full;

  always_comb begin
    case (sum_mode)
      MODE_FWD: round_bias = 36'sd32768;
      default:  round_bias = 36'sd16384;
    endcase
    biased = sum + round_bias - 36'(sum[35]);
    biased_apart = sum_apart + 36'sd16384 - 36'(sum_apart[35]);
  end

  always_ff @(posedge gclk) begin
    r_mode <= sum_mode;
    case (sum_mode)
      MODE_FWD: r_main <= 28'(biased >>> 16);
      default:  r_main <= 28'(biased >>> 15);
    endcase
    r_apart <= 19'(biased_apart >>> 15);
    e_full <= sat32(sum);
    u3 <= u2;
  end

  // estimate energy from the second product pair of each subcarrier
  always_ff @(posedge gclk) begin
    if (phase == PHASE_FORWARD) begin
      energy <= '0;
    end else if (sum_valid && !sum_first && sum_mode == MODE_EST) begin
      energy <= energy + 38'(sum);
    end
  end

  assign est_energy = energy;

  // butterfly outputs
  logic signed [18:0] add_p;
  logic signed [18:0] add_q;
  logic signed [18:0] sub_p;
  logic signed [18:0] sub_q;
  logic signed [18:0] add_sum;
  logic signed [18:0] sub_diff;
  logic [15:0]        out_a;
  logic [15:0]        out_b;
  logic [15:0]        real_a;
  logic [15:0]        real_b;

  always_comb begin
    case (r_mode)
      MODE_FWD: begin
        add_p = 19'(u3);
        add_q = u3[16] ? 19'sd0 : 19'sd1;
        sub_p = 19'(r_main);
        sub_q = 19'sd0;
      end
      MODE_INV: begin
        add_p = 19'(u3);
        add_q = 19'(r_main);
        sub_p = 19'(u3);
        sub_q = 19'(r_main);
      end
      default: begin
        add_p = 19'(r_main);
        add_q = r_apart;
        sub_p = 19'(r_main);
        sub_q = r_apart;
      end
    endcase
    add_sum = add_p + add_q;
    sub_diff = sub_p - sub_q;
  end

  always_ff @(posedge gclk) begin
    out_a <= sat16((r_mode == MODE_FWD) ? (add_sum >>> 1) : add_sum);
    out_b <= sat16(sub_diff);
    real_a <= out_a;
    real_b <= out_b;
    word_hold <= word1;
  end

  assign word0 = {out_a, real_a};
  assign word1 = {out_b, real_b};
  assign est_e_word = e_full;

endmodule
