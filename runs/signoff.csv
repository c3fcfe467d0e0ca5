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
ncs_compact,bench_pass_cycles,19255
ncs_compact,cell_area_um2,9479.9
ncs_compact,core_area_um2,25238.2
ncs_compact,die_area_um2,26650
ncs_compact,excepted_endpoints,4385
ncs_compact,exceptions,11
ncs_compact,hold_slack_ns,0.005886
ncs_compact,max_delays_ns,0.8
ncs_compact,period_ns,0.8889
ncs_compact,power_mw,48.2806
ncs_compact,setup_slack_ns,0.048223
ncs_compact,synth_cells,57972
ncs_compact,timed_endpoints,44241
ncs_compact,wire_length_um,421781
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
ncs_fast,bench_pass_cycles,19255
ncs_fast,cell_area_um2,9764.15
ncs_fast,core_area_um2,31809.8
ncs_fast,die_area_um2,33392.4
ncs_fast,excepted_endpoints,4401
ncs_fast,exceptions,15
ncs_fast,hold_slack_ns,0.008074
ncs_fast,max_delays_ns,1.2
ncs_fast,period_ns,0.8
ncs_fast,power_mw,51.6722
ncs_fast,setup_slack_ns,0.056833
ncs_fast,synth_cells,60102
ncs_fast,timed_endpoints,44241
ncs_fast,wire_length_um,439104
ncs_metal1,bench_pass_cycles,19255
ncs_metal1,cell_area_um2,9503.7
ncs_metal1,core_area_um2,31809.8
ncs_metal1,die_area_um2,33392.4
ncs_metal1,excepted_endpoints,4298
ncs_metal1,exceptions,10
ncs_metal1,hold_slack_ns,0.007515
ncs_metal1,max_delays_ns,0.8
ncs_metal1,period_ns,0.8889
ncs_metal1,power_mw,47.9916
ncs_metal1,setup_slack_ns,0.051549
ncs_metal1,synth_cells,58187
ncs_metal1,timed_endpoints,44156
ncs_metal1,wire_length_um,437192
ncs_spare,bench_pass_cycles,19255
ncs_spare,cell_area_um2,9503.7
ncs_spare,core_area_um2,31809.8
ncs_spare,die_area_um2,33392.4
ncs_spare,excepted_endpoints,4294
ncs_spare,exceptions,10
ncs_spare,hold_slack_ns,0.007515
ncs_spare,max_delays_ns,0.8
ncs_spare,period_ns,0.8889
ncs_spare,power_mw,47.9914
ncs_spare,setup_slack_ns,0.051894
ncs_spare,synth_cells,58338
ncs_spare,timed_endpoints,44154
ncs_spare,wire_length_um,437043
ncs_std,bench_pass_cycles,19255
ncs_std,cell_area_um2,9479
ncs_std,core_area_um2,31809.8
ncs_std,die_area_um2,33392.4
ncs_std,excepted_endpoints,4385
ncs_std,exceptions,11
ncs_std,hold_slack_ns,0.006508
ncs_std,max_delays_ns,0.8
ncs_std,period_ns,0.8889
ncs_std,power_mw,47.9932
ncs_std,setup_slack_ns,0.062881
ncs_std,synth_cells,57972
ncs_std,timed_endpoints,44241
ncs_std,wire_length_um,444123
ncs_wide,bench_pass_cycles,19258
ncs_wide,cell_area_um2,9713.49
ncs_wide,core_area_um2,25238.2
ncs_wide,die_area_um2,26650
ncs_wide,excepted_endpoints,4329
ncs_wide,exceptions,11
ncs_wide,hold_slack_ns,0.005877
ncs_wide,max_delays_ns,0.8
ncs_wide,period_ns,0.8889
ncs_wide,power_mw,45.6775
ncs_wide,setup_slack_ns,0.060623
ncs_wide,synth_cells,59963
ncs_wide,timed_endpoints,44537
ncs_wide,wire_length_um,494765
