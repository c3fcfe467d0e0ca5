# Crossings between clk and fab_clk
# The FIFOs cross on Gray pointers. Every crossing path, pointer bits and words
# alike, is bounded by 800 ps, at most the shorter period, so that the bits of a
# clk pointer cannot skew by more than a clk period. Hold is not checked across.

# Bound from clk to fab_clk, pointers and FIFO words
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks fab_clk]
# Bound from fab_clk to clk, pointers and FIFO words
set_max_delay 800 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks clk]
# No common edge from clk to fab_clk, so no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks fab_clk]
# No common edge from fab_clk to clk, so no hold check
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks clk]
