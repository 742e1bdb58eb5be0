name,figure,value
irx,bench_atomic_ns,38
irx,bench_cycles,28439
irx,bench_nread_cycles,32
irx,bench_nread_latency_ns,224
irx,bench_swrite_cycles,32
irx,bench_swrite_saturated_cycles,32
irx,bench_write_under_atomics_ns,352
irx,cell_area_um2,725306
irx,core_area_um2,7.06065e+06
irx,die_area_um2,7.209e+06
irx,excepted_endpoints,4572
irx,exceptions,18
irx,hold_slack_ns,0.081666
irx,max_delays_ns,118.5
irx,period_ns,12.5
irx,power_mw,154.361
irx,setup_slack_ns,0.141509
irx,synth_cells,45675
irx,timed_endpoints,62522
irx,wire_length_um,5.5296e+06
irx_wp,bench_atomic_ns,38
irx_wp,bench_cycles,33463
irx_wp,bench_nread_cycles,32
irx_wp,bench_nread_latency_ns,208
irx_wp,bench_response_rate_128,1
irx_wp,bench_response_rate_16,1
irx_wp,bench_response_rate_256,1
irx_wp,bench_response_rate_32,1
irx_wp,bench_response_rate_64,1
irx_wp,bench_response_rate_min,1
irx_wp,bench_swrite_cycles,32
irx_wp,bench_swrite_saturated_cycles,32
irx_wp,bench_write_under_atomics_ns,336
irx_wp,cell_area_um2,735031
irx_wp,core_area_um2,7.06065e+06
irx_wp,die_area_um2,7.209e+06
irx_wp,excepted_endpoints,4534
irx_wp,exceptions,18
irx_wp,hold_slack_ns,0.065743
irx_wp,max_delays_ns,118.5
irx_wp,period_ns,12.5
irx_wp,power_mw,153.506
irx_wp,setup_slack_ns,0.11957
irx_wp,synth_cells,45795
irx_wp,timed_endpoints,62284
irx_wp,wire_length_um,5.76857e+06
