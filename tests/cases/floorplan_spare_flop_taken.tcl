# Bad input for the spare grid of scripts/check_floorplan.tcl after a metal fix: the flop of the
# island whose loss leaves a register farthest from the others is taken, its Q driving a net,
# and the island stays in place. Run with openroad -exit, then the check with
# CHECK_ODB=build/flow_scratch/spare_flop_taken.odb
source flow/common/spare_mix.tcl
read_db build/rast_channel/results/ihp-sg13g2/rast_channel/base/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set islands [dict create]
foreach inst [$block getInsts] {
  set island [spare_island_of [$inst getName]]
  if {$island ne ""} {
    dict lappend islands $island $inst
  }
}
set centres [dict create]
dict for {island cells} $islands {
  set x 0.0
  set y 0.0
  foreach inst $cells {
    lassign [$inst getLocation] cell_x cell_y
    set x [expr {$x + $cell_x}]
    set y [expr {$y + $cell_y}]
  }
  dict set centres $island [list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]]
}

# each register's nearest island and its distance to the second nearest
set loss [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} continue
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} continue
  lassign [$inst getLocation] x y
  set first {"" 1e18}
  set second 1e18
  dict for {island centre} $centres {
    set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
    if {$distance < [lindex $first 1]} {
      set second [lindex $first 1]
      set first [list $island $distance]
    } elseif {$distance < $second} {
      set second $distance
    }
  }
  set island [lindex $first 0]
  if {![dict exists $loss $island] || [dict get $loss $island] < $second} {
    dict set loss $island $second
  }
}
set victim [lindex [lsort -real -decreasing -stride 2 -index 1 $loss] 0]
puts [format "taking the flop of spare island %s, which leaves a register %.1f um from the next island" \
  $victim [expr {[dict get $loss $victim] / double($dbu)}]]
set taken [odb::dbNet_create $block spare_flop_taken]
foreach inst [dict get $islands $victim] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    [$inst findITerm Q] connect $taken
  }
}
file mkdir build/flow_scratch
write_db build/flow_scratch/spare_flop_taken.odb
