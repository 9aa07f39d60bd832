set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting HOLD_LEVEL rast_channel]
set database [setting HOLD_DB $root/build/$level/results/ihp-sg13g2/$level/eco2/6_final.odb]
set reports [setting HOLD_REPORTS $root/build/hold_buffers]
set limit_pct [setting HOLD_LIMIT_PCT 10.0]
set partition_master rast_channel
file mkdir $reports

set failures {}

proc finish {} {
  global failures
  if {[llength $failures]} {
    puts "hold_buffers: FAIL ([join $failures {, }])"
    exit 1
  }
  puts "hold_buffers: PASS"
  exit 0
}

proc stop {reason} {
  global failures
  lappend failures $reason
  finish
}

# design
# A Verilog netlist is read against the kit's LEF, for small test netlists.
if {![file readable $database]} {
  stop "missing $database"
}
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

# Standard-cell area leaves out fillers, decaps (no signal pin), antenna diodes
# and macros. Hold cells are the resizer's hold repair buffers, which it names
# hold<N>, and every delay cell (sg13g2_dlygate*), which covers the planned
# delay cells at the macro inputs.
set cell_area 0.0
set cell_count 0
set repair_area 0.0
set repair_count 0
set delay_area 0.0
set delay_count 0
set copies 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq $partition_master} {
      incr copies
    }
    continue
  }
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
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    set repair_area [expr {$repair_area + $area}]
    incr repair_count
  } elseif {[string match sg13g2_dlygate* [$master getName]]} {
    set delay_area [expr {$delay_area + $area}]
    incr delay_count
  }
}
if {$cell_count == 0} {
  stop "$level holds no standard cell"
}

set hold_area [expr {$repair_area + $delay_area}]
set ratio_pct [expr {100.0 * $hold_area / $cell_area}]

set measured [open $reports/$level.txt w]
puts $measured [list level $level database [file normalize $database] cells $cell_count \
  cell_area $cell_area repair_count $repair_count repair_area $repair_area \
  delay_count $delay_count delay_area $delay_area copies $copies]
close $measured

set report [open $reports/$level.rpt w]
puts $report [format "%-22s %8s %12s" "" cells "area (um2)"]
puts $report [format "%-22s %8d %12.1f" "standard cells" $cell_count $cell_area]
puts $report [format "%-22s %8d %12.1f" "hold repair buffers" $repair_count $repair_area]
puts $report [format "%-22s %8d %12.1f" "other delay cells" $delay_count $delay_area]
puts $report [format "%-22s %8d %12.1f" "hold cells" [expr {$repair_count + $delay_count}] $hold_area]
puts $report [format "hold cells over cell area %.2f%% (limit %.1f%%)" $ratio_pct $limit_pct]
close $report

set verdict [expr {$ratio_pct < $limit_pct ? "PASS" : "FAIL"}]
puts [format "hold_buffers level=%s cells=%d cell_area=%.1f hold_cells=%d hold_area=%.1f ratio=%.2f%% result=%s" \
  $level $cell_count $cell_area [expr {$repair_count + $delay_count}] $hold_area $ratio_pct $verdict]
if {$verdict ne "PASS"} {
  lappend failures "$level at [format %.2f $ratio_pct]%"
}

# whole design
# The top counts each partition copy with the partition's own measurement, so
# the partition must have been measured first.
if {$copies > 0} {
  set partition_file $reports/$partition_master.txt
  if {![file readable $partition_file]} {
    stop "no measurement of $partition_master in $reports"
  }
  set channel [open $partition_file]
  set partition [read $channel]
  close $channel

  set total_cells [expr {$cell_area + $copies * [dict get $partition cell_area]}]
  set total_hold [expr {$hold_area + $copies * ([dict get $partition repair_area] + [dict get $partition delay_area])}]
  set total_pct [expr {100.0 * $total_hold / $total_cells}]
  set verdict [expr {$total_pct < $limit_pct ? "PASS" : "FAIL"}]
  puts [format "hold_buffers level=design copies=%d cell_area=%.1f hold_area=%.1f ratio=%.2f%% result=%s" \
    $copies $total_cells $total_hold $total_pct $verdict]
  set report [open $reports/design.rpt w]
  puts $report "partition measured on [dict get $partition database]"
  puts $report [format "%d copies of %s, cell area %.1f um2, hold cells %.1f um2, %.2f%% (limit %.1f%%)" \
    $copies $partition_master $total_cells $total_hold $total_pct $limit_pct]
  close $report
  if {$verdict ne "PASS"} {
    lappend failures "design at [format %.2f $total_pct]%"
  }
}

finish
