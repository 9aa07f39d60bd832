# Run through the flow's make, which puts the level's settings in the environment
# (make check-floorplan-LEVEL). CHECK_ODB names a placed database other than 3_place.odb.

set failures 0

proc item {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-28s %s" $name $detail]
  } else {
    puts [format "FAIL  %-28s %s" $name $detail]
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance}]
}

proc setting {name} {
  if {![info exists ::env($name)]} {
    return ""
  }
  return $::env($name)
}

# The floorplan is read into a database of its own, the placed design into the session's.
proc load_odb {path {session 1}} {
  global block dbu
  if {![file exists $path]} {
    item "database" 0 "$path is missing"
    finish
  }
  if {$session} {
    read_db $path
    set block [ord::get_db_block]
  } else {
    set database [odb::dbDatabase_create]
    odb::read_db $database $path
    set block [[$database getChip] getBlock]
  }
  set dbu [$block getDbUnitsPerMicron]
}

proc finish {} {
  global failures
  if {$failures} {
    puts "check_floorplan: $failures item(s) failed"
    exit 1
  }
  puts "check_floorplan: all items passed"
  exit 0
}

proc area_of {inst} {
  global dbu
  set master [$inst getMaster]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 - 0.001 && $bx1 < $ax2 - 0.001 && $ay1 < $by2 - 0.001 && $by1 < $ay2 - 0.001}]
}

proc covered {area blockages} {
  foreach blockage $blockages {
    lassign $blockage x1 y1 x2 y2
    lassign $area ax1 ay1 ax2 ay2
    if {$x1 <= $ax1 + 0.01 && $y1 <= $ay1 + 0.01 && $x2 >= $ax2 - 0.01 && $y2 >= $ay2 - 0.01} {
      return 1
    }
  }
  return 0
}

proc pin_box {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  return $boxes
}

proc pin_side {bterm} {
  global block
  set die [$block getDieArea]
  set box [lindex [pin_box $bterm] 0]
  if {$box eq ""} {
    return unplaced
  }
  if {[$box xMin] <= [$die xMin]} {return west}
  if {[$box xMax] >= [$die xMax]} {return east}
  if {[$box yMin] <= [$die yMin]} {return south}
  if {[$box yMax] >= [$die yMax]} {return north}
  return inside
}

proc pin_centre {bterm} {
  set box [lindex [pin_box $bterm] 0]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc signal_pins {pattern} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[string match $pattern [$bterm getName]]} {
      lappend found $bterm
    }
  }
  return $found
}

proc check_pins {name pattern sides {lower -1e9} {upper 1e9} {axis y}} {
  set pins [signal_pins $pattern]
  if {![llength $pins]} {
    item $name 0 "no port matches $pattern"
    return
  }
  set misplaced {}
  foreach bterm $pins {
    lassign [pin_centre $bterm] x y
    set position [expr {$axis eq "x" ? $x : $y}]
    if {[pin_side $bterm] ni $sides || $position < $lower || $position > $upper} {
      lappend misplaced [$bterm getName]
    }
  }
  set range [expr {$lower > -1e9 ? [format " %.0f-%.0f um" $lower $upper] : ""}]
  item $name [expr {![llength $misplaced]}] \
    "[llength $pins] pins on [join $sides /]$range, [llength $misplaced] outside [lrange $misplaced 0 4]"
}

proc is_buffer {inst} {
  return [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]
}

# The loads of a net, looking through buffers (port buffers, repair and hold cells).
proc loads_of {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads_of [$output getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

# The port or pin that drives a net, looking back through buffers.
proc source_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
      return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        return [source_of [$input getNet]]
      }
    }
  }
  return ""
}

