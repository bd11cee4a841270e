name,figure,value
wcb_slice,bench_flagged_writes_per_kcycle,673.2
wcb_slice,bench_full_line_latency_cycles,9
wcb_slice,bench_full_lines_per_kcycle,1000
wcb_slice,bench_relaxed_writes_per_kcycle,1000
wcb_slice,bench_strong_writes_per_kcycle,111.9
wcb_slice,cell_area_um2,5309.66
wcb_slice,core_area_um2,14673.5
wcb_slice,die_area_um2,15177
wcb_slice,excepted_endpoints,7613
wcb_slice,exceptions,1
wcb_slice,hold_slack_ns,0.008516
wcb_slice,period_ns,1.176
wcb_slice,power_mw,36.1938
wcb_slice,setup_slack_ns,0.01163
wcb_slice,synth_cells,25808
wcb_slice,timed_endpoints,41487
wcb_slice,wire_length_um,277126
wcb_slice_eco,bench_flagged_writes_per_kcycle,673.2
wcb_slice_eco,bench_full_line_latency_cycles,9
wcb_slice_eco,bench_full_lines_per_kcycle,1000
wcb_slice_eco,bench_relaxed_writes_per_kcycle,1000
wcb_slice_eco,bench_strong_writes_per_kcycle,111.9
wcb_slice_eco,cell_area_um2,5441.93
wcb_slice_eco,core_area_um2,14673.5
wcb_slice_eco,die_area_um2,15177
wcb_slice_eco,excepted_endpoints,7613
wcb_slice_eco,exceptions,1
wcb_slice_eco,hold_slack_ns,0.007304
wcb_slice_eco,period_ns,1.176
wcb_slice_eco,power_mw,36.8695
wcb_slice_eco,setup_slack_ns,0.006888
wcb_slice_eco,synth_cells,25923
wcb_slice_eco,timed_endpoints,41487
wcb_slice_eco,wire_length_um,288482
