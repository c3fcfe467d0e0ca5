// Delay in front of one register's input, set by the bench (0 by default)
`timescale 1ns/1ps

module race_late (
  input  wire d,
  output reg  q
);

  realtime delay = 0.0;

  // Transport delay, so that every change of d reaches q. The first pass
  // copies d at time 0, when it need not change.
  always begin
    q <= #(delay) d;
    @(d);
  end

endmodule
