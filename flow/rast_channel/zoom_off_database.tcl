# zoom_off written into the hand-off database
# The edit is made again on the hand-off .odb and the routed wires are encoded from the
# spliced DEF, since a DEF read back would lose the module hierarchy, the route guides and
# the spares' dont_touch. A DEF written from the result must equal the spliced DEF.
source $::env(FLOW_DIR)/rast_channel/zoom_off.tcl

set work $::env(OBJECTS_DIR)
file delete -force $::env(RESULTS_DIR)/6_1_fill.odb $work/database.def

read_db $::env(ZOOM_OFF_START)/6_final.odb
set changed [zoom_off_edit]
set released [released_nets $work]
eco_release $released

set routed [eco_net_statements [eco_read_section $work/routed.def NETS]]
foreach net [concat $changed $released] {
  set name [$net getName]
  if {[dict exists $routed $name] && [string match "*+ ROUTED*" [dict get $routed $name]]} {
    eco_encode_wire $net [dict get $routed $name]
  }
}

write_def $work/database.def
set in [open $work/database.def]
set written [read $in]
close $in
set in [open $work/routed.def]
set spliced [read $in]
close $in
if {$written ne $spliced} {
  error "zoom_off: the database does not give back the spliced DEF"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "zoom_off: database written"
