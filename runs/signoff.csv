name,figure,value
carluke_cps,bench_bist_cycles,2584
carluke_cps,bench_lanes,8
carluke_cps,bench_latency_cycles,535
carluke_cps,bench_users_per_cycle,8
carluke_cps,cell_area_um2,14982.9
carluke_cps,core_area_um2,46570
carluke_cps,die_area_um2,48479.4
carluke_cps,excepted_endpoints,0
carluke_cps,exceptions,4
carluke_cps,hold_slack_ns,0.006696
carluke_cps,latency_beyond_scan_cycles,23
carluke_cps,period_ns,1.176
carluke_cps,power_mw,93.0188
carluke_cps,setup_slack_ns,0.005004
carluke_cps,synth_cells,102595
carluke_cps,timed_endpoints,76666
carluke_cps,users_per_lane_cycle,1
carluke_cps,wire_length_um,1.14271e+06
carluke_cps_950,bench_bist_cycles,2584
carluke_cps_950,bench_lanes,8
carluke_cps_950,bench_latency_cycles,535
carluke_cps_950,bench_users_per_cycle,8
carluke_cps_950,cell_area_um2,14692
carluke_cps_950,core_area_um2,46570
carluke_cps_950,die_area_um2,48479.4
carluke_cps_950,excepted_endpoints,0
carluke_cps_950,exceptions,4
carluke_cps_950,hold_slack_ns,0.005464
carluke_cps_950,latency_beyond_scan_cycles,23
carluke_cps_950,period_ns,1.052
carluke_cps_950,power_mw,104.253
carluke_cps_950,setup_slack_ns,0.005017
carluke_cps_950,synth_cells,99467
carluke_cps_950,timed_endpoints,77633
carluke_cps_950,users_per_lane_cycle,1
carluke_cps_950,wire_length_um,1.10413e+06
carluke_cps_eco1,bench_bist_cycles,2584
carluke_cps_eco1,bench_lanes,8
carluke_cps_eco1,bench_latency_cycles,535
carluke_cps_eco1,bench_users_per_cycle,8
carluke_cps_eco1,cell_area_um2,15032.9
carluke_cps_eco1,core_area_um2,46570
carluke_cps_eco1,die_area_um2,48479.4
carluke_cps_eco1,excepted_endpoints,0
carluke_cps_eco1,exceptions,4
carluke_cps_eco1,hold_slack_ns,0.007107
carluke_cps_eco1,latency_beyond_scan_cycles,23
carluke_cps_eco1,period_ns,1.176
carluke_cps_eco1,power_mw,93.1311
carluke_cps_eco1,setup_slack_ns,0.00555
carluke_cps_eco1,synth_cells,98465
carluke_cps_eco1,timed_endpoints,77135
carluke_cps_eco1,users_per_lane_cycle,1
carluke_cps_eco1,wire_length_um,1.15292e+06
carluke_cps_eco2,bench_bist_cycles,2584
carluke_cps_eco2,bench_lanes,8
carluke_cps_eco2,bench_latency_cycles,535
carluke_cps_eco2,bench_users_per_cycle,8
carluke_cps_eco2,cell_area_um2,15032.9
carluke_cps_eco2,core_area_um2,46570
carluke_cps_eco2,die_area_um2,48479.4
carluke_cps_eco2,excepted_endpoints,0
carluke_cps_eco2,exceptions,4
carluke_cps_eco2,hold_slack_ns,0.007224
carluke_cps_eco2,latency_beyond_scan_cycles,23
carluke_cps_eco2,period_ns,1.176
carluke_cps_eco2,power_mw,93.1474
carluke_cps_eco2,setup_slack_ns,0.00555
carluke_cps_eco2,synth_cells,98465
carluke_cps_eco2,timed_endpoints,77135
carluke_cps_eco2,users_per_lane_cycle,1
carluke_cps_eco2,wire_length_um,1.15344e+06
carluke_cps_eco3,bench_bist_cycles,2584
carluke_cps_eco3,bench_lanes,8
carluke_cps_eco3,bench_latency_cycles,535
carluke_cps_eco3,bench_users_per_cycle,8
carluke_cps_eco3,cell_area_um2,14813.8
carluke_cps_eco3,core_area_um2,46570
carluke_cps_eco3,die_area_um2,48479.4
carluke_cps_eco3,excepted_endpoints,0
carluke_cps_eco3,exceptions,3
carluke_cps_eco3,hold_slack_ns,0.008302
carluke_cps_eco3,latency_beyond_scan_cycles,23
carluke_cps_eco3,period_ns,1.176
carluke_cps_eco3,power_mw,93.0092
carluke_cps_eco3,setup_slack_ns,0.00512
carluke_cps_eco3,synth_cells,100352
carluke_cps_eco3,timed_endpoints,77164
carluke_cps_eco3,users_per_lane_cycle,1
carluke_cps_eco3,wire_length_um,1.12723e+06
