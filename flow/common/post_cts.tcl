# The port budgets count from the mean clock arrival, which exists only once the tree
# is built, so the constraints are read again before timing repair.
source $::env(FLOW_DIR)/common/clock_fanout.tcl
split_clock_fanout 8
# A level that sets CLOCK_BALANCE_TOLERANCE (ns) has its gated branches balanced
# (flow/common/clock_fanout.tcl). The top, with no clock gate, isolates its registers
# ahead of the spine's latency tuning (flow/aflao_rast/post_cts.tcl).
if {[info exists ::env(CLOCK_BALANCE_TOLERANCE)]} {
  isolate_register_sinks 8
}
size_clock_leaves

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
if {[info exists ::env(CLOCK_BALANCE_TOLERANCE)]} {
  balance_clock_gates $::env(CLOCK_BALANCE_TOLERANCE)
}
estimate_parasitics -placement

# long wires
# At the top, nets from the spine to the east edge's host-link ports run about 2 mm, and
# a single driver on such a wire ended over its capacitance limit after extraction.
# Repeaters go in along every net longer than the level's limit, ahead of timing repair.
if {[info exists ::env(REPAIR_MAX_WIRE_LENGTH)]} {
  set margins {}
  foreach {name flag} {SLEW_MARGIN -slew_margin CAP_MARGIN -cap_margin} {
    if {[info exists ::env($name)]} {
      lappend margins $flag $::env($name)
    }
  }
  repair_design -max_wire_length $::env(REPAIR_MAX_WIRE_LENGTH) {*}$margins
}

repair_timing_helper

source $::env(FLOW_DIR)/common/delay_cells.tcl
move_delay_cells_to_sinks [delay_cell_names] $::env(DELAY_CELL_REACH)
estimate_parasitics -placement
repair_design_helper

detailed_placement
check_placement -verbose
