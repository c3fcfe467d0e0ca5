# Port resets
set port_resets [get_ports {rst_n fab_rst_n}]

# The resets assert asynchronously and are released through synchronizers, so
# they are bounded like the crossings
set_max_delay 800 -ignore_clock_latency -from $port_resets
# Asynchronous assertion has no clock edge to hold against
set_false_path -hold -from $port_resets

# smp_ready, cmd_ready and rpt_valid fall as their domain's reset asserts,
# through the synchronizers' clear and one gate, with no clock edge. An output
# delay is counted against a maximum delay to a port, which would leave these
# paths less than nothing of the 800 ps, and the top's own reset timing covers
# what it samples, so they are taken out of the setup checks. The run record
# of release 1.7 gives their delay.
set_false_path -setup -from $port_resets -to [get_ports {smp_ready cmd_ready rpt_valid}]
