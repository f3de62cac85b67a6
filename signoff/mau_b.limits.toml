kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_64x256 = 6.0 }

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["rp_clk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = ["hv_in_valid", "hv_in_data"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["hv_out_valid", "hv_out_data"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["hv_in_ready"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["hv_out_ready"]
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = ["cnt0_*", "cnt1_*"]
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["rp_req", "rp_write", "rp_addr", "rp_wdata"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["rp_ack", "rp_rdata"]
modes = ["func"]
output_ns = [0.0, 4.0]

[[goal]]
figure = "bench_vectors_per_kcycle"
min = 999

[[goal]]
figure = "bench_chained_vectors_per_kcycle"
min = 499

[[goal]]
figure = "bench_latency_cycles"
max = 10

[[goal]]
figure = "bench_chained_latency_cycles"
max = 17

[[goal]]
figure = "die_area_um2"
min = 62225
max = 63460
