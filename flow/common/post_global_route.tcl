# delay cells after global routing
# The repair after global routing adds hold delay cells at the drivers' end too, so they
# are moved next to their sinks as after the tree, and the nets that they leave are
# repaired again.
source $::env(FLOW_DIR)/common/delay_cells.tcl
global_route -start_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_delay_cells.rpt
move_delay_cells_to_sinks [delay_cell_names] $::env(DELAY_CELL_REACH)
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_delay_cells.rpt

estimate_parasitics -global_routing
global_route -start_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_delay_cells_repair.rpt
repair_design_helper
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_delay_cells_repair.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# antenna margin
# No repair with a margin here: at the top, the diodes and jumpers that it added after
# global routing changed the routes that the first ECO round's resizer rebuilds its nets
# from, and its setup repair stopped on RSZ-0074. The ECO rounds repair against lowered
# limits on the detailed routes instead (flow/common/antenna_margin.tcl).
