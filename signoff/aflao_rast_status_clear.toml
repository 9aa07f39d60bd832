include = "signoff/aflao_rast.limits.toml"
design = "eco/status_clear/aflao_rast.json"
patience = 6

# folders of the ECO's layout (which also holds the synthesis of the patched RTL), of the
# release 1.0 top that it starts from, and of the partition's hand-off
[vars]
top = "build/aflao_rast/results/ihp-sg13g2/aflao_rast/status_clear"
start = "build/aflao_rast/results/ihp-sg13g2/aflao_rast/eco2"
partition = "build/rast_channel/results/ihp-sg13g2/rast_channel/eco2"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

# The kit's extra rule decks are left out, as signoff's release bar does for a design of over
# 10,000 cells.
[decks]
extra_rules = false

[frozen]
start = "$start/6_final.odb"
keep = ["ports", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "status_clear is a functional ECO of the command decoder's error flag on the release 1.0 top, so only its logic may change"

[[mode]]
name = "func"
sdc = ["constraints/aflao_rast.func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/aflao_rast.bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aflao_rast.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"
model = ["tb/rm_ihpsg13_2p_1024x32_model.sv"]

[[macro]]
name = "rast_channel"
lef = "$partition/rast_channel.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/rast_channel_slow.lib", typical = "$partition/rast_channel_typ.lib", fast = "$partition/rast_channel_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement into the scan ports that the RTL declares"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the asynchronous reset is released through the top's two-flop synchronizer in test control"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in scan shift test_mode bypasses the synchronizers, so rst_n drives the registers directly"

# targets of the ECO
[[goal]]
figure = "cells_added"
max = 60.0

[[goal]]
figure = "cells_moved"
max = 0.0

[[goal]]
figure = "nets_rerouted"
max = 200.0
