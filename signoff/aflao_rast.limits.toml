kind = "block"
kit = "ihp-sg13g2"
cells = 24000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 9.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["acq*"]
modes = ["func", "bist"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["cmd_*", "ro_*"]
modes = ["func", "bist"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]

[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_plane_columns_per_cycle"
min = 2.0

[[goal]]
figure = "bench_dropped_samples"
max = 0.0

[[goal]]
figure = "bench_mbist_cycles"
max = 11000.0

[[goal]]
figure = "bench_readout_cycles"
max = 8192.0

# outline fixed at RTL freeze: four partitions, spine, channels and edge margins
[[goal]]
figure = "die_area_um2"
max = 13180000.0

# power on the sustained workload, typical corner, four partitions included, at the 9.0 ns grade; release 1.2's 1.880 nJ per cycle
[power]
workload = "test=workload"
mode = "func"
corner = "typ_1p20V_25C"

[[goal]]
figure = "power_mw"
max = 208.8
