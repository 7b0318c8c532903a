name,figure,value
mbt_part,bench_beam_interval_cycles,4
mbt_part,bench_latency_cycles,9
mbt_part,bench_peak_end_ns,131742
mbt_part,bench_peak_start_ns,130217
mbt_part,bench_update_cycles,417
mbt_part,cell_area_um2,442365
mbt_part,core_area_um2,1.05579e+06
mbt_part,die_area_um2,1.07327e+06
mbt_part,excepted_endpoints,0
mbt_part,exceptions,6
mbt_part,hold_slack_ns,0.134721
mbt_part,period_ns,7.518
mbt_part,power_mw,29.6039
mbt_part,setup_slack_ns,0.830551
mbt_part,synth_cells,20831
mbt_part,timed_endpoints,26299
mbt_part,wire_length_um,1.63003e+06
mbt_top,bench_beam_interval_cycles,4
mbt_top,bench_latency_cycles,9
mbt_top,bench_peak_end_ns,131742
mbt_top,bench_peak_start_ns,130217
mbt_top,bench_update_cycles,417
mbt_top,cell_area_um2,766183
mbt_top,core_area_um2,6.61024e+06
mbt_top,die_area_um2,6.65201e+06
mbt_top,excepted_endpoints,6490
mbt_top,exceptions,18
mbt_top,hold_slack_ns,0.11104
mbt_top,max_delays_ns,62.554
mbt_top,period_ns,7.518
mbt_top,power_mw,154.131
mbt_top,setup_slack_ns,0.127081
mbt_top,synth_cells,30705
mbt_top,timed_endpoints,48872
mbt_top,wire_length_um,5.65979e+06
mbt_top_compact,bench_beam_interval_cycles,4
mbt_top_compact,bench_latency_cycles,9
mbt_top_compact,bench_peak_end_ns,131742
mbt_top_compact,bench_peak_start_ns,130217
mbt_top_compact,bench_update_cycles,417
mbt_top_compact,cell_area_um2,758515
mbt_top_compact,core_area_um2,6.29262e+06
mbt_top_compact,die_area_um2,6.33356e+06
mbt_top_compact,excepted_endpoints,6482
mbt_top_compact,exceptions,18
mbt_top_compact,hold_slack_ns,0.114274
mbt_top_compact,max_delays_ns,62.554
mbt_top_compact,period_ns,7.518
mbt_top_compact,power_mw,152.584
mbt_top_compact,setup_slack_ns,0.116878
mbt_top_compact,synth_cells,30529
mbt_top_compact,timed_endpoints,48971
mbt_top_compact,wire_length_um,5.71865e+06
mbt_top_eco,bench_beam_interval_cycles,4
mbt_top_eco,bench_latency_cycles,9
mbt_top_eco,bench_peak_end_ns,131742
mbt_top_eco,bench_peak_start_ns,130217
mbt_top_eco,bench_update_cycles,417
mbt_top_eco,cell_area_um2,761164
mbt_top_eco,core_area_um2,6.68892e+06
mbt_top_eco,die_area_um2,6.73089e+06
mbt_top_eco,excepted_endpoints,6478
mbt_top_eco,exceptions,18
mbt_top_eco,hold_slack_ns,0.101467
mbt_top_eco,max_delays_ns,62.554
mbt_top_eco,period_ns,7.518
mbt_top_eco,power_mw,156.401
mbt_top_eco,setup_slack_ns,0.295454
mbt_top_eco,synth_cells,30529
mbt_top_eco,timed_endpoints,48962
mbt_top_eco,wire_length_um,5.46876e+06
