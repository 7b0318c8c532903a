name,figure,value
mbt_part,bench_beam_interval_cycles,4
mbt_part,bench_latency_cycles,9
mbt_part,bench_peak_end_ns,131742
mbt_part,bench_peak_start_ns,130217
mbt_part,bench_update_cycles,417
mbt_part,cell_area_um2,442443
mbt_part,core_area_um2,1.05684e+06
mbt_part,die_area_um2,1.07433e+06
mbt_part,excepted_endpoints,0
mbt_part,exceptions,6
mbt_part,hold_slack_ns,0.128978
mbt_part,period_ns,7.518
mbt_part,power_mw,26.1339
mbt_part,setup_slack_ns,0.769565
mbt_part,synth_cells,20733
mbt_part,timed_endpoints,26449
mbt_part,wire_length_um,1.62755e+06
