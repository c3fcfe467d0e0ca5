# Scan ports, chains 0 to 6 on clk and chain 7 on fab_clk
# The mode file sets scan_main_ps and scan_fabric_ps.
set main_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set main_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set main_edge [at_mean_arrival clk]

set_input_delay {*}$main_edge -max $scan_main_ps $main_scan_inputs
set_input_delay {*}$main_edge -min 0 $main_scan_inputs
set_output_delay {*}$main_edge -max $scan_main_ps $main_scan_outputs
set_output_delay {*}$main_edge -min 0 $main_scan_outputs

set fabric_scan_input [get_ports {scan_in[7]}]
set fabric_scan_output [get_ports {scan_out[7]}]
set fabric_edge [at_mean_arrival fab_clk]

set_input_delay {*}$fabric_edge -max $scan_fabric_ps $fabric_scan_input
set_input_delay {*}$fabric_edge -min 0 $fabric_scan_input
set_output_delay {*}$fabric_edge -max $scan_fabric_ps $fabric_scan_output
set_output_delay {*}$fabric_edge -min 0 $fabric_scan_output
