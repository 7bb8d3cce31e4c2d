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
