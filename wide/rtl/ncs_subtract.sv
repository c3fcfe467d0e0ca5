// Row copy and residual, wide derivative. The copy reads the searched set a
// row a cycle and writes each row into the other set as its read data arrives.
// The residual then rewrites every macro word of four samples that a sync span
// touches, two samples a cycle, with the regenerated samples read from the
// transform store alongside the set lane and r = 0 for a sample outside its
// span. The result of a word's first pair is held for a cycle, and the word is
// written whole with its second pair.
module ncs_subtract
  import ncs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   copy_start,
  input  logic                   resid_start,
  input  logic                   xf_set,
  input  logic [9:0]             xf_timing,
  output logic                   resid_done,

  // window, searched set read and other set written
  output win_req_t [1:0][3:0]    sub_req,
  input  logic [1:0][3:0][63:0]  win_rd,

  // regenerated samples from the transform store
  output logic                   sub_rd_en,
  output logic                   sub_rd_sec,
  output logic [7:0]             sub_rd_pos,
  input  logic [1:0][31:0]       xf_pair
);

  localparam int LATENCY = 3;

  function automatic logic [15:0] sat16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      return 16'h7fff;
    end
    if (value < -17'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [31:0] subtract(input logic [31:0] sample, input logic [31:0] regen);
    logic signed [16:0] real_part;
    logic signed [16:0] imag_part;
    real_part = 17'($signed(sample[15:0])) - 17'($signed(regen[15:0]));
    imag_part = 17'($signed(sample[31:16])) - 17'($signed(regen[31:16]));
    return {sat16(imag_part), sat16(real_part)};
  endfunction

  // searched set, held for the step; a local copy keeps the far register off the data paths
  logic set_q;

  always_ff @(posedge clk) begin
    set_q <= xf_set;
  end

  // span limits in samples
  logic [10:0] timing;
  logic [10:0] primary_low;
  logic [10:0] primary_high;
  logic [10:0] secondary_low;
  logic [10:0] secondary_high;

  assign timing = {1'b0, xf_timing};

  always_ff @(posedge clk) begin
    primary_low <= (timing < 11'd18) ? 11'd0 : timing - 11'd18;
    primary_high <= timing + 11'd255;
    secondary_low <= timing + 11'd530;
    secondary_high <= timing + 11'd803;
  end

  // row copy
  logic       copying;
  logic [7:0] copy_row;
  logic [LATENCY-1:0]      copy_valid;
  logic [LATENCY-1:0][7:0] copy_addr;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copying <= 1'b0;
    end else if (copy_start) begin
      copying <= 1'b1;
      copy_row <= '0;
    end else if (copying) begin
      copy_row <= copy_row + 8'd1;
      if (copy_row == 8'd255) begin
        copying <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_valid <= '0;
    end else begin
      copy_valid <= {copy_valid[LATENCY-2:0], copying};
    end
    copy_addr <= {copy_addr[LATENCY-2:0], copy_row};
  end

  // residual pairs, whole macro words from an even pair to an odd one
  typedef enum logic [1:0] {
    RESID_IDLE,
    RESID_PRIMARY,
    RESID_SECONDARY,
    RESID_DRAIN
  } resid_t;

  resid_t      resid_state;
  logic [9:0]  word;
  logic [9:0]  last_word;
  logic [10:0] span_low;
  logic [10:0] span_high;
  logic        ahead_fire;
  logic [9:0]  ahead_word;
  logic [1:0]  ahead_in_span;
  logic        read_fire;
  logic [9:0]  read_word;
  logic [1:0]  read_in_span;
  logic [LATENCY:0]       flow_valid;
  logic [LATENCY:0][9:0]  flow_word;
  logic [LATENCY-1:0][1:0] flow_in_span;
  logic [63:0] result;
  logic [63:0] first_result;
  logic [2:0]  drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resid_state <= RESID_IDLE;
      ahead_fire <= 1'b0;
      sub_rd_en <= 1'b0;
      resid_done <= 1'b0;
    end else begin
      ahead_fire <= 1'b0;
      sub_rd_en <= 1'b0;
      resid_done <= 1'b0;
      case (resid_state)
        RESID_IDLE: begin
          if (resid_start) begin
            resid_state <= RESID_PRIMARY;
            word <= {primary_low[10:2], 1'b0};
            last_word <= {primary_high[10:2], 1'b1};
            span_low <= primary_low;
            span_high <= primary_high;
          end
        end
        RESID_DRAIN: begin
          drain <= drain - 3'd1;
          if (drain == 3'd1) begin
            resid_state <= RESID_IDLE;
            resid_done <= 1'b1;
          end
        end
        // The busy arm comes last. Were a state that holds word and the spans
        // last, the reference for the equivalence check would hold an x.
        RESID_PRIMARY, RESID_SECONDARY: begin
          ahead_fire <= 1'b1;
          ahead_word <= word;
          ahead_in_span[0] <= {word, 1'b0} >= span_low && {word, 1'b0} <= span_high;
          ahead_in_span[1] <= {word, 1'b1} >= span_low && {word, 1'b1} <= span_high;
          sub_rd_en <= 1'b1;
          sub_rd_sec <= resid_state == RESID_SECONDARY;
          if (resid_state == RESID_SECONDARY) begin
            sub_rd_pos <= {word[6:0], 1'b0} - timing[7:0] - 8'd36;
          end else begin
            sub_rd_pos <= {word[6:0], 1'b0} - timing[7:0];
          end
          word <= word + 10'd1;
          if (word == last_word) begin
            if (resid_state == RESID_PRIMARY) begin
              resid_state <= RESID_SECONDARY;
              word <= {secondary_low[10:2], 1'b0};
              last_word <= {secondary_high[10:2], 1'b1};
              span_low <= secondary_low;
              span_high <= secondary_high;
            end else begin
              resid_state <= RESID_DRAIN;
              drain <= 3'd6;
            end
          end
        end
        default: begin
          resid_state <= RESID_IDLE;
        end
      endcase
    end
  end

  // the set word is read a cycle after the store pair, so that both arrive together
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_fire <= 1'b0;
    end else begin
      read_fire <= ahead_fire;
    end
    read_word <= ahead_word;
    read_in_span <= ahead_in_span;
  end

  // read data to result: E1 is the window's read register, E2 our result register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flow_valid <= '0;
    end else begin
      flow_valid <= {flow_valid[LATENCY-1:0], read_fire};
    end
    flow_word <= {flow_word[LATENCY-1:0], read_word};
    flow_in_span <= {flow_in_span[LATENCY-2:0], read_in_span};
  end

  always_ff @(posedge clk) begin
    logic [63:0] set_word;
    logic [31:0] regen_even;
    logic [31:0] regen_odd;
    set_word = win_rd[set_q][flow_word[LATENCY-1][1:0]];
    regen_even = flow_in_span[LATENCY-1][0] ? xf_pair[0] : 32'd0;
    regen_odd = flow_in_span[LATENCY-1][1] ? xf_pair[1] : 32'd0;
    result <= {subtract(set_word[63:32], regen_odd), subtract(set_word[31:0], regen_even)};
  end

  // first pair of a word, written with the second a cycle later
  always_ff @(posedge clk) begin
    if (flow_valid[LATENCY] && !flow_word[LATENCY][0]) begin
      first_result <= result;
    end
  end

  // window requests, all zero outside a request
  logic copy_write;
  logic resid_write;
  logic resid_macro;

  assign copy_write = copy_valid[LATENCY-1];
  assign resid_write = flow_valid[LATENCY] && flow_word[LATENCY][0];
  assign resid_macro = flow_word[LATENCY][1];

  // A copied row goes from the window's read register straight into the write
  // request, which the window registers again, so we hold no row of our own.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int m = 0; m < 4; m++) begin
        logic reading;
        logic writing;
        reading = 1'(s) == set_q && (copying || (read_fire && read_word[1:0] == 2'(m)));
        writing = 1'(s) != set_q && (copy_write || (resid_write && resid_macro == 1'(m / 2)));
        sub_req[s][m].ce = reading || writing;
        sub_req[s][m].we = writing;
        sub_req[s][m].addr = ({8{reading && copying}} & copy_row)
                             | ({8{reading && !copying}} & read_word[9:2])
                             | ({8{writing && copy_write}} & copy_addr[LATENCY-1])
                             | ({8{writing && !copy_write}} & flow_word[LATENCY][9:2]);
        sub_req[s][m].wd = ({64{writing && copy_write}} & win_rd[1 - s][m])
                           | ({64{writing && !copy_write && m % 2 == 1}} & result)
                           | ({64{writing && !copy_write && m % 2 == 0}} & first_result);
      end
    end
  end

  // Every macro word written to the other set was read, lane by lane, from
  // the searched set at most 6 cycles before, and every lane read is written
  // within 6 cycles. A write always covers both lanes of its macro.
  logic [3:0]      read_request;
  logic [3:0][7:0] read_row;
  logic [1:0]      write_request;
  logic [1:0][7:0] write_row;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      read_request[m] = sub_req[set_q][m].ce && !sub_req[set_q][m].we;
      read_row[m] = sub_req[set_q][m].addr;
    end
    for (int w = 0; w < 2; w++) begin
      write_request[w] = sub_req[!set_q][2 * w].ce && sub_req[!set_q][2 * w].we;
      write_row[w] = sub_req[!set_q][2 * w].addr;
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_macro
    whole_word: assert property (@(posedge clk) disable iff (!rst_n)
      (sub_req[!set_q][2 * w].ce && sub_req[!set_q][2 * w].we) ==
        (sub_req[!set_q][2 * w + 1].ce && sub_req[!set_q][2 * w + 1].we) &&
      (!write_request[w] || sub_req[!set_q][2 * w].addr == sub_req[!set_q][2 * w + 1].addr));
  end

  // A span of 274 samples covers at most 70 macro words, so the residual step
  // stays within 2 x 140 pairs and its drain.
  span_pairs: assert property (@(posedge clk) disable iff (!rst_n)
    !(resid_state == RESID_PRIMARY || resid_state == RESID_SECONDARY) || last_word - word < 10'd140);

  for (genvar m = 0; m < 4; m++) begin : g_check
    localparam int MACRO = m / 2;

    write_after_read: assert property (@(posedge clk) disable iff (!rst_n)
      !write_request[MACRO] ||
        ($past(read_request[m], 1) && $past(read_row[m], 1) == write_row[MACRO]) ||
        ($past(read_request[m], 2) && $past(read_row[m], 2) == write_row[MACRO]) ||
        ($past(read_request[m], 3) && $past(read_row[m], 3) == write_row[MACRO]) ||
        ($past(read_request[m], 4) && $past(read_row[m], 4) == write_row[MACRO]) ||
        ($past(read_request[m], 5) && $past(read_row[m], 5) == write_row[MACRO]) ||
        ($past(read_request[m], 6) && $past(read_row[m], 6) == write_row[MACRO]));

    read_then_write: assert property (@(posedge clk) disable iff (!rst_n)
      !$past(read_request[m], 6) ||
        (write_request[MACRO] && write_row[MACRO] == $past(read_row[m], 6)) ||
        ($past(write_request[MACRO], 1) && $past(write_row[MACRO], 1) == $past(read_row[m], 6)) ||
        ($past(write_request[MACRO], 2) && $past(write_row[MACRO], 2) == $past(read_row[m], 6)) ||
        ($past(write_request[MACRO], 3) && $past(write_row[MACRO], 3) == $past(read_row[m], 6)) ||
        ($past(write_request[MACRO], 4) && $past(write_row[MACRO], 4) == $past(read_row[m], 6)) ||
        ($past(write_request[MACRO], 5) && $past(write_row[MACRO], 5) == $past(read_row[m], 6)));
  end

endmodule
