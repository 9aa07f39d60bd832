proc fail {message} {
  puts "unit_power: FAIL $message"
  exit 1
}

foreach name {UNIT_RUN UNIT_NAME UNIT_BREAKDOWN} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set run [file normalize $::env(UNIT_RUN)]
set unit $::env(UNIT_NAME)
set report [file normalize $::env(UNIT_BREAKDOWN)]
set tolerance 0.005
set delay_prefix sg13g2_dlygate

# inputs named by the sign-off power script
set script $run/power/power.tcl
foreach file [list $script $report] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
namespace eval ::so {}
set handle [open $script]
foreach line [split [read $handle] \n] {
  if {[regexp {^set ::so::(libs|odb|spef|annotate) } $line]} {
    eval $line
  }
}
close $handle
foreach name {libs odb spef annotate} {
  if {![info exists ::so::$name]} {
    fail "$script sets no ::so::$name"
  }
}
set constraints [file join [file dirname $script] ports.sdc]
foreach file [concat $::so::libs [list $::so::odb $::so::spef $::so::annotate $constraints]] {
  if {$file eq "" || ![file readable $file]} {
    fail "missing input [expr {$file eq "" ? "SPEF" : $file}]"
  }
}

# the unit's figure in the power breakdown
# The unit table's last column is the total, and the unit's row names its first
# hierarchy level.
set handle [open $report]
set lines [split [read $handle] \n]
close $handle
set section ""
set header {}
set row ""
set breakdown_mw ""
foreach line $lines {
  if {[regexp {^\.\. list-table:: (.*)$} $line -> title]} {
    set section $title
    set header {}
    set row ""
    continue
  }
  if {![string match "Power by unit*" $section]} continue
  if {[regexp {^   \* - (.*)$} $line -> cell]} {
    if {$row eq $unit} break
    set row [string trim $cell]
    set fields {}
    continue
  }
  if {[regexp {^     - (.*)$} $line -> cell]} {
    lappend fields [string trim $cell]
    if {$row eq "unit"} {
      set header $fields
    } elseif {$row eq $unit && [llength $fields] == [llength $header]} {
      if {[lindex $header end] ne "total"} {
        fail "$report: the unit table's last column is [lindex $header end], not total"
      }
      set breakdown_mw [lindex $fields end]
    }
  }
}
if {$breakdown_mw eq "" || ![string is double -strict $breakdown_mw]} {
  fail "$report gives no total for $unit in its unit table"
}

# design, parasitics and activity, loaded as the power script loads them
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $constraints
source $::so::annotate

proc plain {name} {
  string map {\\ {}} $name
}

proc power_of {name} {
  sta::instance_power [sta::find_instance $name] [sta::cmd_scene]
}

proc activity_of {pin} {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    return $::so::activity($name)
  }
  lrange [get_property $pin activity] 0 1
}

# cell kinds
array set kinds {}
proc kind_of {master} {
  global kinds delay_prefix
  if {[info exists kinds($master)]} {
    return $kinds($master)
  }
  set cell [get_lib_cells -quiet */$master]
  set kind other
  if {$cell eq ""} {
    set kind unknown
  } elseif {[string match $delay_prefix* $master]} {
    set kind delay
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set kind buffer
  } else {
    set inputs 0
    set outputs 0
    foreach port [get_lib_pins -of_objects $cell] {
      if {[get_property $port is_register_clock]} {
        set kind register
        break
      }
      switch [get_property $port direction] {
        input { incr inputs }
        output { incr outputs }
      }
    }
    if {$kind eq "other" && $inputs == 0} {
      set kind tie
    } elseif {$kind eq "other" && $outputs == 0} {
      set kind diode
    }
  }
  set kinds($master) $kind
  return $kind
}

proc in_unit {name} {
  string match "$::unit/*" $name
}

proc inst_kind {inst} {
  kind_of [[$inst getMaster] getName]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return NULL
}

proc signal_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc fanout_of {inst} {
  set count 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [inst_kind [$load getInst]] ne "diode"} {
        incr count
      }
    }
    incr count [llength [[$iterm getNet] getBTerms]]
  }
  return $count
}

# the unit's cells
set block [ord::get_db_block]
set members {}
set registers {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {![in_unit $name]} continue
  lappend members $inst
  if {[inst_kind $inst] eq "register"} {
    lappend registers $inst
  }
}
if {![llength $registers]} {
  fail "no register in $unit"
}

