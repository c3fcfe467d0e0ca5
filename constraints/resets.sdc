# Port resets
set port_resets [get_ports {rst_n fab_rst_n}]

# The resets assert asynchronously and are released through synchronizers, so
# they are bounded like the crossings
set_max_delay 800 -ignore_clock_latency -from $port_resets
# Asynchronous assertion has no clock edge to hold against
set_false_path -hold -from $port_resets

# smp_ready, cmd_ready and rpt_valid fall as their domain's reset asserts,
# through the reset synchronizers' clear. A maximum delay to an output port
# counts the port's output delay, so each bound adds the port's budget (330 ps
# on the stream, 900 ps on the link) to the 800 ps of every other reset path.
set_max_delay [expr {800 + 330}] -ignore_clock_latency -from $port_resets -to [get_ports smp_ready]
set_max_delay [expr {800 + 900}] -ignore_clock_latency -from $port_resets -to [get_ports {cmd_ready rpt_valid}]
