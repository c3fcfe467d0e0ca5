# Scan shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
