# Gray pointers of the crossing FIFOs at 800 ps
# At 1.25 GHz the crossing bound equals a clk period, and it ignores the
# spread of both trees, so it no longer keeps two changes of a pointer apart
# by itself. Each pointer bit is therefore bounded at half the clk period into
# its synchronizer's first stage, which leaves the other half for the trees'
# spread and the first stage's setup.

# Write pointer of the report FIFO, clk to fab_clk
set_max_delay 400 -ignore_clock_latency -from [get_cells {u_link.u_rpt_fifo.wr_gray*}] -to [get_clocks fab_clk]
# Read pointer of the report FIFO, fab_clk to clk
set_max_delay 400 -ignore_clock_latency -from [get_cells {u_link.u_rpt_fifo.rd_gray*}] -to [get_clocks clk]
# Write pointer of the command FIFO, fab_clk to clk
set_max_delay 400 -ignore_clock_latency -from [get_cells {u_link.u_cmd_fifo.wr_gray*}] -to [get_clocks clk]
# Read pointer of the command FIFO, clk to fab_clk
set_max_delay 400 -ignore_clock_latency -from [get_cells {u_link.u_cmd_fifo.rd_gray*}] -to [get_clocks fab_clk]
