kind = "block"
kit = "asap7"
cells = 130000

[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "bist"]
period_ns = 0.6803

[[timing.clock]]
name = ["*"]
modes = ["func", "shift", "capture", "bist"]
uncertainty_ns = [0.008, 0.020]

[[goal]]
figure = "mb_cycles_over_budget"
value = "bench_mb_cycles - 48 / bench_filter_units - 8"
max = 0.0

# Outline at RTL freeze: 207.792 x 115.560 um at 58% utilization, derived in
# the plan (Floorplan).
[[goal]]
figure = "die_area_um2"
max = 24013.0
