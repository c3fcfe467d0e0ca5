// One window macro with its request and read data registers, behind a clock gate of its own

module ncs_window_macro
  import ncs_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  win_req_t    merged,
  output logic [63:0] win_rd
);

  win_req_t    request;
  logic        accessed;
  logic [63:0] macro_rd;

  // macro clock
  // Open from the cycle a request arrives until its data is taken, so that the
  // request register's load, the access and the read data load each get an
  // edge. Closed, the macro and both registers hold, as they would with ce low.
  logic gate_enable;
  logic gclk;

  assign gate_enable = !rst_n || merged.ce || request.ce || accessed;

  ncs_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // request register
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      request <= '0;
      accessed <= 1'b0;
    end else begin
      request <= merged;
      accessed <= request.ce;
    end
  end

  // read data register
  always_ff @(posedge gclk) begin
    if (accessed) begin
      win_rd <= macro_rd;
    end
  end

  ncs_sram_256x64 u_sram (
    .clk  (gclk),
    .ce   (request.ce),
    .we   (request.we),
    .addr (request.addr),
    .wd   (request.wd),
    .rd   (macro_rd)
  );

endmodule
