include = "signoff/rast_channel.limits.toml"
design = "designs/rast_channel_zoom_off.json"
patience = 4

# Release 1.4: the release 1.3 hand-off (eco2) with CONTROL zoom_off added in spare cells and
# metal alone. Equivalence is proved against the patched RTL as the flow synthesizes it.
[vars]
layout = "build/rast_channel/results/ihp-sg13g2/rast_channel/zoom_off"

[files]
synth = "build/rast_channel/results/ihp-sg13g2/rast_channel/zoom_off_synth/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/rast_channel.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/rast_channel.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rast_channel.shift.sdc"]

# partition port budgets: inputs are registered at the edge and outputs come from registers, so the
# top keeps 60% of the period for its spine wires; the negative minimum keeps boundary hold inside
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [-0.5, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.5, 24.0]
output_ns = [0.0, 24.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/rm_ihpsg13_2p_1024x32_model.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement into the scan ports that the RTL declares"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the asynchronous reset is released through the partition's own two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan shift test_mode bypasses the synchronizer, so rst_n drives the registers directly"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[31]", "cfg_wdata[30]", "cfg_wdata[29]", "cfg_wdata[28]", "cfg_wdata[27]", "cfg_wdata[26]", "cfg_wdata[25]", "cfg_wdata[24]"]
reason = "the command decoder refuses ratios above 0x00FF_FFFF and every other register is 16 bits or less, so bits 31 to 24 of a configuration write carry no information"

# The base layers, the cells and their places, and the partition's pins and outline are
# those of the release 1.3 hand-off.
[frozen]
start = "build/rast_channel/results/ihp-sg13g2/rast_channel/eco2/6_final.odb"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "ports"]
reason = "CONTROL zoom_off is a metal-only change on the release 1.3 layout"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The change can touch 29 nets: five new ones, the clock, reset and scan enable of three
# flops, the write data bit, the trigger term, three scan links and at most ten tie nets of
# the five spares. One more is allowed for a held net that the route releases.
[[goal]]
figure = "nets_rerouted"
max = 30
