set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer [[ord::get_db] findMaster sg13g2_buf_16]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set centre_y [expr {([$die yMin] + [$die yMax]) / 2}]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_buffer {name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  return $output
}

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set port_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set sinks [$clock_net getITerms]
foreach iterm $sinks {
  $iterm disconnect
}

# trunk
# From the pin along the south margin and up the spine to a root buffer at the die centre.
# At 350 um apart each buf_16 stage takes about 0.14 ns at the slow corner and passes a
# slew under 0.1 ns.
set stride [um 350]
set start_x [um 12]
set start_y [expr {max([$port_box yMin], [um 8])}]
set run_x [expr {$centre_x - $start_x}]
set run_y [expr {$centre_y - $start_y}]
set length [expr {$run_x + $run_y}]
set stages [expr {int(ceil(double($length) / $stride))}]
set trunk_nets {}
set net $clock_net
for {set stage 0} {$stage <= $stages} {incr stage} {
  set along [expr {min($length, $stage * $length / $stages)}]
  if {$along <= $run_x} {
    set x [expr {$start_x + $along}]
    set y $start_y
  } else {
    set x $centre_x
    set y [expr {$start_y + $along - $run_x}]
  }
  set name [expr {$stage == $stages ? "clk_root" : "clk_trunk$stage"}]
  set net [clock_buffer $name $x $y $net]
  lappend trunk_nets $net
}
set root_net $net

# partition branches
# Each branch buffer sits in the spine level with its partition's clock pin, so the four
# branches are mirror images about the die centre.
set inset [um 10]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} continue
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x < $centre_x ? $x + $inset : $x - $inset - [$buffer getWidth]}]
  set net [clock_buffer "clk_branch_[$inst getName]" $x $y $root_net]
  $iterm connect $net
  lappend trunk_nets $net
}

# spine tap
# Registers that the placer left in the corridor beside the spine stay off the tap. The
# tree builder spans its H-tree over every sink: in release 1.6, 71 readout and command
# registers up to 325 um east and 187 um west of the spine widened it from 420 to 780 um,
# which added a buffer level and 77 dummy loads. They get leaves of their own after the tree.
set spine_west [expr {[$die xMin]}]
set spine_east [expr {[$die xMax]}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] < $centre_x} {
    set spine_west [expr {max($spine_west, [$box xMax])}]
  } else {
    set spine_east [expr {min($spine_east, [$box xMin])}]
  }
}
set spine_net [clock_buffer clk_spine_tap $centre_x [expr {$centre_y + [um 20]}] $root_net]
set ::corridor_registers {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $spine_west || [$box xMin] >= $spine_east} {
    lappend ::corridor_registers [$inst getName]
    continue
  }
  $iterm connect $spine_net
}
lappend trunk_nets $clock_net

# wide trunk wires
create_ndr -name clock_trunk -spacing *2 -width *2
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

global_connect
foreach net $trunk_nets {
  set_dont_touch [get_nets [$net getName]]
}

# The tree builder would buffer the trunk again, so it is handed the spine tap alone.
# CTS_ARGS replaces the platform's cluster and distance settings, which are repeated.
set ::env(CTS_ARGS) [list -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -clk_nets [$spine_net getName]]
puts [format "clock trunk: %d stages over %.0f um, spine tap with %d sinks, %d corridor registers left off" \
  [expr {$stages + 1}] [expr {double($length) / $dbu}] [llength [$spine_net getITerms]] [llength $::corridor_registers]]
