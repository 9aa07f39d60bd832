# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
# The spine tree's 427 buf_16 clock buffers drew 9.1 mW on the workload. Its leaves drive
# at most eight registers each and take buf_4 once the tree is built
# (flow/common/clock_fanout.tcl), ahead of the spine's latency tuning.
export CTS_LEAF_BUFFER = sg13g2_buf_4
export PRE_CTS_TCL = $(FLOW_DIR)/aflao_rast/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(FLOW_DIR)/aflao_rast/backend.sdc
export POST_CTS_TCL = $(FLOW_DIR)/aflao_rast/post_cts.tcl
# At 0.05 ns one scan-in path read +0.086 ns at global route and -0.027 ns extracted.
export HOLD_SLACK_MARGIN = 0.15
# A delay cell whose sinks lie further than this (um) is moved next to them
# (flow/common/delay_cells.tcl).
export DELAY_CELL_REACH = 100
# Host-link nets run about 2 mm from the spine to the east edge, and acquisition nets
# cross the corridors, so the tree stage's repair puts repeaters on every net longer than
# this (um).
export REPAIR_MAX_WIRE_LENGTH = 600

# routing and finishing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/aflao_rast/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/aflao_rast/post_global_route.tcl
export SKIP_ANTENNA_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
# antenna repair in the ECO rounds aims this far (percent) below
# the limit: every antenna limit is lowered by it while the repair runs (flow/common/antenna_margin.tcl)
export ANTENNA_RATIO_MARGIN = 10
# The partitions' rd_data[1] nets to the readout engine, with their edge diodes, ended
# 10% over the slow corner's transition limit; the repair after global routing aims
# below the limits by these margins (percent).
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