# A spare taken by a metal fix drives its output, and counts as a cell of the design. Ties
# always drive their island's tie nets.
proc spare_is_free {inst} {
  if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# Follows each scan_in port through SCD and Q to its scan_out port.
proc check_scan {max_length} {
  global block
  set scan_flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match spare_* [$inst getName]] && [spare_is_free $inst]} continue
    if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
      dict set scan_flops [$inst getName] 0
    }
  }
  set loose 0
  dict for {name -} $scan_flops {
    set net [[[$block findInst $name] findITerm SCE] getNet]
    if {$net eq "NULL" || [source_of $net] ne "scan_en"} {
      incr loose
    }
  }
  item "scan enable" [expr {$loose == 0}] "$loose of [dict size $scan_flops] scan flops not driven from scan_en"

  set lengths {}
  set broken {}
  set bad_end {}
  for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set loads [expr {$net eq "NULL" ? {} : [loads_of $net]}]
    # ports that pass through to a partition belong to its chains
    set to_block 0
    foreach load $loads {
      if {[string match *ITerm* $load] && [[[$load getInst] getMaster] isBlock]} {
        set to_block 1
      }
    }
    if {$to_block} continue
    set length 0
    set last ""
    while {1} {
      set next ""
      set done 0
      foreach load $loads {
        if {[string match *BTerm* $load]} {
          if {[$load getName] eq "scan_out\[$chain\]"} {
            set done 1
          }
        } elseif {[[$load getMTerm] getName] eq "SCD"} {
          set next [$load getInst]
        }
      }
      if {$done} break
      if {$next eq "" || $length > 100000} {
        lappend broken $chain
        break
      }
      dict incr scan_flops [$next getName]
      incr length
      set last [$next getName]
      set net [[$next findITerm Q] getNet]
      set loads [expr {$net eq "NULL" ? {} : [loads_of $net]}]
    }
    lappend lengths $length
    if {[string match *reset_sync* $last]} {
      lappend bad_end $chain
    }
  }
  if {![llength $lengths]} {
    item "scan chains" 0 "no scan_in ports"
    return
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set unchained [llength [dict keys [dict filter $scan_flops value 0]]]
  item "scan chains stitched" [expr {![llength $broken] && $longest > 0}] \
    "[llength $lengths] chains, broken: [expr {[llength $broken] ? $broken : {none}}]"
  item "scan chain length" [expr {$longest <= $max_length}] "longest $longest, limit $max_length"
  item "scan chain balance" [expr {$longest > 0 && $shortest >= 0.9 * $longest}] \
    "lengths $lengths, shortest at least 90% of longest"
  item "scan flops on chains" [expr {$unchained == 0}] "$unchained of [dict size $scan_flops] scan flops on no chain"
  item "scan chain ends" [expr {![llength $bad_end]}] "chains ending on a synchronizer: [expr {[llength $bad_end] ? $bad_end : {none}}]"
}

# Each macro's supply pins must reach the grid through vias inside its outline.
proc check_supply {cells lower upper} {
  global block
  set outlines {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $cells} continue
    set box [$inst getBBox]
    dict set outlines [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set missing {}
  foreach net_name {VDD VSS} {
    set found {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} continue
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ne $lower} continue
        set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
        set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
        dict for {name outline} $outlines {
          lassign $outline x1 y1 x2 y2
          if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
            dict incr found $name
          }
        }
      }
    }
    foreach name [dict keys $outlines] {
      if {![dict exists $found $name]} {
        lappend missing $name/$net_name
      }
    }
  }
  item "macro supply $lower-$upper" [expr {[dict size $outlines] && ![llength $missing]}] \
    "[dict size $outlines] macros, unconnected: [expr {[llength $missing] ? [lrange $missing 0 5] : {none}}]"
}

proc check_supply_pins {layer} {
  global block
  set found {}
  foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    set layers {}
    if {$bterm ne "NULL"} {
      foreach box [pin_box $bterm] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    lappend found [expr {$layer in $layers}]
  }
  item "supply pins" [expr {[lsearch $found 0] < 0}] "VDD and VSS pins on $layer"
}

