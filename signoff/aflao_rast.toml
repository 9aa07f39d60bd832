include = "signoff/aflao_rast.limits.toml"
design = "designs/aflao_rast.json"
patience = 6

# folders of the top's routed layout (its second ECO round; the synthesized netlist is read
# from the base variant's folder) and of the partition's hand-off (its GDS, LEF and a Liberty view
# per corner)
[vars]
top = "build/aflao_rast/results/ihp-sg13g2/aflao_rast/eco2"
partition = "build/rast_channel/results/ihp-sg13g2/rast_channel/eco2"

[files]
synth = "build/aflao_rast/results/ihp-sg13g2/aflao_rast/base/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

# The kit's extra rule decks are left out, as signoff's release bar does for a design of over
# 10,000 cells. On the release 1.4 top with its partitions merged they ran for 2 h 27 min with no
# marker, 2 h 22 min of it in the latch-up deck on one thread, longer than the whole closing
# build. make drc-extra-aflao_rast runs them on the released GDS (runs/r32_closing_build.rst).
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
