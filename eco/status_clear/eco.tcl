source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# start state
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# decoder registers by their RTL names
# Synthesis keeps each register's name and adds the cell kind after a '$'.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match "u_command_decoder/*" $name] && [[$inst getMaster] isSequential] &&
      [regsub {\$_[A-Z0-9_]+_$} $name "" register]} {
    dict lappend registers $register $inst
  }
}
proc register {name} {
  if {![dict exists $::registers u_command_decoder/$name] ||
      [llength [dict get $::registers u_command_decoder/$name]] != 1} {
    error "status_clear: no single register u_command_decoder/$name"
  }
  return [dict get $::registers u_command_decoder/$name]
}
proc register_output {name} {
  return [[[register $name] findITerm Q] getNet]
}

global_route -start_incremental

# CLEAR decode
# clear_good = word_valid & word_last & (word_count == 0) & (word_data[31:28] == 4) & (word_data[15:8] == 0).
# A CLEAR that ends on its header is the only packet with a zero word count at its last word,
# so the header fields are read from word_data directly.
set stat_flop [register stat_cmd_error]
set module [$stat_flop getModule]
set added {}
proc add_gate {cell name output inputs} {
  set inst [odb::dbInst_create $::block [$::db findMaster $cell] u_command_decoder/${name}_gate 0 $::module]
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $::block u_command_decoder/$name]
  [$inst findITerm $output] connect $net
  lappend ::added $inst
  return $net
}

set count_high_zero [add_gate sg13g2_nor4_1 clear_count_high_zero Y [list \
  A [register_output {word_data[15]}] B [register_output {word_data[14]}] \
  C [register_output {word_data[13]}] D [register_output {word_data[12]}]]]
set count_low_zero [add_gate sg13g2_nor4_1 clear_count_low_zero Y [list \
  A [register_output {word_data[11]}] B [register_output {word_data[10]}] \
  C [register_output {word_data[9]}] D [register_output {word_data[8]}]]]
set opcode_bit2_n [add_gate sg13g2_inv_1 clear_opcode_bit2_n Y [list \
  A [register_output {word_data[30]}]]]
set opcode_clear [add_gate sg13g2_nor4_1 clear_opcode Y [list \
  A [register_output {word_data[31]}] B $opcode_bit2_n \
  C [register_output {word_data[29]}] D [register_output {word_data[28]}]]]
set header_only [add_gate sg13g2_nor4_1 clear_header_only Y [list \
  A [register_output {word_count[3]}] B [register_output {word_count[2]}] \
  C [register_output {word_count[1]}] D [register_output {word_count[0]}]]]
set clear_header_n [add_gate sg13g2_nand4_1 clear_header_n Y [list \
  A $count_high_zero B $count_low_zero C $opcode_clear D $header_only]]
set word_end_n [add_gate sg13g2_nand2_1 clear_word_end_n Y [list \
  A [register_output word_valid] B [register_output word_last]]]
set clear_n [add_gate sg13g2_or2_1 clear_n X [list A $clear_header_n B $word_end_n]]

# error flag
# The 1.0 next state (set on a bad packet, else held) is kept and gated by clear_n: a CLEAR
# is never a bad packet, so this equals set, else clear, else hold.
set flop_data [$stat_flop findITerm D]
set error_next_1p0 [$flop_data getNet]
set error_next [add_gate sg13g2_and2_1 clear_error_next X [list A $error_next_1p0 B $clear_n]]
$flop_data disconnect
$flop_data connect $error_next
puts "status_clear: [llength $added] cells added"

# placement
# Fill cells around the flag's register are taken out, so that the new cells are legalised
# next to the decoder logic that they join. Every other cell is locked meanwhile.
set flop_box [$stat_flop getBBox]
set window_x [expr {30 * $dbu}]
set window_y [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set fill_removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller]} continue
  set box [$inst getBBox]
  if {abs([$box xMin] - [$flop_box xMin]) < $window_x && abs([$box yMin] - [$flop_box yMin]) < $window_y} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "status_clear: $fill_removed fill cells removed"
foreach inst $added {
  $inst setLocation [$flop_box xMin] [$flop_box yMin]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  set location [$inst getLocation]
  puts [format "status_clear: %s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]]
}

# moved cells
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    puts "status_clear: start cell $name changed"
    incr moved
  }
}
if {$moved > 0} {
  error "status_clear: $moved start cells moved or resized"
}

# routing
# Every net on a new cell, the flag register's 1.0 data net among them, loses its wire and is
# routed again.
set touched [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] $net
    }
  }
}
# The router's repair around new cells has left the clock port's trunk net without its first
# segment (an open at the clk pin, seen in this ECO's first run and in the 1.0 ECO rounds), so
# nets with a non-default rule are routed again in full.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set touched [$net getName] $net
  }
}
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "status_clear: [dict size $touched] nets rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_status_clear.rpt
set route_arguments [list -output_drc $::env(REPORTS_DIR)/status_clear_route_drc.rpt -verbose 1]
detailed_route {*}$route_arguments
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route {*}$route_arguments
  incr antenna_rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/status_clear_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
