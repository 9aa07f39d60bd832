# delay cells next to their sinks
# Hold repair puts a delay cell at the driver's end of the net that it splits, so on a long
# net the delay cell drives the whole wire, and its output soon passes the capacitance
# limit. Each delay cell whose sinks lie further than the threshold from its output is moved
# to the median of its sinks, so that the wire comes ahead of it, on the net's own driver,
# and the repair that follows can buffer it there. In a chain of delay cells one cell moves
# in each pass, from the sink end. The caller legalises the placement.

proc sink_points {net inst} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst && [$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend points [list $x $y]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc move_delay_cells_to_sinks {names threshold_um} {
  set block [ord::get_db_block]
  set limit [expr {round($threshold_um * [$block getDbUnitsPerMicron])}]
  set moved {}
  for {set pass 0} {$pass < 10} {incr pass} {
    set count 0
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![string match sg13g2_dlygate* [[$inst getMaster] getName]]} continue
      if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
      set output ""
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set output $iterm
        }
      }
      if {$output eq "" || [$output getNet] eq "NULL"} continue
      set points [sink_points [$output getNet] $inst]
      if {![llength $points]} continue

      lassign [$output getAvgXY] found out_x out_y
      set span 0
      foreach point $points {
        lassign $point x y
        set span [expr {max($span, abs($x - $out_x) + abs($y - $out_y))}]
      }
      if {$span <= $limit} continue

      set master [$inst getMaster]
      set x [expr {[median [lmap point $points {lindex $point 0}]] - [$master getWidth] / 2}]
      set y [expr {[median [lmap point $points {lindex $point 1}]] - [$master getHeight] / 2}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set moved $name 1
      incr count
    }
    if {!$count} break
  }
  puts "delay cells: [dict size $moved] moved next to their sinks (threshold $threshold_um um)"
  return [dict keys $moved]
}

proc delay_cell_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      lappend names [$inst getName]
    }
  }
  return $names
}
