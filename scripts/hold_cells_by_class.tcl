proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "hold_cells_by_class: FAIL ($name is not set)"
    exit 1
  }
  return $default
}

proc stop {reason} {
  puts "hold_cells_by_class: FAIL ($reason)"
  exit 1
}

set level [setting HOLD_CLASS_LEVEL rast_channel]
set database [setting HOLD_CLASS_DB]
set libraries [setting HOLD_CLASS_LIBS]
set reports [setting HOLD_CLASS_OUT]

# design
foreach library $libraries {
  if {![file readable $library]} {
    stop "missing $library"
  }
  read_liberty $library
}
if {![file readable $database]} {
  stop "missing $database"
}
# A Verilog netlist is read against the kit's LEF, for small test netlists.
if {[file extension $database] eq ".v"} {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
  read_lef $platform/sg13g2_tech.lef
  read_lef $platform/sg13g2_stdcell.lef
  read_verilog $database
  link_design $level
} else {
  read_db $database
}
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  stop "$database holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]
file mkdir $reports

# cell kinds
# Each standard cell's pins are sorted once from its Liberty timing arcs: pins with a
# setup or hold check end a path, other inputs pass to the outputs they have arcs to.
proc cell_kind {master} {
  global kinds
  if {[info exists kinds($master)]} {
    return $kinds($master)
  }
  set cell [sta::find_liberty_cell $master]
  if {$cell eq "NULL" || $cell eq ""} {
    stop "no Liberty cell for $master"
  }
  set checked {}
  set through {}
  foreach arcs [$cell timing_arc_sets] {
    set role [$arcs role]
    set to [[$arcs to] name]
    if {$role in {setup hold recovery removal}} {
      dict set checked $to 1
    } elseif {$role in {combinational "tristate enable" "tristate disable"}} {
      dict lappend through [[$arcs from] name] $to
    }
  }
  set repeater [expr {[$cell is_buffer] || [$cell is_inverter]}]
  set kinds($master) [dict create repeater $repeater checked $checked through $through]
  return $kinds($master)
}

proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return {}
}

# source
# Back through buffers, inverters and delay cells to the first other driver.
proc source_of {inst} {
  set input [lindex [input_pins $inst] 0]
  while 1 {
    set net [$input getNet]
    if {$net eq "NULL"} {
      return {open {}}
    }
    set driver [driver_of $net]
    if {![llength $driver]} {
      return {open {}}
    }
    lassign $driver type object
    if {$type eq "port"} {
      return [list port $object]
    }
    set from [$object getInst]
    set master [$from getMaster]
    if {[$master isBlock]} {
      return [list macro [$from getName]]
    }
    if {![dict get [cell_kind [$master getName]] repeater]} {
      return [list cell [$from getName]]
    }
    set input [lindex [input_pins $from] 0]
  }
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# endpoints
# Forward through every combinational cell to the pins that end a path: a check
# pin of a register or clock gate (scan pins apart), a macro input or an output port.
set scan_pins {SCD SCE}

proc endpoints_of {inst} {
  global scan_pins
  set found {}
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] in {OUTPUT INOUT}} {
        dict lappend found output [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [$load getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[$master isBlock]} {
        dict lappend found macro "[$load getName]/$pin"
        continue
      }
      set kind [cell_kind [$master getName]]
      if {[dict exists $kind checked $pin]} {
        set class [expr {$pin in $scan_pins ? "scan" : "register"}]
        dict lappend found $class "[$load getName]/$pin"
        continue
      }
      if {![dict exists $kind through $pin]} continue
      foreach output [lsort -unique [dict get $kind through $pin]] {
        set next [[$load findITerm $output] getNet]
        if {$next ne "NULL"} {
          lappend queue $next
        }
      }
    }
  }
  return $found
}

