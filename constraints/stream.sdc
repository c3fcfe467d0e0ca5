# Sample stream on clk, west edge
set stream_inputs [get_ports {smp_valid smp_data[*]}]
set stream_outputs [get_ports smp_ready]
set main_edge [at_mean_arrival clk]

set_input_delay {*}$main_edge -max 330 $stream_inputs
set_input_delay {*}$main_edge -min 0 $stream_inputs
set_output_delay {*}$main_edge -max 330 $stream_outputs
set_output_delay {*}$main_edge -min 0 $stream_outputs
