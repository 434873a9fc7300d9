name,figure,value
mie_slice,bench_hit_latency_cycles,33
mie_slice,bench_sectors_per_kcycle,1000
mie_slice,bench_workload_end_ns,29645
mie_slice,cell_area_um2,4636.72
mie_slice,core_area_um2,10965.3
mie_slice,die_area_um2,11477.4
mie_slice,excepted_endpoints,6456
mie_slice,exceptions,4
mie_slice,hold_slack_ns,0.010711
mie_slice,period_ns,1
mie_slice,power_mw,14.618
mie_slice,setup_slack_ns,0.064791
mie_slice,synth_cells,22601
mie_slice,timed_endpoints,20150
mie_slice,wire_length_um,243178
mie_slice-eco,bench_hit_latency_cycles,33
mie_slice-eco,bench_sectors_per_kcycle,1000
mie_slice-eco,bench_workload_end_ns,29645
mie_slice-eco,cell_area_um2,4658.05
mie_slice-eco,core_area_um2,10965.3
mie_slice-eco,die_area_um2,11477.4
mie_slice-eco,eco_cells,142
mie_slice-eco,excepted_endpoints,6481
mie_slice-eco,exceptions,4
mie_slice-eco,hold_slack_ns,0.010653
mie_slice-eco,period_ns,1
mie_slice-eco,power_mw,14.6238
mie_slice-eco,setup_slack_ns,0.062886
mie_slice-eco,synth_cells,22090
mie_slice-eco,timed_endpoints,20225
mie_slice-eco,wire_length_um,246504
mie_top,bench_hit_latency_cycles,33
mie_top,bench_sectors_per_kcycle,1000
mie_top,bench_workload_end_ns,29645
mie_top,cell_area_um2,2435.9
mie_top,core_area_um2,101549
mie_top,die_area_um2,103030
mie_top,excepted_endpoints,3835
mie_top,exceptions,9
mie_top,hold_slack_ns,0.00271
mie_top,max_delays_ns,1
mie_top,period_ns,1
mie_top,power_mw,130.592
mie_top,setup_slack_ns,0.018659
mie_top,synth_cells,9788
mie_top,timed_endpoints,18481
mie_top,wire_length_um,622560
mie_top-eco,bench_hit_latency_cycles,33
mie_top-eco,bench_sectors_per_kcycle,1000
mie_top-eco,bench_workload_end_ns,29645
mie_top-eco,cell_area_um2,2435.9
mie_top-eco,core_area_um2,101549
mie_top-eco,die_area_um2,103030
mie_top-eco,excepted_endpoints,3835
mie_top-eco,exceptions,9
mie_top-eco,hold_slack_ns,0.00271
mie_top-eco,max_delays_ns,1
mie_top-eco,period_ns,1
mie_top-eco,power_mw,130.617
mie_top-eco,setup_slack_ns,0.01869
mie_top-eco,synth_cells,9788
mie_top-eco,timed_endpoints,18481
mie_top-eco,wire_length_um,622560
mie_version,bench_hit_latency_cycles,33
mie_version,bench_sectors_per_kcycle,1000
mie_version,bench_workload_end_ns,29645
mie_version,cell_area_um2,3865.61
mie_version,core_area_um2,23727.5
mie_version,die_area_um2,24401.1
mie_version,excepted_endpoints,4607
mie_version,exceptions,4
mie_version,hold_slack_ns,0.012201
mie_version,period_ns,1
mie_version,power_mw,60.5417
mie_version,setup_slack_ns,0.041282
mie_version,synth_cells,22990
mie_version,timed_endpoints,16253
mie_version,wire_length_um,274331
