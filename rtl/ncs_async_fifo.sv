// Asynchronous FIFO on Gray pointers, with a registered read stage.
//
// The word store sits in the write domain. Each side sees the other's pointer
// through a two-flop synchronizer and reads a word only when the synchronized
// write pointer shows it, so no word is taken while it can change. Both
// side resets come from the same asynchronous clear and only release after
// the other side's pointer has settled to zero, which keeps the two views
// consistent after a reset of either side.

module ncs_async_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic                  wr_clk,
  input  logic                  wr_rst_n,
  input  logic                  wr_push,
  input  logic [WIDTH-1:0]      wr_data,
  output logic [DEPTH_LOG2:0]   wr_free,

  input  logic                  rd_clk,
  input  logic                  rd_rst_n,
  output logic                  rd_valid,
  output logic [WIDTH-1:0]      rd_data,
  input  logic                  rd_take
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  function automatic logic [DEPTH_LOG2:0] to_gray(logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(logic [DEPTH_LOG2:0] value);
    logic [DEPTH_LOG2:0] result;
    result[DEPTH_LOG2] = value[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  logic [WIDTH-1:0]    store [DEPTH];

  logic [DEPTH_LOG2:0] wr_bin;
  logic [DEPTH_LOG2:0] wr_gray;
  logic [DEPTH_LOG2:0] rd_gray_sync;
  logic [DEPTH_LOG2:0] rd_bin_seen;
  logic                write;

  logic [DEPTH_LOG2:0] rd_bin;
  logic [DEPTH_LOG2:0] rd_gray;
  logic [DEPTH_LOG2:0] wr_gray_sync;
  logic [DEPTH_LOG2:0] wr_bin_seen;
  logic                load;

  // write side
  assign wr_free = DEPTH[DEPTH_LOG2:0] - (wr_bin - rd_bin_seen);
  assign write = wr_push && wr_rst_n && (wr_free != '0);

  always_ff @(posedge wr_clk) begin
    if (write) begin
      store[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
    end
  end

  always_ff @(posedge wr_clk) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
      rd_bin_seen <= '0;
    end else begin
      rd_bin_seen <= from_gray(rd_gray_sync);
      if (write) begin
        wr_bin <= wr_bin + 1'b1;
        wr_gray <= to_gray(wr_bin + 1'b1);
      end
    end
  end

  ncs_sync2 #(.WIDTH(DEPTH_LOG2 + 1)) u_rd_ptr_sync (
    .clk (wr_clk),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  // read side
  assign load = (wr_bin_seen != rd_bin) && (!rd_valid || rd_take);

  always_ff @(posedge rd_clk) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
      wr_bin_seen <= '0;
      rd_valid <= 1'b0;
    end else begin
      wr_bin_seen <= from_gray(wr_gray_sync);
      if (load) begin
        rd_bin <= rd_bin + 1'b1;
        rd_gray <= to_gray(rd_bin + 1'b1);
        rd_valid <= 1'b1;
      end else if (rd_take) begin
        rd_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge rd_clk) begin
    if (load) begin
      rd_data <= store[rd_bin[DEPTH_LOG2-1:0]];
    end
  end

  ncs_sync2 #(.WIDTH(DEPTH_LOG2 + 1)) u_wr_ptr_sync (
    .clk (rd_clk),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

endmodule
