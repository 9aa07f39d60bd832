source $::env(FLOW_DIR)/common/post_global_route.tcl

# antenna diodes after global routing
# The flow's repair here also inserts jumpers into the global routes, and the first ECO
# round's resizer rebuilds nets from those routes: in a development run of this release
# its repair stopped on RSZ-0074 on such a net (fanout2484/X, a route to 1 of 8 pins).
# The flow's repair is skipped at the top (SKIP_ANTENNA_REPAIR) and only diodes are added,
# after the repairs above, since repair_design stopped on EST-0104 behind this repair.
repair_antennas -diode_only -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
