# Functional clocks of the 1.25 GHz grade, asynchronous to each other
create_clock -name clk -period 800 [get_ports clk]
create_clock -name fab_clk -period 2000 [get_ports fab_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
