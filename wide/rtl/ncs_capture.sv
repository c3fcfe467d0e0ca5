// Sample stream capture into set 0, wide derivative. cap_start opens the
// stream for 2,048 samples, and sample k goes to row k / 8 of lane (k / 2) mod
// 4, so one macro word holds samples 4j to 4j + 3. We hold the first pair of a
// word and write the word whole with the second, and cap_done follows the
// request of the last word by one cycle. cap_abort closes the stream at once,
// and a first pair still held goes out as a write of the low lane alone, which
// the window merges with the word's old high half.

module ncs_capture
  import ncs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                smp_valid,
  input  logic [31:0]         smp_data,
  output logic                smp_ready,

  input  logic                cap_start,
  input  logic                cap_abort,
  output logic                cap_done,

  output win_req_t [1:0][3:0] cap_req
);

  logic        take;
  logic [10:0] count;
  logic        last;
  logic        closing;
  logic        first_done;
  logic        word_done;
  logic        pair_held;
  logic        write_word;
  logic        write_half;
  logic        write_macro;
  logic [7:0]  write_row;
  logic [31:0] even_sample;
  logic [63:0] first_pair;
  logic [63:0] second_pair;

  assign take = smp_valid & smp_ready;
  assign first_done = take && !cap_start && count[1:0] == 2'd1;
  assign word_done = take && !cap_start && count[1:0] == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
      count <= '0;
      last <= 1'b0;
      closing <= 1'b0;
      cap_done <= 1'b0;
      pair_held <= 1'b0;
      write_word <= 1'b0;
      write_half <= 1'b0;
      write_macro <= 1'b0;
      write_row <= '0;
    end else begin
      write_word <= 1'b0;
      write_half <= 1'b0;
      closing <= 1'b0;
      cap_done <= closing;
      if (cap_start) begin
        smp_ready <= 1'b1;
        count <= '0;
        last <= 1'b0;
        pair_held <= 1'b0;
      end else if (take) begin
        count <= count + 1'b1;
        last <= (count == 11'd2046);
        if (last) begin
          smp_ready <= 1'b0;
          closing <= 1'b1;
        end
      end

      // word request
      if (first_done) begin
        pair_held <= 1'b1;
      end
      if (word_done) begin
        pair_held <= 1'b0;
        write_word <= 1'b1;
        write_macro <= count[2];
        write_row <= count[10:3];
      end

      // cut: a held first pair goes out alone
      if (cap_abort) begin
        smp_ready <= 1'b0;
        if (!cap_start && (first_done || (pair_held && !word_done))) begin
          pair_held <= 1'b0;
          write_half <= 1'b1;
          write_macro <= count[2];
          write_row <= count[10:3];
        end
      end
    end
  end

  // pair assembly
  always_ff @(posedge clk) begin
    if (take && !count[0]) begin
      even_sample <= smp_data;
    end
    if (first_done) begin
      first_pair <= {smp_data, even_sample};
    end
    if (word_done) begin
      second_pair <= {smp_data, even_sample};
    end
  end

  // set 0 requests, zero for the idle macros
  always_comb begin
    cap_req = '0;
    for (int w = 0; w < 2; w++) begin
      logic low;
      logic high;
      low = (write_word || write_half) && write_macro == 1'(w);
      high = write_word && write_macro == 1'(w);
      cap_req[0][2 * w].ce = low;
      cap_req[0][2 * w].we = low;
      cap_req[0][2 * w].addr = low ? write_row : 8'd0;
      cap_req[0][2 * w].wd = low ? first_pair : 64'd0;
      cap_req[0][2 * w + 1].ce = high;
      cap_req[0][2 * w + 1].we = high;
      cap_req[0][2 * w + 1].addr = high ? write_row : 8'd0;
      cap_req[0][2 * w + 1].wd = high ? second_pair : 64'd0;
    end
  end

endmodule
