# The port budgets count from the mean clock arrival, which exists only once the tree
# is built, so the constraints are read again before timing repair.
source $::env(FLOW_DIR)/common/clock_fanout.tcl
split_clock_fanout 8

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