# repeaters on the unit's nets
# Inbound nets are traced back from every register input of the unit through buffers,
# inverters and delay cells to their source, outbound nets forward from every register
# output. A cell reached on an inbound net is labelled by its source: a port, a register
# of the unit, or any other cell. A trace stops at a buffer with more than one load other
# than antenna diodes, since that is a shared tree (scan enable, reset) rather than a
# repeater of the unit's own net. Port buffering names its cells inputN at the top, and the
# repair puts repeaters on both sides of them, so a port buffer is found by its name.
array set role {}
proc label {inst category} {
  set name [plain [$inst getName]]
  if {![info exists ::role($name)]} {
    set ::role($name) $category
  }
}

foreach register $registers {
  foreach iterm [$register getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin [plain [$register getName]]/[[$iterm getMTerm] getName]]
    if {[get_property [$pin liberty_port] is_register_clock]} continue
    set chain {}
    set net [$iterm getNet]
    set source other
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} break
      if {[string match *dbBTerm* $driver]} {
        set source port
        break
      }
      set inst [$driver getInst]
      if {[inst_kind $inst] ni {buffer delay}} {
        if {[in_unit [plain [$inst getName]]] && [inst_kind $inst] eq "register"} {
          set source unit
        }
        break
      }
      if {[fanout_of $inst] > 1} break
      lappend chain $inst
      set input [signal_input $inst]
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
    if {$source ne "port"} {
      foreach inst $chain {
        label $inst [dict get {unit "repeaters between the unit's registers" other "repeaters on other inbound nets"} \
          $source]
      }
      continue
    }
    set side "repeaters, port buffer to register"
    foreach inst $chain {
      if {[regexp {^input[0-9]+$} [plain [$inst getName]]]} {
        label $inst "port buffers"
        set side "repeaters, port to port buffer"
      } else {
        label $inst $side
      }
    }
  }
}

foreach register $registers {
  set pending {}
  foreach iterm [$register getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend pending [$iterm getNet]
    }
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[inst_kind $inst] ni {buffer delay}} continue
      set name [plain [$inst getName]]
      if {[info exists role($name)]} continue
      label $inst "output repeaters"
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

# clock tree leaves
# A leaf's power is shared by the count of clock pins it drives, and the share of the
# unit's registers counts outside the unit unless the leaf itself sits in the unit.
array set leaf_share {}
foreach register $registers {
  foreach iterm [$register getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [sta::find_pin [plain [$register getName]]/[[$iterm getMTerm] getName]]
    if {![get_property [$pin liberty_port] is_register_clock]} continue
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL" || [string match *dbBTerm* $driver]} continue
    set leaf [$driver getInst]
    if {[inst_kind $leaf] ne "buffer"} continue
    set name [plain [$leaf getName]]
    if {![info exists leaf_share($name)]} {
      set sinks 0
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          incr sinks
        }
      }
      set leaf_share($name) [list 0 $sinks]
    }
    lassign $leaf_share($name) count sinks
    set leaf_share($name) [list [expr {$count + 1}] $sinks]
  }
}

# register clock and data parts
# As in the power breakdown, every register pin but the clock pin is set to zero toggle
# density with its duty kept, and the internal and switching power left is the clock-pin
# part.
foreach register $registers {
  set name [plain [$register getName]]
  set before($name) [power_of $name]
}
set quiet {}
foreach register $registers {
  foreach pin [get_pins -of_objects [sta::find_instance [plain [$register getName]]]] {
    if {[$pin is_pwr_gnd] || [get_property [$pin liberty_port] is_register_clock]} continue
    set_power_activity -pins $pin -density 0 -duty [lindex [activity_of $pin] 1]
    lappend quiet $pin
  }
}
foreach register $registers {
  set name [plain [$register getName]]
  lassign [power_of $name] internal switching
  set clock_part($name) [expr {$internal + $switching}]
}
foreach pin $quiet {
  sta::set_power_pin_activity $pin {*}[activity_of $pin]
}

# categories
# Cells outside the unit count in their own column, a clock leaf by the unit's share
# of its clock pins.
set order [list "registers, data" "register clock pins" "repeaters, port to port buffer" "port buffers" \
  "repeaters, port buffer to register" "repeaters between the unit's registers" "output repeaters" \
  "repeaters on other inbound nets" "hold delay cells" "clock tree leaves" "tie cells" "other logic" "leakage"]
