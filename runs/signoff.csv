name,figure,value
ncs,bench_pass_cycles,19255
ncs,cell_area_um2,9444.6
ncs,core_area_um2,31809.8
ncs,die_area_um2,33392.4
ncs,excepted_endpoints,4288
ncs,exceptions,10
ncs,hold_slack_ns,0.007509
ncs,max_delays_ns,0.8
ncs,period_ns,0.8889
ncs,power_mw,47.9464
ncs,setup_slack_ns,0.063617
ncs,synth_cells,57841
ncs,timed_endpoints,44142
ncs,wire_length_um,434086