proc check_routing_layers {lowest highest} {
  global block
  set tech [[ord::get_db] getTech]
  set min_layer [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
  set max_layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
  item "routing layers setting" \
    [expr {[setting MIN_ROUTING_LAYER] eq $lowest && [setting MAX_ROUTING_LAYER] eq $highest}] \
    "MIN/MAX_ROUTING_LAYER [setting MIN_ROUTING_LAYER]-[setting MAX_ROUTING_LAYER], planned $lowest-$highest"
  item "routing layers database" [expr {$min_layer eq $lowest && $max_layer eq $highest}] \
    "signal routing $min_layer-$max_layer"
  set highest_level [[$tech findLayer $highest] getRoutingLevel]
  set above {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach box [pin_box $bterm] {
      if {[[$box getTechLayer] getRoutingLevel] > $highest_level} {
        lappend above [$bterm getName]
      }
    }
  }
  item "signal pin layers" [expr {![llength $above]}] "pins above $highest: [llength $above]"
}

proc check_partition {} {
  global block dbu env

  # settings
  item "utilization setting" [expr {[setting PARTITION_UTILIZATION] == 52}] \
    "PARTITION_UTILIZATION [setting PARTITION_UTILIZATION], planned 52"
  item "aspect ratio setting" [expr {[setting PARTITION_ASPECT_RATIO] == 1.5}] \
    "PARTITION_ASPECT_RATIO [setting PARTITION_ASPECT_RATIO], planned 1.5"
  item "scan length setting" [expr {[setting SCAN_MAX_LENGTH] ne "" && [setting SCAN_MAX_LENGTH] <= 500}] \
    "SCAN_MAX_LENGTH [setting SCAN_MAX_LENGTH], limit 500"

  # floorplan
  load_odb $env(RESULTS_DIR)/2_1_floorplan.odb 0
  set core [box_um [$block getCoreArea]]
  lassign $core core_left core_bottom core_right core_top
  set core_width [expr {$core_right - $core_left}]
  set core_height [expr {$core_top - $core_bottom}]
  set used 0.0
  foreach inst [$block getInsts] {
    set used [expr {$used + [area_of $inst]}]
  }
  set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
  item "utilization at floorplan" [near $utilization 52 1.0] \
    [format "%.1f%% of a %.0f x %.0f um core, planned 52%%" $utilization $core_width $core_height]
  item "outline aspect" [near [expr {$core_width / $core_height}] 1.5 0.02] \
    [format "core width/height %.3f, planned 1.5" [expr {$core_width / $core_height}]]

  # macros
  load_odb [expr {[info exists env(CHECK_ODB)] ? $env(CHECK_ODB) : "$env(RESULTS_DIR)/3_place.odb"}]
  set core [box_um [$block getCoreArea]]
  lassign $core core_left core_bottom core_right core_top
  set banks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp {bank[^0-9/]*([0-9]+)} [$inst getName] -> index]} {
      dict set banks $index $inst
    }
  }
  item "bank macros" [expr {[lsort -integer [dict keys $banks]] eq {0 1 2 3}}] "found [lsort [dict keys $banks]]"
  if {[dict size $banks] != 4} {
    return
  }
  set planned {0 {R0 north west} 1 {R0 north east} 2 {MX south west} 3 {MX south east}}
  set boxes {}
  dict for {index plan} $planned {
    lassign $plan orientation row column
    set inst [dict get $banks $index]
    set box [box_um [$inst getBBox]]
    dict set boxes $index $box
    lassign $box x1 y1 x2 y2
    set flush [expr {$row eq "north" ? [near $y2 $core_top 0.5] : [near $y1 $core_bottom 0.5]}]
    if {$column eq "west"} {
      set flush [expr {$flush && [near $x1 $core_left 0.5]}]
    }
    item "bank $index placement" [expr {[$inst getOrient] eq $orientation && $flush && [$inst isFixed]}] \
      [format "%s at (%.2f, %.2f), %s, planned %s %s %s flush with the core" \
        [$inst getOrient] $x1 $y1 [$inst getPlacementStatus] $orientation $row $column]
  }
  set band [expr {[lindex [dict get $boxes 0] 1] - [lindex [dict get $boxes 2] 3]}]
  item "middle band" [expr {$band >= 400 && $band <= 700}] [format "%.1f um between the pin fields" $band]

  # keep-outs
  set blockages {}
  foreach blockage [$block getBlockages] {
    lappend blockages [box_um [$blockage getBBox]]
  }
  set keepouts {}
  dict for {index box} $boxes {
    lassign $box x1 y1 x2 y2
    set east [expr {$index % 2 ? 10.08 : 0.0}]
    if {$index < 2} {
      lappend keepouts [list $x1 [expr {$y1 - 3.78}] [expr {$x2 + $east}] $y2]
    } else {
      lappend keepouts [list $x1 $y1 [expr {$x2 + $east}] [expr {$y2 + 3.78}]]
    }
  }
  set uncovered 0
  foreach keepout $keepouts {
    if {![covered $keepout $blockages]} {
      incr uncovered
    }
  }
  set intruders {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [box_um [$inst getBBox]]
    foreach keepout $keepouts {
      if {[overlaps $box $keepout]} {
        lappend intruders [$inst getName]
        break
      }
    }
  }
  item "macro keep-outs" [expr {$uncovered == 0 && ![llength $intruders]}] \
    "$uncovered keep-outs without a blockage, [llength $intruders] cells inside [lrange $intruders 0 3]"

  # pins
  set height [um [[$block getDieArea] yMax]]
  check_pins "pins on the spine edge" * east
  check_pins "clock pin" clk east 0 [expr {0.2 * $height}]
  check_pins "sample pins" smp_* east 0 [expr {0.2 * $height}]
  check_pins "reset pin" rst_n east 0 [expr {0.2 * $height}]

  check_routing_layers Metal2 Metal5
  check_supply_pins TopMetal1
  check_supply RM_IHPSG13_2P_1024x32_c2_bm_bist Metal4 Metal5
  check_scan 500
  check_spares
}

