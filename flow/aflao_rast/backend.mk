# clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(FLOW_DIR)/aflao_rast/clock_trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC_FILE = $(FLOW_DIR)/aflao_rast/backend.sdc
export POST_CTS_TCL = $(FLOW_DIR)/aflao_rast/post_cts.tcl
# At 0.05 ns one scan-in path read +0.086 ns at global route and -0.027 ns extracted.
export HOLD_SLACK_MARGIN = 0.15

# routing and finishing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/aflao_rast/global_route.tcl
# The partitions' rd_data[1] nets to the readout engine, with their edge diodes, ended
# 10% over the slow corner's transition limit; the repair after global routing aims
# below the limits by these margins (percent).
export SLEW_MARGIN = 30
export CAP_MARGIN = 20
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
