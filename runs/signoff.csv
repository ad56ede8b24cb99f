name,figure,value
hoylake,bench_frame_cycles,5593
hoylake,bench_lanes,4
hoylake,bench_latency_frames,10
hoylake,bench_update_cycles,174
hoylake,cell_area_um2,1.29442e+06
hoylake,core_area_um2,6.45241e+06
hoylake,die_area_um2,1.06662e+07
hoylake,excepted_endpoints,22190
hoylake,exceptions,30
hoylake,hold_slack_ns,0.087842
hoylake,max_delays_ns,59.434
hoylake,multicycles,49
hoylake,period_ns,9.434
hoylake,power_mw,43.0878
hoylake,setup_slack_ns,0.884499
hoylake,synth_cells,57833
hoylake,timed_endpoints,95613
hoylake,update_budget_cycles,46
hoylake,wire_length_um,4.25033e+06
hoylake-2-0,bench_frame_cycles,5593
hoylake-2-0,bench_lanes,4
hoylake-2-0,bench_latency_frames,10
hoylake-2-0,bench_update_cycles,174
hoylake-2-0,cell_area_um2,1.30887e+06
hoylake-2-0,core_area_um2,6.45241e+06
hoylake-2-0,die_area_um2,1.06662e+07
hoylake-2-0,excepted_endpoints,22032
hoylake-2-0,exceptions,28
hoylake-2-0,hold_slack_ns,0.032249
hoylake-2-0,max_delays_ns,59.434
hoylake-2-0,multicycles,49
hoylake-2-0,period_ns,9.434
hoylake-2-0,power_mw,28.9856
hoylake-2-0,setup_slack_ns,0.856926
hoylake-2-0,synth_cells,58090
hoylake-2-0,timed_endpoints,95908
hoylake-2-0,update_budget_cycles,46
hoylake-2-0,wire_length_um,4.39786e+06
hoylake-2-1,bench_frame_cycles,5593
hoylake-2-1,bench_lanes,4
hoylake-2-1,bench_latency_frames,10
hoylake-2-1,bench_update_cycles,174
hoylake-2-1,cell_area_um2,1.30887e+06
hoylake-2-1,core_area_um2,6.45241e+06
hoylake-2-1,die_area_um2,1.06662e+07
hoylake-2-1,excepted_endpoints,22032
hoylake-2-1,exceptions,28
hoylake-2-1,hold_slack_ns,0.032249
hoylake-2-1,max_delays_ns,59.434
hoylake-2-1,multicycles,49
hoylake-2-1,period_ns,9.434
hoylake-2-1,power_mw,28.986
hoylake-2-1,setup_slack_ns,0.856902
hoylake-2-1,synth_cells,58155
hoylake-2-1,timed_endpoints,95908
hoylake-2-1,update_budget_cycles,46
hoylake-2-1,wire_length_um,4.3979e+06
hoylake-3-0,bench_frame_cycles,5593
hoylake-3-0,bench_lanes,4
hoylake-3-0,bench_latency_frames,10
hoylake-3-0,bench_update_cycles,174
hoylake-3-0,cell_area_um2,1.30845e+06
hoylake-3-0,core_area_um2,5.14382e+06
hoylake-3-0,die_area_um2,8.9626e+06
hoylake-3-0,excepted_endpoints,22136
hoylake-3-0,exceptions,28
hoylake-3-0,hold_slack_ns,0.083603
hoylake-3-0,max_delays_ns,59.434
hoylake-3-0,multicycles,49
hoylake-3-0,period_ns,9.434
hoylake-3-0,power_mw,29.3525
hoylake-3-0,setup_slack_ns,0.946295
hoylake-3-0,synth_cells,58090
hoylake-3-0,timed_endpoints,95908
hoylake-3-0,update_budget_cycles,46
hoylake-3-0,wire_length_um,4.54984e+06
hoylake-eco,bench_frame_cycles,5593
hoylake-eco,bench_lanes,4
hoylake-eco,bench_latency_frames,10
hoylake-eco,bench_update_cycles,174
hoylake-eco,cell_area_um2,1.29442e+06
hoylake-eco,core_area_um2,6.45241e+06
hoylake-eco,die_area_um2,1.06662e+07
hoylake-eco,excepted_endpoints,22190
hoylake-eco,exceptions,30
hoylake-eco,hold_slack_ns,0.087842
hoylake-eco,max_delays_ns,59.434
hoylake-eco,multicycles,49
hoylake-eco,period_ns,9.434
hoylake-eco,power_mw,43.0884
hoylake-eco,setup_slack_ns,0.884499
hoylake-eco,synth_cells,57718
hoylake-eco,timed_endpoints,95613
hoylake-eco,update_budget_cycles,46
hoylake-eco,wire_length_um,4.25914e+06
hoylake-scan-hold,bench_frame_cycles,5593
hoylake-scan-hold,bench_lanes,4
hoylake-scan-hold,bench_latency_frames,10
hoylake-scan-hold,bench_update_cycles,174
hoylake-scan-hold,cell_area_um2,1.29442e+06
hoylake-scan-hold,core_area_um2,6.45241e+06
hoylake-scan-hold,die_area_um2,1.06662e+07
hoylake-scan-hold,excepted_endpoints,22166
hoylake-scan-hold,exceptions,28
hoylake-scan-hold,hold_slack_ns,0.087843
hoylake-scan-hold,max_delays_ns,59.434
hoylake-scan-hold,multicycles,49
hoylake-scan-hold,period_ns,9.434
hoylake-scan-hold,power_mw,39.5531
hoylake-scan-hold,setup_slack_ns,0.884504
hoylake-scan-hold,synth_cells,57718
hoylake-scan-hold,timed_endpoints,95601
hoylake-scan-hold,update_budget_cycles,46
hoylake-scan-hold,wire_length_um,4.26318e+06
