name,figure,value
ncs,bench_pass_cycles,19255
ncs,cell_area_um2,9436.06
ncs,core_area_um2,31809.8
ncs,die_area_um2,33392.4
ncs,excepted_endpoints,4268
ncs,exceptions,10
ncs,hold_slack_ns,0.008698
ncs,max_delays_ns,0.8
ncs,period_ns,0.8889
ncs,power_mw,70.232
ncs,setup_slack_ns,0.023877
ncs,synth_cells,57769
ncs,timed_endpoints,44122
ncs,wire_length_um,450165
