name,figure,value
mau,bench_chained_latency_cycles,17
mau,bench_chained_vectors_per_kcycle,500
mau,bench_latency_cycles,9
mau,bench_traffic_end_ns,30187.5
mau,bench_traffic_start_ns,26088.5
mau,bench_vectors_per_kcycle,1000
mau,cell_area_um2,13788.1
mau,core_area_um2,61449.5
mau,die_area_um2,62899.2
mau,excepted_endpoints,348
mau,exceptions,10
mau,hold_slack_ns,-0.004699
mau,max_delays_ns,1
mau,period_ns,1
mau,power_mw,169.71
mau,setup_slack_ns,-0.008709
mau,synth_cells,83341
mau,timed_endpoints,49740
mau,wire_length_um,1.48371e+06
mau-B,bench_chained_latency_cycles,17
mau-B,bench_chained_vectors_per_kcycle,500
mau-B,bench_latency_cycles,9
mau-B,bench_traffic_end_ns,30187.5
mau-B,bench_traffic_start_ns,26088.5
mau-B,bench_vectors_per_kcycle,1000
mau-B,cell_area_um2,13750.5
mau-B,core_area_um2,58362.1
mau-B,die_area_um2,59754.2
mau-B,excepted_endpoints,348
mau-B,exceptions,10
mau-B,hold_slack_ns,-0.003512
mau-B,max_delays_ns,1
mau-B,period_ns,1
mau-B,power_mw,169.526
mau-B,setup_slack_ns,-0.018979
mau-B,synth_cells,83341
mau-B,timed_endpoints,49746
mau-B,wire_length_um,1.43327e+06
