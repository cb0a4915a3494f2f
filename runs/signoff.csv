name,figure,value
dpf_lane,bench_mclusters_per_s,300.01
dpf_lane,bench_workload_from_ns,6846
dpf_lane,bench_workload_to_ns,34379
dpf_lane,cell_area_um2,239203
dpf_lane,core_area_um2,456137
dpf_lane,die_area_um2,471062
dpf_lane,excepted_endpoints,0
dpf_lane,exceptions,4
dpf_lane,hold_slack_ns,0.038858
dpf_lane,period_ns,13.333
dpf_lane,power_mw,31.7974
dpf_lane,setup_slack_ns,0.889137
dpf_lane,synth_cells,31351
dpf_lane,timed_endpoints,11596
dpf_lane,wire_length_um,845740
dpf_top,bench_mclusters_per_s,300.01
dpf_top,bench_workload_from_ns,6846
dpf_top,bench_workload_to_ns,34379
dpf_top,cell_area_um2,313987
dpf_top,core_area_um2,6.15413e+06
dpf_top,die_area_um2,6.20968e+06
dpf_top,excepted_endpoints,5686
dpf_top,exceptions,10
dpf_top,hold_slack_ns,0.087925
dpf_top,max_delays_ns,13.333
dpf_top,period_ns,13.333
dpf_top,power_mw,232.258
dpf_top,setup_slack_ns,0.363833
dpf_top,synth_cells,13676
dpf_top,timed_endpoints,27528
dpf_top,wire_length_um,3.48695e+06
dpf_top_eco,bench_mclusters_per_s,300.01
dpf_top_eco,bench_workload_from_ns,6846
dpf_top_eco,bench_workload_to_ns,34379
dpf_top_eco,cell_area_um2,314108
dpf_top_eco,core_area_um2,6.15413e+06
dpf_top_eco,die_area_um2,6.20968e+06
dpf_top_eco,excepted_endpoints,5686
dpf_top_eco,exceptions,10
dpf_top_eco,hold_slack_ns,0.088501
dpf_top_eco,max_delays_ns,13.333
dpf_top_eco,period_ns,13.333
dpf_top_eco,power_mw,232.265
dpf_top_eco,setup_slack_ns,0.360448
dpf_top_eco,synth_cells,13741
dpf_top_eco,timed_endpoints,27528
dpf_top_eco,wire_length_um,3.48854e+06
