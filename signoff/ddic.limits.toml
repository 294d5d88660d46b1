kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[power]
workload = "test=full_load"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[timing.clock]]
name = "core_clk"
modes = ["func", "bist"]
period_ns = 11.574
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "pix_clk"
modes = ["func", "bist"]
period_ns = 92.592
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "link_clk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = "pix_clk"
modes = ["shift"]
period_ns = 400.0
uncertainty_ns = [0.05, 0.35]
optional = true

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.35]

[[timing.port]]
name = "link_d*"
modes = ["func", "bist"]
input_ns = [0.5, 4.5]
both_edges = true
against = "pin"

[[timing.port]]
name = "link_valid"
modes = ["func", "bist"]
input_ns = [0.5, 4.5]
against = "pin"

[[timing.port]]
name = "pix_d*"
modes = ["func", "bist"]
output_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "pix_hs"
modes = ["func", "bist"]
output_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "pix_vs"
modes = ["func", "bist"]
output_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "pix_de"
modes = ["func", "bist"]
output_ns = [0.0, 40.0]
against = "pin"

[[timing.port]]
name = "ring_in"
modes = ["func", "bist"]
input_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = "ring_frame"
modes = ["func", "bist"]
input_ns = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = "ring_out"
modes = ["func", "bist"]
output_ns = [0.0, 45.0]
against = "pin"

[[goal]]
figure = "bench_fifo_overflows"
max = 0

[[goal]]
figure = "bench_link_mpx_s"
min = 66.0

[[goal]]
figure = "bench_refresh_latency_cycles"
max = 12

# Outline fixed at RTL freeze: core sized for 52% utilization after scan, die 4277 x 4277 um.
[[goal]]
figure = "die_area_um2"
min = 18200000
max = 18300000

# Release 1.1: standard-cell power at full load (the sign-off's power less SRAMs and pads),
# 10% below release 1.0's 21.38 mW.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw - pad_power_mw"
max = 19.2
