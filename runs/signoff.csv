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
ncs_eco1,bench_pass_cycles,19255
ncs_eco1,cell_area_um2,9450.93
ncs_eco1,core_area_um2,31809.8
ncs_eco1,die_area_um2,33392.4
ncs_eco1,excepted_endpoints,4294
ncs_eco1,exceptions,10
ncs_eco1,hold_slack_ns,0.007515
ncs_eco1,max_delays_ns,0.8
ncs_eco1,period_ns,0.8889
ncs_eco1,power_mw,47.9548
ncs_eco1,setup_slack_ns,0.051843
ncs_eco1,synth_cells,58338
ncs_eco1,timed_endpoints,44154
ncs_eco1,wire_length_um,436305
