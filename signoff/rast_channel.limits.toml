kind = "block"
kit = "ihp-sg13g2"
cells = 32000

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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

# outline fixed at RTL freeze: 3:2 at 52% starting utilization with the macros
[[goal]]
figure = "die_area_um2"
max = 2890000.0

# power on the sustained workload, typical corner, at the 9.0 ns grade; release 1.2's 0.420 nJ per cycle
[power]
workload = "test=workload"
mode = "func"
corner = "typ_1p20V_25C"

[[goal]]
figure = "power_mw"
max = 46.6
