name,figure,value
rfc,bench_compress_samples_per_cycle,16
rfc,bench_decode_bubbles_per_fetch,3
rfc,bench_decode_samples_per_cycle,30.86
rfc,bench_raw_compress_samples_per_cycle,16
rfc,bench_raw_decode_bound_samples_per_cycle,25.25
rfc,bench_raw_decode_samples_per_cycle,25.62
rfc,cell_area_um2,12857.4
rfc,core_area_um2,50742.5
rfc,die_area_um2,53581.5
rfc,excepted_endpoints,1721
rfc,exceptions,19
rfc,hold_slack_ns,0.006482
rfc,max_delays_ns,6.28889
rfc,period_ns,0.888888
rfc,power_mw,60.9357
rfc,setup_slack_ns,0.113595
rfc,synth_cells,65474
rfc,timed_endpoints,95937
rfc,wire_length_um,772417
rfc_1250,bench_compress_samples_per_cycle,16
rfc_1250,bench_decode_bubbles_per_fetch,3
rfc_1250,bench_decode_samples_per_cycle,30.86
rfc_1250,bench_raw_compress_samples_per_cycle,16
rfc_1250,bench_raw_decode_bound_samples_per_cycle,25.25
rfc_1250,bench_raw_decode_samples_per_cycle,25.62
rfc_1250,cell_area_um2,12857.4
rfc_1250,core_area_um2,50742.5
rfc_1250,die_area_um2,53581.5
rfc_1250,excepted_endpoints,1721
rfc_1250,exceptions,19
rfc_1250,hold_slack_ns,0.006482
rfc_1250,max_delays_ns,6.2
rfc_1250,period_ns,0.8
rfc_1250,power_mw,67.3311
rfc_1250,setup_slack_ns,0.024707
rfc_1250,synth_cells,65474
rfc_1250,timed_endpoints,95937
rfc_1250,wire_length_um,772417
