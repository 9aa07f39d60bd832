# Clock arrival of every register and macro clock pin, with the clock tree path above it.
# Run in openroad with the environment:
#   ODB     the database
#   LIBS    Liberty files of one corner
#   SDC     the mode's constraints
#   OUT     the table to write: pin, arrival (ns), then each cell above the pin from the
#           root down as name:master:arrival
#   SPEF    parasitics to read; without it, placement parasitics are estimated
#   CLOCK_LAYER  a layer whose RC the estimate takes for clock wires
# scripts/clock_groups.py summarises the table by clock gate.
foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(CLOCK_LAYER)]} { set_wire_rc -clock -layer $::env(CLOCK_LAYER) }
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF)]} { read_spef $::env(SPEF) } else { estimate_parasitics -placement }
set sinks {}
foreach pin [all_registers -clock_pins] { lappend sinks $pin }
foreach inst [get_cells *] {
  set lc [get_lib_cells -of_objects $inst]
  if {$lc ne "" && [get_property $lc is_memory]} {
    foreach pin [get_pins -of_objects $inst] { if {[sta::is_clock $pin]} { lappend sinks $pin } }
  }
}
set out [open $::env(OUT) w]
foreach pin $sinks {
  set a [get_property $pin arrival_max_rise]
  if {![string is double -strict $a] || abs($a) > 1e6} continue
  set chain {}
  set p $pin
  for {set i 0} {$i < 30} {incr i} {
    set net [get_nets -of_objects $p]
    set drv ""
    foreach q [get_pins -of_objects $net] { if {[get_property $q direction] eq "output"} { set drv $q } }
    if {$drv eq ""} break
    set inst [get_cells -of_objects $drv]
    lappend chain "[get_full_name $inst]:[get_property $inst ref_name]:[format %.3f [get_property $drv arrival_max_rise]]"
    set nxt ""
    foreach q [get_pins -of_objects $inst] {
      if {[get_property $q direction] eq "input" && [sta::is_clock $q]} { set nxt $q; break }
    }
    if {$nxt eq ""} break
    set p $nxt
  }
  puts $out "[get_full_name $pin] [format %.3f $a] [join [lreverse $chain] { }]"
}
close $out
