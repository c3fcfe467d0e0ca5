# Port resets
set port_resets [get_ports {rst_n fab_rst_n}]

# The resets assert asynchronously and are released through synchronizers, so
# they are bounded like the crossings
set_max_delay 800 -ignore_clock_latency -from $port_resets
# Asynchronous assertion has no clock edge to hold against
set_false_path -hold -from $port_resets

# smp_ready, cmd_ready and rpt_valid fall as their domain's reset asserts,
# through a synchronizer's clear and one gate, with no clock edge. These
# constraints can't bound those paths at 800 ps port to port: a maximum delay
# to an output port counts the port's output delay (330 ps on the stream,
# 900 ps on the link) against it, and the timer follows a reset through a
# flip-flop's clear only when told to. So they are taken out of the setup
# checks, which leaves the test-mode bypass of the synchronizers (shift, and
# layout with test_mode free) as the paths this matches. The project's
# reset-timing check holds them at 800 ps port to port on each tape-out layout
# at both corners.
set_false_path -setup -from $port_resets -to [get_ports {smp_ready cmd_ready rpt_valid}]
