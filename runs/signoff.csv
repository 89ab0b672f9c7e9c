name,figure,value
rfc,bench_compress_samples_per_cycle,16
rfc,bench_decode_bubbles_per_fetch,3
rfc,bench_decode_samples_per_cycle,30.86
rfc,bench_raw_compress_samples_per_cycle,16
rfc,bench_raw_decode_bound_samples_per_cycle,25.25
rfc,bench_raw_decode_samples_per_cycle,25.62
rfc,cell_area_um2,14076.8
rfc,core_area_um2,50866.3
rfc,die_area_um2,53669.4
rfc,excepted_endpoints,1588
rfc,exceptions,18
rfc,hold_slack_ns,0.006052
rfc,max_delays_ns,2.888
rfc,period_ns,0.888888
rfc,power_mw,128.772
rfc,setup_slack_ns,0.021008
rfc,synth_cells,83785
rfc,timed_endpoints,73361
rfc,wire_length_um,831783
