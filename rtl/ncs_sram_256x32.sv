// Transform store macro wrapper

module ncs_sram_256x32 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wd,
  output logic [31:0] rd
);

  fakeram7_256x32 u_macro (
    .rd_out  (rd),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd),
    .clk     (clk),
    .ce_in   (ce)
  );

endmodule
