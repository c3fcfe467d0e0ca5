// Sample stream capture into set 0.
//
// cap_start opens the stream for 2,048 samples. An even sample is held until
// its odd neighbour arrives, and the pair is written as one macro word: sample
// k goes to row k / 8 of macro (k / 2) mod 4. cap_done follows the request of
// the last pair by one cycle.

module ncs_capture
  import ncs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic                smp_valid,
  input  logic [31:0]         smp_data,
  output logic                smp_ready,

  input  logic                cap_start,
  output logic                cap_done,

  output win_req_t [1:0][3:0] cap_req
);

  logic        take;
  logic [10:0] count;
  logic        last;
  logic        closing;
  logic [31:0] even_sample;
  logic [3:0]  write_macro;
  logic [7:0]  write_row;
  logic [63:0] write_word;

  assign take = smp_valid & smp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      smp_ready <= 1'b0;
      count <= '0;
      last <= 1'b0;
      closing <= 1'b0;
      cap_done <= 1'b0;
      write_macro <= '0;
    end else begin
      write_macro <= '0;
      closing <= 1'b0;
      cap_done <= closing;
      if (cap_start) begin
        smp_ready <= 1'b1;
        count <= '0;
        last <= 1'b0;
      end else if (take) begin
        count <= count + 1'b1;
        last <= (count == 11'd2046);
        if (last) begin
          smp_ready <= 1'b0;
          closing <= 1'b1;
        end
        if (count[0]) begin
          write_macro[count[2:1]] <= 1'b1;
        end
      end
    end
  end

  // pair assembly
  always_ff @(posedge clk) begin
    if (take && !count[0]) begin
      even_sample <= smp_data;
    end
    if (take && count[0]) begin
      write_row <= count[10:3];
      write_word <= {smp_data, even_sample};
    end
  end

  // set 0 requests, zero for the idle macros
  always_comb begin
    cap_req = '0;
    for (int m = 0; m < 4; m++) begin
      cap_req[0][m].ce = write_macro[m];
      cap_req[0][m].we = write_macro[m];
      cap_req[0][m].addr = write_macro[m] ? write_row : 8'd0;
      cap_req[0][m].wd = write_macro[m] ? write_word : 64'd0;
    end
  end

endmodule
