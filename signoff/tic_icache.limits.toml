kind = "block"
kit = "asap7"
cells = 26000                      # planned 13,000 cells at the top, held at twice that

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop on each rail

[[corner]]
name = "SS"                        # 0.63 V, 100 C: setup and hold
role = "slow"
[[corner]]
name = "TT"
role = "typical"
[[corner]]
name = "FF"                        # hold
role = "fast"

[timing]
max_delay_ns = 0.937               # the asynchronous reset into its synchroniser

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.937                  # 1.067 GHz
uncertainty_ns = [0.008, 0.028]
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.028]

# fetch unit side, abutting
[[timing.port]]
name = ["fetch_req_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.375]           # fetch_req_ready
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0
[[timing.port]]
name = ["fetch_rsp_*"]
modes = ["func"]
output_ns = [0.0, 0.375]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

# L2 side, across the core
[[timing.port]]
name = ["fill_*", "snoop_*", "miss_req_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 6.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# sustained hits, one 32-byte fetch a cycle
[[goal]]
figure = "bench_hit_gbps"
min = 34.0
[[goal]]
figure = "bench_max_fetch_latency_cycles"
max = 8
[[goal]]
figure = "bench_max_snoop_latency_cycles"
max = 8
[[goal]]
figure = "bench_max_sweep_cycles"
max = 40
# Outline at RTL freeze: eight banks, their channels and the south strip, 1.5 times as wide as deep
[[goal]]
figure = "die_area_um2"
max = 115560
