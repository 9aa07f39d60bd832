source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

# parasitics
# The sign-off run's own extraction is read, so the repair sees the slack that sign-off
# reported. The constraints are read again in between, so that the port budgets count
# from the mean clock arrival of the extracted tree.
proc read_corner_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(ECO_SPEF_[string toupper $corner])
  }
}
read_corner_parasitics
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
read_corner_parasitics
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# the top's spine delay stages, which a round must leave as the tree stage set them
source $::env(FLOW_DIR)/common/spine_stages.tcl
set spine_before [spine_delay_stages]
if {[llength $spine_before] > 0} {
  puts "eco: spine delay stages [join [lmap stage $spine_before {lindex $stage 0}] {, }]"
}

# repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set_dont_use $::env(DONT_USE_CELLS)
remove_fillers

# Where the level asks for it, the global routes are made again before the repair, which
# builds its trees from them: at the top a second round stopped on RSZ-0074 on a net whose
# stored routes reached one of its three loads (fanout2463/X).
if {[info exists ::env(ECO_FRESH_GLOBAL_ROUTE)] && $::env(ECO_FRESH_GLOBAL_ROUTE)} {
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_start.rpt
}
# An incremental route that ends congested writes its report under the name given at its
# start. Given none, it wrote into the working folder under a control-character name.
global_route -start_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# clock fanout
source $::env(FLOW_DIR)/common/clock_fanout.tcl
split_clock_fanout 8

# A first round without design margins and with a setup margin of 0.05 ns left three port
# buffers at 322 fF against 300 and one port path 0.008 ns short at sign-off, where the
# slow corner reads 1.12 times the extracted capacitance. Hold repair keeps the same setup
# margin, since a delay cell that it added on the mbist_a_op[0] port path, judged at zero
# margin on estimated wires, cost that path 0.05 ns at sign-off.
repair_design -slew_margin 20 -cap_margin 20

# An ECO round keeps every existing buffer. In the top's second round of the first release 1.2
# rebuild, buffer removal on ro_data[53] crashed the resizer (signal 11 in UnbufferMove).
repair_timing -setup -setup_margin 0.15 -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin 0.15 -skip_buffer_removal

# The second round at the top put a delay cell at the driver's end of an acquisition
# input's corridor net, where it drove 323 fF against its 300 fF limit. New delay cells
# go next to their sinks, and the nets that they leave are repaired again.
source $::env(FLOW_DIR)/common/delay_cells.tcl
set added {}
foreach name [delay_cell_names] {
  if {![dict exists $before $name]} {
    lappend added $name
  }
}
move_delay_cells_to_sinks $added $::env(DELAY_CELL_REACH)

# At the top, this repair stopped on RSZ-0074: it rebuilt the tree of a net that hold
# repair had split (u_readout_engine/net2121) from that net's old global route, which
# reached one of its eight pins. The nets are estimated again from placement first.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20

# Cells that kept their master and place are locked while the new and resized ones are
# legalised, so that only those move and only their nets are routed again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The router keeps existing wires, so every net on a new, resized or moved cell
# loses its wire and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} continue
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
# On the top, the router's repair around the ECO's cells left the clock port's trunk net
# without its first segment (an open at the clk pin), so nets with a non-default rule are
# routed again in full there.
if {[info exists ::env(ECO_REROUTE_RULED_NETS)] && $::env(ECO_REROUTE_RULED_NETS)} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
set route_arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
# Where the level sets a margin, the rounds of antenna repair run against limits lowered
# by it (flow/common/antenna_margin.tcl), on the detailed routes.
set antenna_margin [info exists ::env(ANTENNA_RATIO_MARGIN)]
if {$antenna_margin} {
  source $::env(FLOW_DIR)/common/antenna_margin.tcl
  antenna_limits_lower $::env(ANTENNA_RATIO_MARGIN)
}
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_arguments
  incr antenna_rounds
}
if {$antenna_margin} {
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas_margin.log
  antenna_limits_restore
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

spine_stages_check $spine_before

filler_placement $::env(FILL_CELLS)
global_connect
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
