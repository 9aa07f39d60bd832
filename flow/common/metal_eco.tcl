# procedures of a metal-only ECO: spare queries, held nets, DEF splicing
source $::env(FLOW_DIR)/common/spare_mix.tcl

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "metal_eco: no instance $name"
  }
  return $inst
}

# names as the RTL gives them: the database escapes the brackets of bus bits
proc eco_plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc eco_find_register {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [eco_plain_name $inst]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != 1} {
    error "metal_eco: $pattern matches [llength $found] instances"
  }
  return [eco_inst [lindex $found 0]]
}

proc eco_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal_eco: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_midpoint {points} {
  set x 0
  set y 0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc eco_is_tie {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# a spare is a cell of the islands whose output is open and whose inputs are all tied
proc eco_is_free_spare {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    if {[$iterm isOutputSignal]} {
      if {[$iterm getNet] ne "NULL"} {
        return 0
      }
    } elseif {![eco_is_tie [$iterm getNet]]} {
      return 0
    }
  }
  return 1
}

# islands whose free cells still hold the whole mix, by their centres
proc eco_full_islands {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set island [spare_island_of [$inst getName]]
    if {$island ne ""} {
      dict lappend cells $island $inst
    }
  }
  set full [dict create]
  dict for {island insts} $cells {
    set counts [dict create]
    set x 0
    set y 0
    foreach inst $insts {
      lassign [eco_centre $inst] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
      if {[eco_is_free_spare $inst] || [string match $::spare_tie* [[$inst getMaster] getName]]} {
        dict incr counts [[$inst getMaster] getName]
      }
    }
    set complete 1
    foreach {kind count} $::spare_mix {
      if {![dict exists $counts $kind] || [dict get $counts $kind] < $count} {
        set complete 0
      }
    }
    if {$complete} {
      dict set full $island [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
    }
  }
  return $full
}

proc eco_registers {} {
  if {![info exists ::eco_register_points]} {
    set ::eco_register_points {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [spare_island_of [$inst getName]] ne ""} continue
      if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm Q] eq "NULL"} continue
      lappend ::eco_register_points [eco_centre $inst]
    }
  }
  return $::eco_register_points
}

# farthest register from a full island, in database units
proc eco_reach {full} {
  set worst 0
  foreach point [eco_registers] {
    lassign $point x y
    set nearest -1
    dict for {island centre} $full {
      set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    set worst [expr {max($worst, $nearest)}]
  }
  return $worst
}

# The nearest free cell of a kind, from an island that is already incomplete or whose loss
# leaves every register within the spare reach of a full island, so that the fix keeps
# the reach for the next one. The nearest of all is taken only where no island qualifies.
proc eco_nearest_spare {master point} {
  lassign $point x y
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master || ![eco_is_free_spare $inst]} continue
    lassign [eco_centre $inst] inst_x inst_y
    lappend candidates [list [expr {abs($inst_x - $x) + abs($inst_y - $y)}] [$inst getName] $inst]
  }
  if {[llength $candidates] == 0} {
    error "metal_eco: no free $master"
  }
  set candidates [lsort -index 1 $candidates]
  set candidates [lsort -integer -index 0 $candidates]
  set full [eco_full_islands]
  set limit [expr {$::spare_reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
  foreach candidate $candidates {
    set island [spare_island_of [lindex $candidate 1]]
    if {![dict exists $full $island] || [eco_reach [dict remove $full $island]] <= $limit} {
      return [lindex $candidate 2]
    }
  }
  puts "metal_eco: every island with a free $master is needed for the spare reach, the nearest is taken"
  return [lindex $candidates 0 2]
}

# Spare inputs leave their tie nets, which are then routed again as changed nets. dont_touch
# stops every pin edit, so it is cleared here and set again by eco_finish_spare.
proc eco_take_spare {inst} {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} continue
    eco_changed [$iterm getNet]
    $iterm disconnect
  }
  lappend ::eco_spares $inst
}

