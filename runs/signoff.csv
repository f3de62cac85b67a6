name,figure,value
mau-A,bench_chained_latency_cycles,17
mau-A,bench_chained_vectors_per_kcycle,500
mau-A,bench_latency_cycles,9
mau-A,bench_traffic_end_ns,30187.5
mau-A,bench_traffic_start_ns,26088.5
mau-A,bench_vectors_per_kcycle,1000
mau-A,cell_area_um2,14012
mau-A,core_area_um2,64762.9
mau-A,die_area_um2,66225.6
mau-A,excepted_endpoints,460
mau-A,exceptions,12
mau-A,hold_slack_ns,0.010022
mau-A,max_delays_ns,1
mau-A,multicycles,3
mau-A,period_ns,1
mau-A,power_mw,169.141
mau-A,setup_slack_ns,0.020491
mau-A,synth_cells,83339
mau-A,timed_endpoints,49744
mau-A,wire_length_um,1.43916e+06
mau-B,bench_chained_latency_cycles,17
mau-B,bench_chained_vectors_per_kcycle,500
mau-B,bench_latency_cycles,9
mau-B,bench_traffic_end_ns,30187.5
mau-B,bench_traffic_start_ns,26088.5
mau-B,bench_vectors_per_kcycle,1000
mau-B,cell_area_um2,14011.2
mau-B,core_area_um2,61509.1
mau-B,die_area_um2,62914.3
mau-B,excepted_endpoints,460
mau-B,exceptions,12
mau-B,hold_slack_ns,0.010032
mau-B,max_delays_ns,1
mau-B,multicycles,3
mau-B,period_ns,1
mau-B,power_mw,169.721
mau-B,setup_slack_ns,0.021285
mau-B,synth_cells,83339
mau-B,timed_endpoints,49746
mau-B,wire_length_um,1.43118e+06
