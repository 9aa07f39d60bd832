include = "signoff/rast_channel.limits.toml"
design = "designs/rast_channel.json"
patience = 4

# The routed layout is the second ECO round's variant. The flow reads the base and first-round
# variants through -D layout=FOLDER, for the extraction that each ECO round repairs against.
[vars]
layout = "build/rast_channel/results/ihp-sg13g2/rast_channel/eco2"

[files]
synth = "build/rast_channel/results/ihp-sg13g2/rast_channel/base/1_2_yosys.v"
odb = "$layout/6_final.odb"
gds = "$layout/6_final.gds"

# The kit's extra rule decks are left out, as signoff's release bar does for a block of over
# 10,000 cells. On the release 1.4 partition they ran for 93 minutes with no marker, 91 of them in
# the latch-up deck on one thread, against 8 minutes for the main decks, which would put them
# behind every other step of the closing build. make drc-extra-rast_channel runs them on the
# released GDS (runs/r32_closing_build.rst, The kit's extra DRC rules).
[decks]
extra_rules = false


# The standard cells are timed on the PDK's Liberty, revision 0.1.4, which every flow stage,
# the power scripts and the flat check read too (flow/common/liberty.mk), in place of the flow
# platform's revision 0.1.3 that sign-off takes by default. The SRAM's views are the kit's.
[[corner]]
name = "slow_1p08V_125C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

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
# top keeps 60% of the period for its spine wires; the negative minimum keeps boundary hold inside.
# The BIST broadcast inputs are split half and half (doc/integration.rst, Partition port budgets),
# so the first entry gives their 4.5 ns and the next ones tighten every other input to 5.4 ns.
[[timing.port]]
name = ["*"]
modes = ["func", "bist"]
input_ns = [-0.5, 4.5]
output_ns = [0.0, 5.4]

[[timing.port]]
name = ["smp_*", "cfg_*", "rd_*", "test_mode", "scan_en", "scan_in*"]
modes = ["func", "bist"]
input_ns = [-0.5, 5.4]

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
