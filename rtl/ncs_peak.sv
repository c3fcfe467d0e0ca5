// Primary-search peak: squared magnitude of every correlation and a running maximum.
// Sums arrive one a cycle in order of lag and then sector, so the strict comparison
// keeps the smallest lag and sector among equal metrics. Each sum is cut into a
// signed top part and two bytes, and its square is built over three stages from
// the six partial products.
module ncs_peak #(
  // unused, since the sums arrive one a cycle whatever the number of lanes
  parameter int LAGS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         search_clear,
  input  logic         corr_valid,
  input  logic [24:0]  corr_re,
  input  logic [24:0]  corr_im,

  output logic         srch_done,
  output logic [9:0]   peak_timing,
  output logic [1:0]   peak_nid2,
  output logic [49:0]  peak_metric
);

  localparam int LAST_LAG = 1023;

  logic gclk;

  // input register
  logic        in_valid;
  logic [24:0] in_re;
  logic [24:0] in_im;

  always_ff @(posedge gclk) begin
    in_re <= corr_re;
    in_im <= corr_im;
  end

  // partial products of a 2^16 + b 2^8 + c, with a signed and the bytes b and c unsigned
  logic              part_valid;
  logic [1:0][16:0]  part_aa;
  logic [1:0][16:0]  part_ab;
  logic [1:0][16:0]  part_ac;
  logic [1:0][15:0]  part_bb;
  logic [1:0][15:0]  part_bc;
  logic [1:0][15:0]  part_cc;
  logic [1:0][24:0]  operand;

  assign operand[0] = in_re;
  assign operand[1] = in_im;

  always_ff @(posedge gclk) begin
    for (int r = 0; r < 2; r++) begin
      part_aa[r] <= 17'($signed(operand[r][24:16]) * $signed(operand[r][24:16]));
      part_ab[r] <= 17'($signed(operand[r][24:16]) * $signed({1'b0, operand[r][15:8]}));
      part_ac[r] <= 17'($signed(operand[r][24:16]) * $signed({1'b0, operand[r][7:0]}));
      part_bb[r] <= operand[r][15:8] * operand[r][15:8];
      part_bc[r] <= operand[r][15:8] * operand[r][7:0];
      part_cc[r] <= operand[r][7:0] * operand[r][7:0];
    end
  end

  // upper and lower halves of the squares
  logic              half_valid;
  logic [1:0][33:0]  half_upper;
  logic [1:0][34:0]  half_lower;

  always_ff @(posedge gclk) begin
    for (int r = 0; r < 2; r++) begin
      half_upper[r] <= {part_aa[r], 16'd0} + 34'($signed({part_ab[r], 9'd0})) + 34'(part_bb[r]);
      half_lower[r] <= 35'($signed({part_ac[r], 17'd0})) + 35'({part_bc[r], 9'd0}) + 35'(part_cc[r]);
    end
  end

  // squares
  logic              square_valid;
  logic [49:0]       square_re;
  logic [49:0]       square_im;

  always_ff @(posedge gclk) begin
    square_re <= {half_upper[0], 16'd0} + 50'($signed(half_lower[0]));
    square_im <= {half_upper[1], 16'd0} + 50'($signed(half_lower[1]));
  end

  // metric
  logic        metric_valid;
  logic [49:0] metric;

  always_ff @(posedge gclk) begin
    metric <= square_re + square_im;
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || search_clear) begin
      in_valid <= 1'b0;
      part_valid <= 1'b0;
      half_valid <= 1'b0;
      square_valid <= 1'b0;
      metric_valid <= 1'b0;
    end else begin
      in_valid <= corr_valid;
      part_valid <= in_valid;
      half_valid <= part_valid;
      square_valid <= half_valid;
      metric_valid <= square_valid;
    end
  end

  // running maximum
  logic [9:0] lag;
  logic [1:0] sector;

  always_ff @(posedge gclk) begin
    if (!rst_n || search_clear) begin
      lag <= '0;
      sector <= '0;
      peak_timing <= '0;
      peak_nid2 <= '0;
      peak_metric <= '0;
      srch_done <= 1'b0;
    end else begin
      srch_done <= 1'b0;
      if (metric_valid) begin
        if (metric > peak_metric) begin
          peak_timing <= lag;
          peak_nid2 <= sector;
          peak_metric <= metric;
        end
        if (sector == 2'd2) begin
          sector <= 2'd0;
          lag <= lag + 10'd1;
          srch_done <= (lag == 10'(LAST_LAG));
        end else begin
          sector <= sector + 2'd1;
        end
      end
    end
  end

  // peak clock
  // Open while a sum is in the pipeline, and for the clear and the done pulse.
  logic gate_enable;

  assign gate_enable = !rst_n || search_clear || corr_valid || in_valid || part_valid || half_valid
                       || square_valid || metric_valid || srch_done;

  ncs_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

endmodule