proc check_top {} {
  global block dbu env

  load_odb [expr {[info exists env(CHECK_ODB)] ? $env(CHECK_ODB) : "$env(RESULTS_DIR)/3_place.odb"}]
  set die [box_um [$block getDieArea]]
  lassign $die die_left die_bottom die_right die_top

  # partitions
  set planned {u_channel1 {R0 north west} u_channel0 {MX south west} u_channel3 {MY north east} u_channel2 {R180 south east}}
  set boxes {}
  dict for {name plan} $planned {
    lassign $plan orientation row column
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      item "$name placement" 0 "instance missing"
      continue
    }
    set box [box_um [$inst getBBox]]
    dict set boxes $name $box
    item "$name placement" [expr {[$inst getOrient] eq $orientation && [$inst isFixed]}] \
      [format "%s at (%.1f, %.1f), planned %s %s %s" [$inst getOrient] {*}[lrange $box 0 1] $orientation $row $column]
  }
  if {[dict size $boxes] != 4} {
    return
  }
  lassign [dict get $boxes u_channel1] nw_x1 nw_y1 nw_x2 nw_y2
  lassign [dict get $boxes u_channel0] sw_x1 sw_y1 sw_x2 sw_y2
  lassign [dict get $boxes u_channel3] ne_x1 ne_y1 ne_x2 ne_y2
  lassign [dict get $boxes u_channel2] se_x1 se_y1 se_x2 se_y2

  set west_channel [expr {$nw_y1 - $sw_y2}]
  set east_channel [expr {$ne_y1 - $se_y2}]
  set spine [expr {min($ne_x1, $se_x1) - max($nw_x2, $sw_x2)}]
  item "west channel" [expr {$west_channel > 0 && $west_channel <= 50}] [format "%.1f um, at most 50" $west_channel]
  item "east channel" [expr {$east_channel > 0 && $east_channel <= 50}] [format "%.1f um, at most 50" $east_channel]
  item "spine" [expr {$spine >= 250 && $spine <= 300}] [format "%.1f um, planned 250 to 300" $spine]
  set margins [list [expr {min($nw_x1, $sw_x1) - $die_left}] [expr {$die_right - max($ne_x2, $se_x2)}] \
    [expr {$die_top - max($nw_y2, $ne_y2)}] [expr {min($sw_y1, $se_y1) - $die_bottom}]]
  item "edge margins" [expr {[near [lindex $margins 0] 40 2] && [near [lindex $margins 1] 40 2] \
    && [near [lindex $margins 2] 50 2] && [near [lindex $margins 3] 50 2]}] \
    [format "west %.1f, east %.1f, north %.1f, south %.1f um, planned 40, 40, 50, 50" {*}$margins]

  # pins
  set corridors {}
  foreach bterm [signal_pins acq*] {
    lassign [pin_centre $bterm] x y
    if {$y >= $nw_y2} {
      dict incr corridors north
    } elseif {$y >= $sw_y2 && $y <= $nw_y1} {
      dict incr corridors channel
    } elseif {$y <= $sw_y1} {
      dict incr corridors south
    } else {
      dict incr corridors outside
    }
  }
  check_pins "acquisition pins" acq* west
  item "acquisition corridors" [expr {![dict exists $corridors outside] && [dict size $corridors] == 3}] \
    "pins per corridor: $corridors"
  set centre [expr {($se_y2 + $ne_y1) / 2}]
  check_pins "command pins" cmd_* east [expr {$centre - 400}] [expr {$centre + 400}]
  check_pins "readout pins" ro_* east [expr {$centre - 400}] [expr {$centre + 400}]
  check_pins "clock pin" clk west $die_bottom [expr {$sw_y1 + 100}]
  check_pins "reset pin" rst_n west $die_bottom [expr {$sw_y1 + 100}]
  set spine_left [expr {max($nw_x2, $sw_x2)}]
  set spine_right [expr {min($ne_x1, $se_x1)}]
  foreach pattern {scan_* test_mode mbist_* stat_*} {
    check_pins "$pattern pins" $pattern south $spine_left $spine_right x
  }

  check_routing_layers Metal2 TopMetal1
  check_supply_pins TopMetal2
  check_supply rast_channel TopMetal1 TopMetal2
  check_scan 500
  check_spares
}