foreach category $order {
  foreach column {unit outside} {
    set power($category,$column) 0.0
    set cells($category,$column) 0
  }
}
array set by_cell {}
proc add {category name watts {leakage 0.0} {share 1.0}} {
  set column [expr {[in_unit $name] ? "unit" : "outside"}]
  set ::power($category,$column) [expr {$::power($category,$column) + $watts * $share}]
  set ::power(leakage,$column) [expr {$::power(leakage,$column) + $leakage * $share}]
  incr ::cells($category,$column)
  if {[string match "*repeaters*" $category] || $category in {"port buffers" "hold delay cells"}} {
    set key "$category\t[get_property [sta::find_instance $name] ref_name]"
    if {![info exists ::by_cell($key)]} {
      set ::by_cell($key) {0 0.0}
    }
    lassign $::by_cell($key) count total
    set ::by_cell($key) [list [incr count] [expr {$total + $watts * $share}]]
  }
}

foreach inst $members {
  set name [plain [$inst getName]]
  lassign [power_of $name] internal switching leakage
  set dynamic [expr {$internal + $switching}]
  set kind [inst_kind $inst]
  if {$kind eq "register"} {
    add "register clock pins" $name $clock_part($name) $leakage
    add "registers, data" $name [expr {$dynamic - $clock_part($name)}]
  } elseif {$kind eq "delay"} {
    add "hold delay cells" $name $dynamic $leakage
  } elseif {$kind eq "tie"} {
    add "tie cells" $name $dynamic $leakage
  } elseif {[info exists role($name)]} {
    add $role($name) $name $dynamic $leakage
  } elseif {[info exists leaf_share($name)]} {
    add "clock tree leaves" $name $dynamic $leakage
  } elseif {$kind eq "unknown"} {
    fail "$name ([[$inst getMaster] getName]) has no liberty cell"
  } else {
    add "other logic" $name $dynamic $leakage
  }
}

foreach name [array names role] {
  if {[in_unit $name]} continue
  lassign [power_of $name] internal switching leakage
  set category $role($name)
  if {[string match $delay_prefix* [get_property [sta::find_instance $name] ref_name]]} {
    set category "hold delay cells"
  }
  add $category $name [expr {$internal + $switching}] $leakage
}
foreach name [array names leaf_share] {
  if {[in_unit $name]} continue
  lassign $leaf_share($name) count sinks
  lassign [power_of $name] internal switching leakage
  add "clock tree leaves" $name [expr {$internal + $switching}] $leakage [expr {double($count) / $sinks}]
}

# table
proc mw {watts} {
  format %.4f [expr {$watts * 1e3}]
}
set totals(unit) 0.0
set totals(outside) 0.0
puts "unit_power: $unit, run $run"
puts [format "%-40s %7s %11s %7s %11s" category cells "unit mW" cells "outside mW"]
foreach category $order {
  set counts(unit) $cells($category,unit)
  set counts(outside) $cells($category,outside)
  if {$category eq "leakage"} {
    set counts(unit) [llength $members]
    set counts(outside) -
  }
  puts [format "%-40s %7s %11s %7s %11s" $category $counts(unit) [mw $power($category,unit)] \
    $counts(outside) [mw $power($category,outside)]]
  foreach column {unit outside} {
    set totals($column) [expr {$totals($column) + $power($category,$column)}]
  }
}
puts [format "%-40s %7d %11s %7s %11s" total [llength $members] [mw $totals(unit)] "" [mw $totals(outside)]]
puts ""
puts "repeaters and delay cells by cell, both columns"
foreach key [lsort [array names by_cell]] {
  lassign [split $key \t] category master
  lassign $by_cell($key) count watts
  puts [format "%-40s %-22s %5d %9s" $category $master $count [mw $watts]]
}
puts ""

# check against the breakdown
set unit_mw [expr {$totals(unit) * 1e3}]
set difference [expr {abs($unit_mw - $breakdown_mw) / $breakdown_mw}]
puts [format "unit_power: %s categories %.4f mW, power breakdown %.3f mW (%s), difference %.2f%%" \
  $unit $unit_mw $breakdown_mw $report [expr {100 * $difference}]]
puts [format "unit_power: %s with the outside cells on its nets %.4f mW" $unit [expr {($totals(unit) + $totals(outside)) * 1e3}]]
if {$difference > $tolerance} {
  fail [format "the categories of %s add up to %.4f mW, the power breakdown gives %.3f mW" $unit $unit_mw \
    $breakdown_mw]
}
puts "unit_power: PASS $unit"
