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

  // test mode takes the reset straight from the port
  assign rst_n = test_mode ? clear_n : held_n;

endmodule
