kind = "block"
kit = "asap7"

# planned size 50,000 cells; twice that as a ceiling
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static IR analysis figures for the memories
[power]
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeram7_64x256 = 3.0

# core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# record stream and survivor stream, west edge
[[timing.port]]
name = ["record_valid", "record_data*", "record_ready", "survivor_valid", "survivor_data*", "survivor_ready"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# payload stream, north edge
[[timing.port]]
name = ["payload_valid", "payload_data*", "payload_ready"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# replay stream, east edge
[[timing.port]]
name = ["replay_valid", "replay_data*", "replay_ready"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# reset, status and test ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# cull pipeline rate: one record every ten cycles
[[goal]]
figure = "bench_record_interval_cycles"
max = 10.0

# cull latency: fixed, at most 24 cycles from acceptance to bin decision
[[goal]]
figure = "bench_max_cull_latency_max_cycles"
max = 24.0

[[goal]]
figure = "cull_latency_spread_cycles"
value = "bench_max_cull_latency_max_cycles - bench_min_cull_latency_min_cycles"
max = 0.0

# replay rate: 64 / testers cycles for each meshlet-bin pair
[[goal]]
figure = "replay_pair_excess_cycles"
value = "bench_replay_pair_cycles - 64.0 / bench_testers"
max = 0.0

# outline fixed at RTL freeze: die 179.064 x 149.580 um, core 176.904 x 147.420 um
[[goal]]
figure = "die_area_um2"
max = 26785.0
