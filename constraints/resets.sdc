# Port resets
set port_resets [get_ports {rst_n fab_rst_n}]

# The resets assert asynchronously and are released through synchronizers, so
# they are bounded like the crossings
set_max_delay 800 -ignore_clock_latency -from $port_resets
# Asynchronous assertion has no clock edge to hold against
set_false_path -hold -from $port_resets
