name,figure,value
scf,bench_bist_cycles,2564
scf,bench_fold_per_kcycle,1000
scf,bench_gather_width,4
scf,bench_host_per_kcycle,1000
scf,bench_inv_per_kcycle,500
scf,bench_inv_visible_cycles_max,2
scf,bench_map_latency_cycles_max,5
scf,bench_power_from_ns,13375.7
scf,bench_power_to_ns,16711.7
scf,bench_scan_cycles_max,176
scf,cell_area_um2,10210.2
scf,core_area_um2,45741.9
scf,die_area_um2,46689.5
scf,excepted_endpoints,3606
scf,exceptions,11
scf,hold_slack_ns,0.01171
scf,max_delays_ns,11.111
scf,period_ns,1.111
scf,power_mw,58.3137
scf,scan_cycles_over_bound,-21
scf,setup_slack_ns,0.214624
scf,synth_cells,63003
scf,timed_endpoints,73956
scf,wire_length_um,716318
scf_1ghz,bench_bist_cycles,2564
scf_1ghz,bench_fold_per_kcycle,1000
scf_1ghz,bench_gather_width,4
scf_1ghz,bench_host_per_kcycle,1000
scf_1ghz,bench_inv_per_kcycle,500
scf_1ghz,bench_inv_visible_cycles_max,2
scf_1ghz,bench_map_latency_cycles_max,5
scf_1ghz,bench_power_from_ns,12058.5
scf_1ghz,bench_power_to_ns,15058.5
scf_1ghz,bench_scan_cycles_max,178
scf_1ghz,cell_area_um2,10210.2
scf_1ghz,core_area_um2,45741.9
scf_1ghz,die_area_um2,46689.5
scf_1ghz,excepted_endpoints,3606
scf_1ghz,exceptions,11
scf_1ghz,hold_slack_ns,0.01171
scf_1ghz,max_delays_ns,11
scf_1ghz,period_ns,1
scf_1ghz,power_mw,61.7618
scf_1ghz,scan_cycles_over_bound,-21
scf_1ghz,setup_slack_ns,0.107024
scf_1ghz,synth_cells,63003
scf_1ghz,timed_endpoints,73956
scf_1ghz,wire_length_um,716318
scf_compact,bench_bist_cycles,2564
scf_compact,bench_fold_per_kcycle,1000
scf_compact,bench_gather_width,4
scf_compact,bench_host_per_kcycle,1000
scf_compact,bench_inv_per_kcycle,500
scf_compact,bench_inv_visible_cycles_max,2
scf_compact,bench_map_latency_cycles_max,5
scf_compact,bench_power_from_ns,12058.5
scf_compact,bench_power_to_ns,15058.5
scf_compact,bench_scan_cycles_max,178
scf_compact,cell_area_um2,10267.8
scf_compact,core_area_um2,36498.1
scf_compact,die_area_um2,37345.6
scf_compact,excepted_endpoints,3602
scf_compact,exceptions,11
scf_compact,hold_slack_ns,0.011615
scf_compact,max_delays_ns,11
scf_compact,period_ns,1
scf_compact,power_mw,62.1263
scf_compact,scan_cycles_over_bound,-21
scf_compact,setup_slack_ns,0.071466
scf_compact,synth_cells,63003
scf_compact,timed_endpoints,73937
scf_compact,wire_length_um,770258
scf_eco,bench_bist_cycles,2564
scf_eco,bench_fold_per_kcycle,1000
scf_eco,bench_gather_width,4
scf_eco,bench_host_per_kcycle,1000
scf_eco,bench_inv_per_kcycle,500
scf_eco,bench_inv_visible_cycles_max,2
scf_eco,bench_map_latency_cycles_max,5
scf_eco,bench_power_from_ns,13375.7
scf_eco,bench_power_to_ns,16711.7
scf_eco,bench_scan_cycles_max,176
scf_eco,cell_area_um2,10185.3
scf_eco,core_area_um2,45741.9
scf_eco,die_area_um2,46689.5
scf_eco,excepted_endpoints,3544
scf_eco,exceptions,11
scf_eco,hold_slack_ns,0.012145
scf_eco,max_delays_ns,11.111
scf_eco,period_ns,1.111
scf_eco,power_mw,58.0675
scf_eco,scan_cycles_over_bound,-25
scf_eco,setup_slack_ns,0.068067
scf_eco,synth_cells,61959
scf_eco,timed_endpoints,73782
scf_eco,wire_length_um,707496
scf_wide,bench_bist_cycles,2564
scf_wide,bench_fold_per_kcycle,1000
scf_wide,bench_gather_width,4
scf_wide,bench_host_per_kcycle,1000
scf_wide,bench_inv_per_kcycle,500
scf_wide,bench_inv_visible_cycles_max,2
scf_wide,bench_map_latency_cycles_max,5
scf_wide,bench_power_from_ns,12058.5
scf_wide,bench_power_to_ns,15058.5
scf_wide,bench_scan_cycles_max,178
scf_wide,cell_area_um2,9504.5
scf_wide,core_area_um2,45741.9
scf_wide,die_area_um2,46689.5
scf_wide,excepted_endpoints,3344
scf_wide,exceptions,11
scf_wide,hold_slack_ns,0.012187
scf_wide,max_delays_ns,11
scf_wide,period_ns,1
scf_wide,power_mw,60.9508
scf_wide,scan_cycles_over_bound,-21
scf_wide,setup_slack_ns,0.05021
scf_wide,synth_cells,55575
scf_wide,timed_endpoints,69939
scf_wide,wire_length_um,580584
