name,figure,value
rfc,bench_compress_samples_per_cycle,16
rfc,bench_decode_bubbles_per_fetch,3
rfc,bench_decode_samples_per_cycle,30.86
rfc,bench_raw_compress_samples_per_cycle,16
rfc,bench_raw_decode_bound_samples_per_cycle,25.25
rfc,bench_raw_decode_samples_per_cycle,25.62
rfc,cell_area_um2,12683.4
rfc,core_area_um2,50742.5
rfc,die_area_um2,53581.5
rfc,excepted_endpoints,1680
rfc,exceptions,17
rfc,hold_slack_ns,0.0066
rfc,max_delays_ns,2.888
rfc,period_ns,0.888888
rfc,power_mw,64.4132
rfc,setup_slack_ns,0.084025
rfc,synth_cells,62727
rfc,timed_endpoints,94553
rfc,wire_length_um,740884
rfc_eco,bench_compress_samples_per_cycle,16
rfc_eco,bench_decode_bubbles_per_fetch,3
rfc_eco,bench_decode_samples_per_cycle,30.86
rfc_eco,bench_raw_compress_samples_per_cycle,16
rfc_eco,bench_raw_decode_bound_samples_per_cycle,25.25
rfc_eco,bench_raw_decode_samples_per_cycle,25.62
rfc_eco,cell_area_um2,12794.5
rfc_eco,core_area_um2,50742.5
rfc_eco,die_area_um2,53581.5
rfc_eco,excepted_endpoints,1706
rfc_eco,exceptions,17
rfc_eco,hold_slack_ns,0.005841
rfc_eco,max_delays_ns,2.888
rfc_eco,period_ns,0.888888
rfc_eco,power_mw,64.4702
rfc_eco,setup_slack_ns,0.038191
rfc_eco,synth_cells,63114
rfc_eco,timed_endpoints,95022
rfc_eco,wire_length_um,754083