proc eco_finish_spares {} {
  foreach inst $::eco_spares {
    if {![string match *sdf* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}

proc eco_changed {net} {
  if {$net ne "NULL" && $net ni $::eco_changed_nets} {
    lappend ::eco_changed_nets $net
  }
}

proc eco_connect {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_changed $old
    $iterm disconnect
  }
  $iterm connect $net
  eco_changed $net
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# The net of a buffer tree that can take one more load within the Liberty's fanout limit
# of 8: the given net where it can, else the one whose driver lies nearest the point.
proc eco_tree_net {net point} {
  if {[eco_loads $net] < 8} {
    return $net
  }
  set root $net
  while {[set driver [eco_driver $root]] ne "" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set root [[[$driver getInst] findITerm A] getNet]
  }
  set queue [list $root]
  set best ""
  lassign $point x y
  while {[llength $queue] > 0} {
    set queue [lassign $queue candidate]
    set driver [eco_driver $candidate]
    if {$driver ne "" && [eco_loads $candidate] < 8} {
      lassign [eco_centre [$driver getInst]] driver_x driver_y
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    foreach iterm [$candidate getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend queue [[$inst findITerm X] getNet]
      }
    }
  }
  if {$best eq ""} {
    error "metal_eco: no net of the tree of [$net getName] can take another load"
  }
  return $best
}

proc eco_new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "metal_eco: net $name exists"
  }
  $net setSigType SIGNAL
  eco_changed $net
  return $net
}

proc eco_destroy_wires {} {
  foreach net $::eco_changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

proc eco_release {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# DEF sections and net statements
proc eco_read_section {file name} {
  set in [open $file]
  set lines {}
  set inside 0
  while {[gets $in line] >= 0} {
    if {[string match "$name *;" $line]} {
      set inside 1
    } elseif {$inside && $line eq "END $name"} {
      break
    } elseif {$inside} {
      lappend lines $line
    }
  }
  close $in
  return $lines
}

proc eco_net_statements {lines} {
  set found [dict create]
  set name ""
  foreach line $lines {
    if {[regexp {^    - (\S+)} $line -> name]} {
      set statement {}
    }
    lappend statement $line
    if {[string match "*;" $line]} {
      dict set found $name [join $statement \n]
    }
  }
  return $found
}

# wiring from a DEF statement
proc eco_encode_wire {net statement} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach path [regexp -all -inline -line {(?:\+ ROUTED|NEW) [^\n;]*} $statement] {
    set tokens [regexp -all -inline {\([^)]*\)|\S+} [regsub {^(\+ ROUTED|NEW) } $path ""]]
    set tokens [lassign $tokens layer_name]
    $encoder newPath [$tech findLayer $layer_name] ROUTED
    set rect 0
    foreach token $tokens {
      if {$token eq "RECT"} {
        set rect 1
      } elseif {[string index $token 0] eq "("} {
        set numbers [string trim $token "() "]
        if {$rect} {
          $encoder addRect {*}$numbers
          continue
        }
        lassign $numbers x y extension
        set x [expr {$x eq "*" ? $last_x : $x}]
        set y [expr {$y eq "*" ? $last_y : $y}]
        if {$extension ne ""} {
          $encoder addPoint $x $y $extension 0
        } else {
          $encoder addPoint $x $y
        }
        lassign [list $x $y] last_x last_y
      } elseif {[set via [$tech findVia $token]] ne "NULL"} {
        $encoder addTechVia $via
      } elseif {[set via [$block findVia $token]] ne "NULL"} {
        $encoder addVia $via
      } else {
        error "metal_eco: cannot encode '$token' of [$net getName]"
      }
    }
  }
  $encoder end
}

# router patches of a DEF, by net
# The path iterator skips the router's RECT patches, and dbWireDecoder's getRect takes
# references that Tcl cannot pass, so the patches are read from the DEF text.
proc eco_read_patches {def} {
  set point {\(\s*(-?\d+)\s+(-?\d+)\s*\)}
  set box {\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)}
  set pattern "^\\s+(?:NEW|\\+ ROUTED|\\+ FIXED)\\s+(\\S+)\\s+$point\\s+RECT\\s+$box"
  set patches [dict create]
  set in [open $def]
  set section 0
  while {[gets $in line] >= 0} {
    if {!$section} {
      set section [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} break
    if {[regexp {^    - (\S+)} $line -> name]} {
    } elseif {[regexp $pattern $line -> layer x y x1 y1 x2 y2]} {
      dict lappend patches $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
  }
  close $in
  return $patches
}

# A held net becomes special, with its wires, vias and patches as special wires, so that
# the router treats it as fixed.
proc eco_hold {net boxes} {
  set tech [ord::get_db_tech]
  set wire [$net getWire]
  if {$wire ne "NULL" || [llength $boxes] > 0} {
    set swire [odb::dbSWire_create $net ROUTED]
  }
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  foreach box $boxes {
    lassign $box layer x1 y1 x2 y2
    odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
  }
  $net setSpecial
}

# the changed nets' statements of the routed scratch DEF replace theirs in the patched DEF
proc eco_splice {patched scratch routed_def names} {
  if {[eco_read_section $patched VIAS] ne [eco_read_section $scratch VIAS]} {
    error "metal_eco: the router made vias of its own"
  }
  set routed [dict filter [eco_net_statements [eco_read_section $scratch NETS]] script {name statement} {
    string match "*+ ROUTED*" $statement
  }]
  if {[lsort [dict keys $routed]] ne [lsort $names]} {
    error "metal_eco: routed [lsort [dict keys $routed]], changed [lsort $names]"
  }
  set in [open $patched]
  set out [open $routed_def w]
  set section ""
  set skipping 0
  while {[gets $in line] >= 0} {
    if {[regexp {^(NETS|END NETS)} $line -> section]} {
    } elseif {$section eq "NETS" && [regexp {^    - (\S+)} $line -> name] && [dict exists $routed $name]} {
      puts $out [dict get $routed $name]
      set skipping 1
    }
    if {$skipping} {
      set skipping [expr {![string match "*;" $line]}]
      continue
    }
    puts $out $line
  }
  close $in
  close $out
  return [dict size $routed]
}