# Every register must lie within the reach of an island that holds the whole mix. The
# registers and islands are read from the database, the mix from the flow's own list.
proc check_spares {} {
  global block dbu
  source [file join [setting FLOW_DIR] common spare_mix.tcl]
  set islands [dict create]
  foreach inst [$block getInsts] {
    set island [spare_island_of [$inst getName]]
    if {$island eq ""} continue
    dict lappend islands $island $inst
  }
  set taken 0
  set full {}
  set short {}
  set loose 0
  dict for {island cells} $islands {
    set counts [dict create]
    set x1 1e18
    set y1 1e18
    set x2 -1e18
    set y2 -1e18
    foreach inst $cells {
      if {[spare_is_free $inst]} {
        dict incr counts [[$inst getMaster] getName]
      } else {
        incr taken
      }
      if {[$inst getPlacementStatus] ne "FIRM"} {
        incr loose
      }
      set box [$inst getBBox]
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
    set complete 1
    foreach {kind count} $::spare_mix {
      if {![dict exists $counts $kind] || [dict get $counts $kind] < $count} {
        set complete 0
      }
    }
    if {$complete} {
      lappend full [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
    } else {
      lappend short $island
    }
  }
  set kinds [llength [dict keys [dict create {*}$::spare_mix]]]
  item "spare islands" [expr {[llength $full] > 0}] \
    "[dict size $islands] islands, [llength $full] with all $kinds kinds free, $taken spare cells in use, incomplete: [expr {[llength $short] ? $short : {none}}]"
  item "spare placement" [expr {$loose == 0}] "$loose spare cells not fixed"

  set registers 0
  set worst 0.0
  set worst_name none
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ([spare_island_of [$inst getName]] ne "" && [spare_is_free $inst])} continue
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} continue
    incr registers
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest 1e18
    foreach centre $full {
      set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
    }
    if {$nearest > $worst} {
      set worst $nearest
      set worst_name [$inst getName]
    }
  }
  item "spare reach" [expr {$registers > 0 && [um $worst] <= $::spare_reach}] \
    [format "farthest of %d registers %.1f um from a full island (%s), limit %.0f" $registers [um $worst] \
      $worst_name $::spare_reach]
}

switch $env(DESIGN_NAME) {
  rast_channel {check_partition}
  aflao_rast {check_top}
  default {item "level" 0 "unknown design $env(DESIGN_NAME)"}
}
finish
