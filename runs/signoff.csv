name,figure,value
ncs,bench_pass_cycles,19255
ncs,cell_area_um2,9170.02
ncs,core_area_um2,30904.7
ncs,die_area_um2,32464.9
ncs,excepted_endpoints,4258
ncs,exceptions,10
ncs,hold_slack_ns,0.008147
ncs,max_delays_ns,0.8
ncs,period_ns,0.8889
ncs,power_mw,69.9128
ncs,setup_slack_ns,0.047186
ncs,synth_cells,56555
ncs,timed_endpoints,43235
ncs,wire_length_um,423607
