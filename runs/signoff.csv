name,figure,value
mau,bench_chained_latency_cycles,17
mau,bench_chained_vectors_per_kcycle,500
mau,bench_latency_cycles,9
mau,bench_traffic_end_ns,30187.5
mau,bench_traffic_start_ns,26088.5
mau,bench_vectors_per_kcycle,1000
mau,cell_area_um2,13745.4
mau,core_area_um2,61449.5
mau,die_area_um2,62899.2
mau,excepted_endpoints,348
mau,exceptions,10
mau,hold_slack_ns,0.002212
mau,max_delays_ns,1
mau,period_ns,1
mau,power_mw,169.221
mau,setup_slack_ns,-0.144196
mau,synth_cells,83341
mau,timed_endpoints,49740
mau,wire_length_um,1.48293e+06
