name,figure,value
ncs,bench_pass_cycles,19255
ncs,cell_area_um2,9449.37
ncs,core_area_um2,31809.8
ncs,die_area_um2,33392.4
ncs,excepted_endpoints,4266
ncs,exceptions,10
ncs,hold_slack_ns,0.008083
ncs,max_delays_ns,0.8
ncs,period_ns,0.8889
ncs,power_mw,70.388
ncs,setup_slack_ns,0.061774
ncs,synth_cells,57830
ncs,timed_endpoints,44121
ncs,wire_length_um,452994
