name,figure,value
sre_bucket,bench_lines_per_kcycle,1000
sre_bucket,bench_mbist_cycles,2585
sre_bucket,bench_steady_end_ns,2249
sre_bucket,bench_steady_start_ns,431
sre_bucket,cell_area_um2,3250.73
sre_bucket,core_area_um2,8208.66
sre_bucket,die_area_um2,9013.94
sre_bucket,excepted_endpoints,8
sre_bucket,exceptions,6
sre_bucket,hold_slack_ns,0.009551
sre_bucket,max_delays_ns,5.909
sre_bucket,period_ns,0.909
sre_bucket,power_mw,55.2994
sre_bucket,setup_slack_ns,0.041211
sre_bucket,synth_cells,22527
sre_bucket,timed_endpoints,13308
sre_bucket,wire_length_um,136560
sre_top,bench_lines_per_kcycle,1000
sre_top,bench_mbist_cycles,2585
sre_top,bench_steady_end_ns,2249
sre_top,bench_steady_start_ns,431
sre_top,cell_area_um2,9501.95
sre_top,core_area_um2,53328.5
sre_top,die_area_um2,54430.1
sre_top,excepted_endpoints,2632
sre_top,exceptions,11
sre_top,hold_slack_ns,0.014023
sre_top,max_delays_ns,5.909
sre_top,period_ns,0.909
sre_top,power_mw,256.53
sre_top,setup_slack_ns,0.013928
sre_top,synth_cells,61412
sre_top,timed_endpoints,48854
sre_top,wire_length_um,502902
sre_top-eco,bench_lines_per_kcycle,1000
sre_top-eco,bench_mbist_cycles,2585
sre_top-eco,bench_steady_end_ns,2249
sre_top-eco,bench_steady_start_ns,431
sre_top-eco,cell_area_um2,9506.22
sre_top-eco,core_area_um2,53328.5
sre_top-eco,die_area_um2,54430.1
sre_top-eco,excepted_endpoints,2632
sre_top-eco,exceptions,11
sre_top-eco,hold_slack_ns,0.014012
sre_top-eco,max_delays_ns,5.909
sre_top-eco,period_ns,0.909
sre_top-eco,power_mw,256.555
sre_top-eco,setup_slack_ns,0.01225
sre_top-eco,synth_cells,61722
sre_top-eco,timed_endpoints,48870
sre_top-eco,wire_length_um,509486
