include = "signoff/aflao_rast.limits.toml"
design = "designs/aflao_rast_zoom_off.json"
patience = 6

# Release 1.4: the top's release 1.3 layout with the zoom_off partition merged into its GDS.
# Its database is the release 1.3 hand-off, copied, and the partition's views are those of
# the zoom_off variant.
[vars]
top = "build/aflao_rast/results/ihp-sg13g2/aflao_rast/zoom_off"
partition = "build/rast_channel/results/ihp-sg13g2/rast_channel/zoom_off"

[files]
synth = "build/aflao_rast/results/ihp-sg13g2/aflao_rast/base/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

# The kit's extra rule decks are left out, as signoff's release bar does for a design of over
# 10,000 cells.
[decks]
extra_rules = false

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
report = "build/signoff/rast_channel_zoom_off/report.json"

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

# Every cell, connection, wire and via of the top is that of the release 1.3 hand-off. The
# comparison starts from that hand-off's DEF, because its database is a byte copy of the final
# layout and the command refuses a start that is the final layout itself.
[frozen]
start = "build/aflao_rast/results/ihp-sg13g2/aflao_rast/eco2/6_final.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "the top's layout is unchanged by CONTROL zoom_off, which lies inside the partition"

[[goal]]
figure = "nets_rerouted"
max = 0
