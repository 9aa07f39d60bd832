# spare cell islands
# Islands are built after global placement, on a checkerboard lattice whose pitch is the
# register reach less SPARE_MARGIN, kept only where registers are, and then wherever a
# register is still out of reach. Each island sits on two adjacent rows, clear of macro
# halos, keep-outs, pin fields and fixed cells, and is placed fixed (FIRM). Inputs are tied low
# and outputs left open. Logic and tie cells carry dont_touch, after global_connect has
# joined their supplies, so that repair keeps them. The flop is left free, since the tree
# builder stops on a dont_touch flop (ODB-0370), and its clock is tied, so it is no sink.
source $::env(FLOW_DIR)/common/spare_mix.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set margin [expr {[info exists ::env(SPARE_MARGIN)] ? $::env(SPARE_MARGIN) : 12.0}]
set pitch [expr {round(($::spare_reach - $margin) * $dbu)}]
set reach [expr {round(($::spare_reach - $margin) * $dbu)}]
set pin_field [expr {round(15.0 * $dbu)}]

# obstacles: macros with their halo, pin fields, blockages and fixed cells
set obstacles {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set halo [$inst getHalo]
    set grow [expr {$halo ne "NULL" ? max([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) : 0}]
    lappend obstacles [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      set pin [$iterm getBBox]
      lappend obstacles [list [expr {[$pin xMin] - $pin_field}] [expr {[$pin yMin] - $pin_field}] \
        [expr {[$pin xMax] + $pin_field}] [expr {[$pin yMax] + $pin_field}]]
    }
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [$bterm getBBox]
  lappend obstacles [list [expr {[$box xMin] - $pin_field}] [expr {[$box yMin] - $pin_field}] \
    [expr {[$box xMax] + $pin_field}] [expr {[$box yMax] + $pin_field}]]
}

# rows by their lower edge, each with its segments and the x intervals taken in it
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$row getOrient] [$site getWidth]]
}
set row_ys [lsort -integer [dict keys $rows]]
set taken [dict create]
foreach y $row_ys {
  set top [lindex [dict get $rows $y] 0 2]
  set intervals {}
  foreach box $obstacles {
    lassign $box x1 y1 x2 y2
    if {$y1 < $top && $y2 > $y} {
      lappend intervals [list $x1 $x2]
    }
  }
  dict set taken $y $intervals
}

