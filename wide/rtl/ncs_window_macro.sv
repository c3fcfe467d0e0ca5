// One 256x128 window macro with its request and read data registers, behind a
// clock gate of its own. Lane 0 is the low half of each word and lane 1 the
// high half, and each lane keeps its own read data register, loaded only when
// that lane was accessed. A write to one lane alone (the cut capture) becomes a
// read of the word and, a cycle later, a write of the new half with the other
// half from that read.

module ncs_window_macro
  import ncs_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  win_req_t [1:0]   merged,
  output logic [1:0][63:0] win_rd
);

  logic [1:0]       lane_ce;
  logic             write;
  logic [7:0]       addr;
  logic [1:0][63:0] wd;
  logic             merging;
  logic [1:0]       accessed;
  logic [127:0]     macro_rd;
  logic             half_write;

  assign half_write = write && (lane_ce == 2'b01 || lane_ce == 2'b10);

  // macro clock
  // Open from the cycle a request arrives until its data is taken, and for
  // both cycles of a half write. Closed, the macro and every register hold.
  logic gate_enable;
  logic gclk;

  assign gate_enable = !rst_n || merged[0].ce || merged[1].ce || (|lane_ce) || (|accessed);

  ncs_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // request register
  // A half write keeps its request for a second cycle, the merged write. The
  // lanes were requested by one client at one address, so the address comes
  // from whichever lane is on.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      lane_ce <= '0;
      write <= 1'b0;
      addr <= '0;
      wd <= '0;
      merging <= 1'b0;
      accessed <= '0;
    end else begin
      accessed <= merging ? 2'b00 : lane_ce;
      merging <= half_write && !merging;
      if (!half_write || merging) begin
        lane_ce <= {merged[1].ce, merged[0].ce};
        write <= merged[0].we || merged[1].we;
        addr <= merged[0].ce ? merged[0].addr : merged[1].addr;
        wd <= {merged[1].wd, merged[0].wd};
      end
    end
  end

  // read data registers
  always_ff @(posedge gclk) begin
    for (int h = 0; h < 2; h++) begin
      if (accessed[h]) begin
        win_rd[h] <= macro_rd[64 * h +: 64];
      end
    end
  end

  // macro
  // In the merged write the lane that was not requested takes its half from
  // the macro's read data, straight from the macro pins.
  logic         macro_we;
  logic [127:0] macro_wd;

  assign macro_we = write && (!half_write || merging);

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      macro_wd[64 * h +: 64] = lane_ce[h] ? wd[h] : macro_rd[64 * h +: 64];
    end
  end

  ncs_sram_256x128 u_sram (
    .clk  (gclk),
    .ce   (|lane_ce),
    .we   (macro_we),
    .addr (addr),
    .wd   (macro_wd),
    .rd   (macro_rd)
  );

  // nothing new may arrive while a half write reads its word
  no_request_in_merge: assert property (@(posedge clk) disable iff (!rst_n)
    !(half_write && !merging && (merged[0].ce || merged[1].ce)));

endmodule
