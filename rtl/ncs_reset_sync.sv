// Reset synchronizer: asserts at once, releases after two clock edges

module ncs_reset_sync (
  input  logic clk,
  input  logic clear_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic held_n;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      meta <= 1'b0;
      held_n <= 1'b0;
    end else begin
      meta <= 1'b1;
      held_n <= meta;
    end
  end

  // Test mode takes the reset straight from the port. held_n is low whenever
  // clear_n is, so this is test_mode ? clear_n : held_n, written without the
  // inverted test_mode. From the mux, synthesis may add the consensus term
  // (clear_n | held_n), which carries clear_n past the synchronizer in operation.
  assign rst_n = held_n | (test_mode & clear_n);

endmodule