proc run_is_free {y x1 x2} {
  upvar rows rows taken taken
  set inside 0
  foreach segment [dict get $rows $y] {
    lassign $segment low high
    if {$x1 >= $low && $x2 <= $high} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  foreach interval [dict get $taken $y] {
    lassign $interval low high
    if {$x1 < $high && $x2 > $low} {
      return 0
    }
  }
  return 1
}

# island cells, split over two rows by width
set kinds {}
foreach {name count} $::spare_mix {
  for {set index 0} {$index < $count} {incr index} {
    lappend kinds [list $name $index]
  }
}
set kinds [lsort -decreasing -command {apply {{a b} {
  expr {[[[ord::get_db] findMaster [lindex $a 0]] getWidth] - [[[ord::get_db] findMaster [lindex $b 0]] getWidth]}
}}} $kinds]
set halves {{} {}}
set widths {0 0}
foreach kind $kinds {
  set side [expr {[lindex $widths 0] <= [lindex $widths 1] ? 0 : 1}]
  lset halves $side [concat [lindex $halves $side] [list $kind]]
  lset widths $side [expr {[lindex $widths $side] + [[[ord::get_db] findMaster [lindex $kind 0]] getWidth]}]
}
set island_width [tcl::mathfunc::max {*}$widths]

# Finds the nearest two rows and x position where both halves fit, searching outwards
# from the target; returns {y0 y1 x} or an empty list.
proc island_slot {target_x target_y} {
  upvar rows rows taken taken row_ys row_ys island_width island_width dbu dbu
  set order [lsort -integer -index 1 [lmap y [lrange $row_ys 0 end-1] {list $y [expr {abs($y - $target_y)}]}]]
  set step [expr {round(4.8 * $dbu)}]
  set limit [expr {round(100.0 * $dbu)}]
  foreach entry $order {
    set y0 [lindex $entry 0]
    if {[lindex $entry 1] > $limit} break
    set index [lsearch -exact -integer $row_ys $y0]
    set y1 [lindex $row_ys [expr {$index + 1}]]
    if {$y1 != [lindex [dict get $rows $y0] 0 2]} continue
    set site [lindex [dict get $rows $y0] 0 4]
    set origin [lindex [dict get $rows $y0] 0 0]
    for {set offset 0} {$offset <= $limit} {incr offset $step} {
      foreach sign {1 -1} {
        set x [expr {$target_x - $island_width / 2 + $sign * $offset}]
        set x [expr {$origin + (($x - $origin) / $site) * $site}]
        if {[run_is_free $y0 $x [expr {$x + $island_width}]] && [run_is_free $y1 $x [expr {$x + $island_width}]]} {
          return [list $y0 $y1 $x]
        }
        if {$offset == 0} break
      }
    }
  }
  return {}
}

set islands {}
proc build_island {target_x target_y} {
  upvar block block rows rows taken taken row_ys row_ys island_width island_width dbu dbu halves halves islands islands
  set slot [island_slot $target_x $target_y]
  if {![llength $slot]} {
    return 0
  }
  lassign $slot y0 y1 x0
  set number [llength $islands]
  set cells {}
  foreach y [list $y0 $y1] half $halves {
    set x $x0
    set orient [lindex [dict get $rows $y] 0 3]
    foreach kind $half {
      lassign $kind master_name index
      set master [[ord::get_db] findMaster $master_name]
      set short [string map {sg13g2_ {}} $master_name]
      set inst [odb::dbInst_create $block $master spare_${number}_${short}_$index]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend cells $inst
      incr x [$master getWidth]
    }
    dict lappend taken $y [list $x0 [expr {$x0 + $island_width}]]
  }

  # inputs tied low, at most the tie fanout on each tie cell
  set ties [lmap inst $cells {expr {[[$inst getMaster] getName] eq $::spare_tie ? $inst : [continue]}}]
  set loads {}
  foreach inst $cells {
    if {[[$inst getMaster] getName] eq $::spare_tie} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
        lappend loads $iterm
      }
    }
  }
  if {[llength $loads] > [llength $ties] * $::spare_tie_fanout} {
    error "spare cells: [llength $loads] inputs for [llength $ties] tie cells"
  }
  foreach tie $ties tie_index [lsearch -all $ties *] {
    set net [odb::dbNet_create $block spare_${number}_tie$tie_index]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $loads 0 [expr {$::spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    set loads [lrange $loads $::spare_tie_fanout end]
  }

  set centre_x [expr {$x0 + $island_width / 2}]
  set centre_y $y1
  lappend islands [list $number $centre_x $centre_y $cells]
  return 1
}

# registers of this level, at their global placement
set registers {}
foreach cell [all_registers -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_island {x y} {
  upvar islands islands
  set best 1e18
  foreach island $islands {
    set distance [expr {abs($x - [lindex $island 1]) + abs($y - [lindex $island 2])}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}

# lattice islands where registers are
set core [$block getCoreArea]
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax] + $pitch / 2} {incr y $pitch} {
  set row_index [expr {($y - [$core yMin]) / $pitch}]
  for {set x [expr {[$core xMin] + ($row_index % 2) * $pitch}]} {$x < [$core xMax] + $pitch} {incr x [expr {2 * $pitch}]} {
    set needed 0
    foreach register $registers {
      if {abs([lindex $register 0] - $x) + abs([lindex $register 1] - $y) <= $reach} {
        set needed 1
        break
      }
    }
    if {$needed} {
      build_island $x $y
    }
  }
}
set lattice [llength $islands]

# islands for registers still out of reach
set unplaced 0
foreach register $registers {
  lassign $register x y
  if {[nearest_island $x $y] > $reach} {
    if {![build_island $x $y]} {
      incr unplaced
    }
  }
}

set worst 0
foreach register $registers {
  set worst [expr {max($worst, [nearest_island {*}$register])}]
}
global_connect
foreach island $islands {
  foreach inst [lindex $island 3] {
    if {[[$inst getMaster] findMTerm CLK] eq "NULL"} {
      $inst setDoNotTouch 1
    }
  }
}
puts [format "spare cells: %d islands (%d on the lattice), %d cells, %d registers, farthest %.1f um from an island" \
  [llength $islands] $lattice [expr {[llength $islands] * [llength $kinds]}] [llength $registers] \
  [expr {$worst / double($dbu)}]]
if {$unplaced} {
  error "spare cells: no free slot near $unplaced registers out of reach"
}