# classes
# A cell whose chain of repeaters starts at an input port takes the port's class.
# Any other takes the first class in this order among the endpoints it reaches:
# macro pins, output ports, scan pins, other register pins.
set classes {
  bist   "BIST inputs (mbist_* ports)"
  scan   "scan inputs (scan_in, scan_en, test_mode ports; SCD, SCE pins)"
  input  "other input ports"
  macro  "macro pins (SRAM data, address, enables)"
  output "output ports"
  register "register to register"
}

proc port_class {port} {
  if {[string match mbist_* $port]} {
    return bist
  }
  if {[regexp {^(scan_in(\[\d+\])?|scan_en|test_mode)$} $port]} {
    return scan
  }
  return input
}

# hold cells
# The rule of scripts/hold_buffers.tcl: the resizer's hold<N> buffers and every
# delay cell (sg13g2_dlygate*), over standard-cell area without fillers, decaps,
# antenna diodes and macros.
set cell_area 0.0
set cell_count 0
set hold_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} continue
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]] || [string match sg13g2_dlygate* [$master getName]]} {
    lappend hold_cells [list $inst $area]
  }
}
if {$cell_count == 0} {
  stop "$level holds no standard cell"
}

foreach {class label} $classes {
  set count($class) 0
  set area_of($class) 0.0
  set mixed($class) 0
}
set unclassed {}
set listing [open $reports/$level.cells w]
foreach entry $hold_cells {
  lassign $entry inst area
  set name [$inst getName]
  lassign [source_of $inst] source_type source
  set found [endpoints_of $inst]
  set reached [dict keys $found]

  set class ""
  if {$source_type eq "port"} {
    set class [port_class $source]
  } else {
    foreach candidate {macro output scan register} {
      if {$candidate in $reached} {
        set class $candidate
        break
      }
    }
  }
  if {$class eq ""} {
    lappend unclassed $name
    puts "unclassed $name source=$source_type:$source endpoints=none"
    continue
  }

  incr count($class)
  set area_of($class) [expr {$area_of($class) + $area}]
  if {[llength $reached] > 1} {
    incr mixed($class)
  }
  set ends {}
  dict for {kind pins} $found {
    lappend ends "$kind=[join [lsort -unique $pins] ,]"
  }
  puts $listing [join [list $name $class [format %.2f $area] $source_type=$source [join $ends {;}]] "\t"]
}
close $listing

# totals
set hold_count 0
set hold_area 0.0
foreach {class label} $classes {
  incr hold_count $count($class)
  set hold_area [expr {$hold_area + $area_of($class)}]
}
set report [open $reports/$level.rpt w]
puts $report "$level [file normalize $database]"
puts $report [format "%-8s %-66s %6s %10s %7s %6s" class "" cells "area um2" share mixed]
foreach {class label} $classes {
  set line [format "%-8s %-66s %6d %10.1f %6.2f%% %6d" $class $label $count($class) $area_of($class) \
    [expr {100.0 * $area_of($class) / $cell_area}] $mixed($class)]
  puts $report $line
  puts "hold_cells_by_class $line"
}
set line [format "%-8s %-66s %6d %10.1f %6.2f%%" total "of $cell_count cells, [format %.1f $cell_area] um2" \
  $hold_count $hold_area [expr {100.0 * $hold_area / $cell_area}]]
puts $report $line
puts "hold_cells_by_class $line"
puts $report "mixed: cells whose endpoints fall in more than one class, classed by the order of the classes"
close $report

set all_area 0.0
foreach entry $hold_cells {
  set all_area [expr {$all_area + [lindex $entry 1]}]
}
puts [format "hold_cells_by_class level=%s hold_cells=%d hold_area=%.1f cell_area=%.1f ratio=%.2f%% unclassed=%d" \
  $level [llength $hold_cells] $all_area $cell_area [expr {100.0 * $all_area / $cell_area}] [llength $unclassed]]
if {[llength $unclassed]} {
  stop "[llength $unclassed] hold cells without a class, first [lindex $unclassed 0]"
}
if {$hold_count != [llength $hold_cells]} {
  stop "classed $hold_count of [llength $hold_cells] hold cells"
}
puts "hold_cells_by_class: PASS"
