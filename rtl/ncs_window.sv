// Sample window: both sets of four 256x64 macros.
//
// Every client drives a full request array, all zero while idle, and the
// requests are ORed into one register in front of each macro. A request driven
// in cycle t is performed at the end of t + 1, and its read data is registered
// into win_rd for cycle t + 3, where it stays until the macro's next access.

module ncs_window
  import ncs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  win_req_t [1:0][3:0]   cap_req,
  input  win_req_t [1:0][3:0]   srch_req,
  input  win_req_t [1:0][3:0]   xf_req,
  input  win_req_t [1:0][3:0]   sub_req,
  input  win_req_t [1:0][3:0]   rb_req,

  output logic [1:0][3:0][63:0] win_rd
);

  win_req_t [1:0][3:0]   merged;
  win_req_t [1:0][3:0]   request;
  logic [1:0][3:0]       accessed;
  logic [1:0][3:0][63:0] macro_rd;

  assign merged = cap_req | srch_req | xf_req | sub_req | rb_req;

  // request registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= '0;
      accessed <= '0;
    end else begin
      request <= merged;
      for (int s = 0; s < 2; s++) begin
        for (int m = 0; m < 4; m++) begin
          accessed[s][m] <= request[s][m].ce;
        end
      end
    end
  end

  // read data registers
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      for (int m = 0; m < 4; m++) begin
        if (accessed[s][m]) begin
          win_rd[s][m] <= macro_rd[s][m];
        end
      end
    end
  end

  // set 0
  ncs_sram_256x64 u_set0_m0 (
    .clk  (clk),
    .ce   (request[0][0].ce),
    .we   (request[0][0].we),
    .addr (request[0][0].addr),
    .wd   (request[0][0].wd),
    .rd   (macro_rd[0][0])
  );

  ncs_sram_256x64 u_set0_m1 (
    .clk  (clk),
    .ce   (request[0][1].ce),
    .we   (request[0][1].we),
    .addr (request[0][1].addr),
    .wd   (request[0][1].wd),
    .rd   (macro_rd[0][1])
  );

  ncs_sram_256x64 u_set0_m2 (
    .clk  (clk),
    .ce   (request[0][2].ce),
    .we   (request[0][2].we),
    .addr (request[0][2].addr),
    .wd   (request[0][2].wd),
    .rd   (macro_rd[0][2])
  );

  ncs_sram_256x64 u_set0_m3 (
    .clk  (clk),
    .ce   (request[0][3].ce),
    .we   (request[0][3].we),
    .addr (request[0][3].addr),
    .wd   (request[0][3].wd),
    .rd   (macro_rd[0][3])
  );

  // set 1
  ncs_sram_256x64 u_set1_m0 (
    .clk  (clk),
    .ce   (request[1][0].ce),
    .we   (request[1][0].we),
    .addr (request[1][0].addr),
    .wd   (request[1][0].wd),
    .rd   (macro_rd[1][0])
  );

  ncs_sram_256x64 u_set1_m1 (
    .clk  (clk),
    .ce   (request[1][1].ce),
    .we   (request[1][1].we),
    .addr (request[1][1].addr),
    .wd   (request[1][1].wd),
    .rd   (macro_rd[1][1])
  );

  ncs_sram_256x64 u_set1_m2 (
    .clk  (clk),
    .ce   (request[1][2].ce),
    .we   (request[1][2].we),
    .addr (request[1][2].addr),
    .wd   (request[1][2].wd),
    .rd   (macro_rd[1][2])
  );

  ncs_sram_256x64 u_set1_m3 (
    .clk  (clk),
    .ce   (request[1][3].ce),
    .we   (request[1][3].we),
    .addr (request[1][3].addr),
    .wd   (request[1][3].wd),
    .rd   (macro_rd[1][3])
  );

endmodule
