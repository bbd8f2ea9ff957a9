kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["tck"]
modes = ["func", "shift", "capture", "bist", "jtag"]
period_ns = 20.0

[[timing.clock]]
name = ["clk", "hclk"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["clk"]
modes = ["func", "capture", "bist", "jtag"]
period_ns = 0.6803

[[timing.clock]]
name = ["hclk"]
modes = ["func", "capture", "bist", "jtag"]
period_ns = 2.0

[[timing.clock]]
name = ["*"]
modes = ["func", "shift", "capture", "bist", "jtag"]
uncertainty_ns = [0.008, 0.020]

[[timing.port]]
name = ["pix*"]
modes = ["func", "shift", "capture", "bist", "jtag"]
input_ns = [0.0, 0.442]
output_ns = [0.0, 0.442]

[[timing.port]]
name = ["wb*"]
modes = ["func", "shift", "capture", "bist", "jtag"]
input_ns = [0.0, 0.306]
output_ns = [0.0, 0.306]

[[timing.port]]
name = ["h*"]
modes = ["func", "shift", "capture", "bist", "jtag"]
input_ns = [0.0, 0.8]
output_ns = [0.0, 0.8]

[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "shift", "capture", "bist", "jtag"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func", "shift", "capture", "bist", "jtag"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture", "bist", "jtag"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "mb_cycles_over_budget"
value = "bench_mb_cycles - 48 / bench_filter_units - 8"
max = 0.0

# Outline at RTL freeze: 889.920 x 296.460 um (3:1), engines of
# 207.792 x 115.560 um at 58% utilization, derived in the plan (Floorplan).
[[goal]]
figure = "die_area_um2"
max = 263826.0
