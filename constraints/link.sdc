# Command and report links on fab_clk, north edge
set link_inputs [get_ports {cmd_valid cmd_data[*] rpt_ready}]
set link_outputs [get_ports {cmd_ready rpt_valid rpt_data[*]}]
set fabric_edge [at_mean_arrival fab_clk]

set_input_delay {*}$fabric_edge -max 900 $link_inputs
set_input_delay {*}$fabric_edge -min 0 $link_inputs
set_output_delay {*}$fabric_edge -max 900 $link_outputs
set_output_delay {*}$fabric_edge -min 0 $link_outputs
