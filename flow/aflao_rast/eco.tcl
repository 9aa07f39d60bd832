# The top's ECO round is the common one with one step added. At the top, the repair that
# follows hold repair stopped on RSZ-0074: it rebuilt the tree of a net that hold repair
# had split (u_readout_engine/net2121) from that net's old global route, which reached one
# of its eight pins. The nets are estimated again from placement before that repair.
# The partition's signed-off rounds ran the common script unchanged.
set channel [open $::env(FLOW_DIR)/common/eco.tcl]
set script [read $channel]
close $channel
set step "move_delay_cells_to_sinks \$added \$::env(DELAY_CELL_REACH)\n"
if {[string first $step $script] < 0} {
  error "eco: the step after hold repair is missing from flow/common/eco.tcl"
}
eval [string map [list $step "${step}estimate_parasitics -placement\n"] $script]
