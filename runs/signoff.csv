name,figure,value
rfc,bench_compress_samples_per_cycle,16
rfc,bench_decode_bubbles_per_fetch,3
rfc,bench_decode_samples_per_cycle,30.86
rfc,bench_raw_compress_samples_per_cycle,16
rfc,bench_raw_decode_bound_samples_per_cycle,25.25
rfc,bench_raw_decode_samples_per_cycle,25.62
rfc,cell_area_um2,12527.8
rfc,core_area_um2,50742.5
rfc,die_area_um2,53581.5
rfc,excepted_endpoints,1706
rfc,exceptions,17
rfc,hold_slack_ns,0.006654
rfc,max_delays_ns,2.888
rfc,period_ns,0.888888
rfc,power_mw,60.8028
rfc,setup_slack_ns,0.07333
rfc,synth_cells,63114
rfc,timed_endpoints,94998
rfc,wire_length_um,741255
