name,figure,value
dispatch,bench_idle_from_ns,13125
dispatch,bench_idle_to_ns,15011
dispatch,bench_peak_lookups_per_kcycle,4000
dispatch,bench_uniform3_backpressure_ppm,2000
dispatch,bench_workload_from_ns,11966
dispatch,bench_workload_to_ns,12909
dispatch,cell_area_um2,4630.39
dispatch,core_area_um2,11262.4
dispatch,die_area_um2,11336.7
dispatch,excepted_endpoints,756
dispatch,exceptions,8
dispatch,hold_slack_ns,0.002847
dispatch,max_delays_ns,1.243
dispatch,period_ns,0.943
dispatch,power_mw,27.1443
dispatch,setup_slack_ns,0.009037
dispatch,synth_cells,31750
dispatch,timed_endpoints,20342
dispatch,wire_length_um,220740
dispatch_eco,bench_idle_from_ns,13125
dispatch_eco,bench_idle_to_ns,15011
dispatch_eco,bench_peak_lookups_per_kcycle,4000
dispatch_eco,bench_uniform3_backpressure_ppm,2000
dispatch_eco,bench_workload_from_ns,11966
dispatch_eco,bench_workload_to_ns,12909
dispatch_eco,cell_area_um2,4634.54
dispatch_eco,core_area_um2,11262.4
dispatch_eco,die_area_um2,11336.7
dispatch_eco,eco_changed_instances_pct,0.24684
dispatch_eco,excepted_endpoints,756
dispatch_eco,exceptions,8
dispatch_eco,hold_slack_ns,0.002232
dispatch_eco,max_delays_ns,1.243
dispatch_eco,period_ns,0.943
dispatch_eco,power_mw,27.1143
dispatch_eco,setup_slack_ns,0.006836
dispatch_eco,synth_cells,31724
dispatch_eco,timed_endpoints,20342
dispatch_eco,wire_length_um,221122
gimli_lpm,bench_idle_from_ns,13125
gimli_lpm,bench_idle_to_ns,15011
gimli_lpm,bench_peak_lookups_per_kcycle,4000
gimli_lpm,bench_uniform3_backpressure_ppm,2000
gimli_lpm,bench_workload_from_ns,11966
gimli_lpm,bench_workload_to_ns,12909
gimli_lpm,cell_area_um2,716.68
gimli_lpm,core_area_um2,88477.3
gimli_lpm,die_area_um2,89160.2
gimli_lpm,excepted_endpoints,56
gimli_lpm,exceptions,4
gimli_lpm,hold_slack_ns,0.019155
gimli_lpm,max_delays_ns,0.6
gimli_lpm,period_ns,0.943
gimli_lpm,power_mw,157.233
gimli_lpm,setup_slack_ns,0.061791
gimli_lpm,synth_cells,2084
gimli_lpm,timed_endpoints,4726
gimli_lpm,wire_length_um,143461
walker,bench_idle_from_ns,13125
walker,bench_idle_to_ns,15011
walker,bench_peak_lookups_per_kcycle,4000
walker,bench_uniform3_backpressure_ppm,2000
walker,bench_workload_from_ns,11966
walker,bench_workload_to_ns,12909
walker,cell_area_um2,3074.32
walker,core_area_um2,14835.4
walker,die_area_um2,14946.5
walker,excepted_endpoints,2076
walker,exceptions,8
walker,hold_slack_ns,0.003304
walker,max_delays_ns,1.243
walker,period_ns,0.943
walker,power_mw,31.4619
walker,setup_slack_ns,0.02129
walker,synth_cells,19727
walker,timed_endpoints,17496
walker,wire_length_um,133416
