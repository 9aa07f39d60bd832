# zoom_off wiring, routed in a scratch session from the hand-off DEF
# Every net that the change leaves alone is held as a special net with its own wiring, so
# that the router draws only the changed nets. Their statements are then spliced into a DEF
# of the edited design, which the database step writes into the hand-off database.
source $::env(FLOW_DIR)/rast_channel/zoom_off.tcl

set work $::env(OBJECTS_DIR)
file mkdir $work
file delete -force $work/routed.def
set started [clock seconds]

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ZOOM_OFF_START)/6_final.def
set block [ord::get_db_block]

# change
# Nets that an earlier attempt found in a violation beside a changed net are released too,
# with their wires, and routed again with the changed nets.
set changed [zoom_off_edit]
set released [released_nets $work]
eco_release $released
write_def $work/patched.def
puts "zoom_off: [llength $changed] nets changed, [llength $released] released"

# held nets
set patches [eco_read_patches $::env(ZOOM_OFF_START)/6_final.def]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $changed || $net in $released} continue
  set boxes [expr {[dict exists $patches [$net getName]] ? [dict get $patches [$net getName]] : {}}]
  eco_hold $net $boxes
  incr held
}
puts "zoom_off: $held nets held"

# routing
set_thread_count $::env(NUM_CORES)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_start [clock seconds]
global_route -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/zoom_off_drc.rpt -verbose 1
puts "zoom_off: route took [expr {[clock seconds] - $route_start}] s"
write_def $work/scratch.def

# violations with held nets
set in [open $::env(REPORTS_DIR)/zoom_off_drc.rpt]
set report [read $in]
close $in
set held_names {}
foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
  set net [$block findNet $name]
  if {$net ne "NULL" && $net ni $changed && $net ni $released && $name ni $held_names} {
    lappend held_names $name
  }
}
set violations [regexp -all {violation type:} $report]
if {$violations > 0} {
  set out [open $work/released.txt a]
  foreach name $held_names {
    puts $out $name
  }
  close $out
  error "zoom_off: $violations violations left, [llength $held_names] held nets released for the next attempt: $held_names"
}

# splice
set routed_names {}
foreach net [concat $changed $released] {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend routed_names [$net getName]
  }
}
set count [eco_splice $work/patched.def $work/scratch.def $work/routed.tmp $routed_names]
file rename -force $work/routed.tmp $work/routed.def
puts "zoom_off: $count nets routed and spliced in [expr {[clock seconds] - $started}] s"
