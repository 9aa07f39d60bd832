# Run through the flow's make (scripts/long_nets.sh), which puts the level's settings in
# the environment. LONG_NETS_ODB names the database, LONG_NETS_PARASITICS a SPEF file or
# "global_route" for an estimate from the routing guides kept in a globally routed database.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {reason} {
  puts "long_nets: FAIL ($reason)"
  exit 1
}

proc captured {args} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $args} message]
  set text [sta::redirect_string_end]
  if {$code} {
    error $message
  }
  return $text
}

set database [setting LONG_NETS_ODB ""]
set parasitics [setting LONG_NETS_PARASITICS global_route]
set threshold [setting LONG_NETS_LENGTH 500]
set scene_name [setting LONG_NETS_SCENE slow]
set host_default [expr {$::env(DESIGN_NAME) eq "aflao_rast" ? "cmd_* ro_*" : ""}]
set host_patterns [setting LONG_NETS_HOST_PORTS $host_default]

# design
if {$database eq "" || ![file exists $database]} {
  fail "database '$database' is missing"
}
set sdc [file rootname $database].sdc
if {![file exists $sdc]} {
  fail "constraints $sdc are missing"
}
if {$parasitics ne "global_route" && ![file exists $parasitics]} {
  fail "parasitics '$parasitics' are missing"
}
# load_design reads both files from RESULTS_DIR, which the wrapper sets to the database's folder.
source $::env(SCRIPTS_DIR)/load.tcl
load_design [file tail $database] [file tail $sdc]
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene [sta::find_scene $scene_name]
if {$scene eq "NULL" || $scene eq ""} {
  fail "no scene named $scene_name"
}
set fF [expr {[sta::unit_scale capacitance] * 1e15}]
set ns [expr {[sta::unit_scale time] * 1e9}]

# parasitics
# The extraction writes its SPEF with "|" as the divider, which the reader must be told.
if {$parasitics eq "global_route"} {
  if {![grt::have_routes]} {
    fail "$database holds no global routing guides"
  }
  if {[catch {estimate_parasitics -global_routing} message]} {
    fail "estimate_parasitics: $message"
  }
  set source "global routing estimate"
} else {
  set divider [lindex [exec grep -a -m1 {^\*DIVIDER} $parasitics] 1]
  if {$divider eq ""} {
    fail "$parasitics has no *DIVIDER line"
  }
  sta::set_path_divider $divider
  set code [catch {read_spef -corner $scene_name $parasitics} message]
  sta::set_path_divider /
  if {$code} {
    fail "read_spef: $message"
  }
  set source "SPEF $parasitics"
}

set annotation [captured report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} {
  fail "no parasitic annotation report"
}
set unannotated [dict create]
foreach line [split $annotation \n] {
  if {[regexp {^ (\S+)$} $line -> pin]} {
    dict set unannotated $pin 1
  }
}
set driver_count [llength [get_pins -hier -filter "direction == output" *]]
if {$unannotated_count >= $driver_count} {
  fail "no driver has parasitics ($unannotated_count unannotated)"
}
puts "long_nets: $::env(DESIGN_NAME) [file tail [file dirname $database]]/[file tail $database], $source, scene $scene_name"
puts "parasitics: $unannotated_count of $driver_count drivers unannotated"

# net measures
# The router writes the routed length of each net to a table; dbWire gives no length in Tcl.
set routed_length [dict create]
set length_file $::env(OBJECTS_DIR)/long_nets_[pid].csv
suppress_message GRT 240
grt::create_wl_report_file $length_file 0
foreach db_net [$block getNets] {
  if {[$db_net getSigType] in {POWER GROUND} || [$db_net isSpecial] || [$db_net getWire] eq "NULL"} continue
  grt::report_net_wire_length $db_net 0 1 0 $length_file
}
set table [open $length_file]
foreach line [split [read $table] \n] {
  if {[regexp {^drt: (.+) (\S+) (\d+)\s*$} $line -> name length]} {
    dict set routed_length $name $length
  }
}
close $table
file delete $length_file

proc net_length {db_net} {
  global dbu routed_length
  if {[dict exists $routed_length [$db_net getName]]} {
    return [list [dict get $routed_length [$db_net getName]] routed]
  }
  set xs {}
  set ys {}
  foreach term [concat [$db_net getITerms] [$db_net getBTerms]] {
    set box [$term getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {[llength $xs] < 2} {
    return {0.0 hpwl}
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  return [list [expr {$span / double($dbu)}] hpwl]
}

proc length_of {net} {
  return [net_length [sta::sta_to_db_net $net]]
}

proc net_pins {net kind} {
  set found {}
  foreach pin [sta::net_${kind}_pins $net] {
    lappend found $pin
  }
  return $found
}

# Every pin with a limit on the net, as {pin limit value} in the timer's units.
proc limits {net check} {
  global scene_name
  set text [captured report_check_types -max_$check -net $net -verbose -scenes $scene_name \
    -digits 6 -max_count 100000]
  set found {}
  set pin ""
  set limit ""
  foreach line [split $text \n] {
    if {[regexp {^Pin (\S+) } $line -> pin]} {
      set limit ""
    } elseif {[regexp "^max $check\\s+(\\S+)" $line -> limit]} {
    } elseif {[regexp "^$check\\s+(\\S+)" $line -> value] && $pin ne "" && $limit ne ""} {
      lappend found [list $pin $limit $value]
      set pin ""
    }
  }
  return $found
}

# capacitance of the net, and the limit of its driver
proc load_check {net driver} {
  global scene fF
  set cap [expr {[sta::Net_capacitance $net $scene max] * 1e15}]
  set limit ""
  foreach entry [limits $net capacitance] {
    lassign $entry pin value checked
    if {$pin eq $driver} {
      set limit [expr {$value * $fF}]
      set cap [expr {$checked * $fF}]
    }
  }
  return [list $cap $limit]
}

proc slew_check {net} {
  global ns
  set worst {"" "" "" ""}
  foreach entry [limits $net slew] {
    lassign $entry pin limit slew
    if {$limit <= 0} continue
    set ratio [expr {$slew / $limit}]
    if {[lindex $worst 3] eq "" || $ratio > [lindex $worst 3]} {
      set worst [list $pin [expr {$slew * $ns}] [expr {$limit * $ns}] $ratio]
    }
  }
  return $worst
}

proc check_annotated {net} {
  global unannotated
  foreach pin [net_pins $net driver] {
    if {[dict exists $unannotated [get_full_name $pin]]} {
      fail "net [get_full_name $net] has no parasitics"
    }
  }
}

proc number {value format} {
  if {$value eq ""} {
    return -
  }
  return [format $format $value]
}

# long nets of every driver
set long_nets 0
foreach db_net [$block getNets] {
  if {[$db_net getSigType] in {POWER GROUND}} continue
  set driven 0
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    }
  }
  foreach bterm [$db_net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driven 1
    }
  }
  if {$driven && [lindex [net_length $db_net] 0] > $threshold} {
    incr long_nets
  }
}

# delay cells
set delay_cells [get_cells -hier -filter "ref_name =~ sg13g2_dlygate*" *]
set rows {}
set over_half 0
set over_limit 0
set no_limit 0
set long_delay 0
foreach cell $delay_cells {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set net [get_nets -quiet -of_objects $output]
  if {$net eq ""} continue
  check_annotated $net
  set driver [get_full_name $output]
  lassign [load_check $net $driver] cap limit
  lassign [length_of $net] length how
  set sinks [llength [net_pins $net load]]
  if {$limit eq ""} {
    incr no_limit
    set ratio ""
  } else {
    set ratio [expr {$cap / $limit}]
    if {$ratio > 0.5} {
      incr over_half
    }
    if {$ratio > 1.0} {
      incr over_limit
    }
  }
  if {$length > $threshold} {
    incr long_delay
  }
  lappend rows [list [get_full_name $cell] [get_property $cell ref_name] $cap $limit $ratio $length $how $sinks]
}

puts ""
puts "delay cells (sg13g2_dlygate*): [llength $rows]"
puts "  above 50% of the capacitance limit: $over_half"
puts "  above 100% of the capacitance limit: $over_limit"
puts "  without a capacitance limit: $no_limit"
puts "  driving nets longer than $threshold um: $long_delay"
puts "nets of every driver longer than $threshold um: $long_nets"
puts ""
puts [format "%-34s %-22s %9s %9s %7s %10s %5s %5s" cell master "cap fF" "limit fF" ratio "length um" kind sinks]
set ranked [lsort -real -decreasing -index 4 [lmap row $rows {
  if {[lindex $row 4] eq ""} { lset row 4 -1 }
  set row
}]]
foreach row [lrange $ranked 0 19] {
  lassign $row name master cap limit ratio length how sinks
  puts [format "%-34s %-22s %9.1f %9s %7s %10.1f %5s %5d" $name $master $cap \
    [number $limit %.1f] [number [expr {$ratio < 0 ? "" : $ratio}] %.3f] $length $how $sinks]
}

# host links
# A path runs from the port through buffers, inverters and delay cells to the first
# other cell. Branches are followed, so a port can own several nets.
proc passes {instance} {
  global passing
  set master [get_property $instance ref_name]
  if {![info exists passing($master)]} {
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    set passing($master) [expr {$cell ne "" &&
      ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return $passing($master)
}

proc trace {net direction} {
  set nets [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set next {}
    if {$direction eq "input"} {
      foreach pin [net_pins $current load] {
        if {[$pin is_top_level_port]} continue
        set instance [$pin instance]
        if {![passes $instance]} continue
        set output [get_pins -of_objects $instance -filter "direction == output"]
        lappend next [get_nets -quiet -of_objects $output]
      }
    } else {
      foreach pin [net_pins $current driver] {
        if {[$pin is_top_level_port]} continue
        set instance [$pin instance]
        if {![passes $instance]} continue
        set input [get_pins -of_objects $instance -filter "direction == input"]
        lappend next [get_nets -quiet -of_objects $input]
      }
    }
    foreach found $next {
      if {$found eq "" || [lsearch -exact $nets $found] >= 0} continue
      lappend nets $found
      lappend pending $found
    }
  }
  return $nets
}

set host_rows {}
if {[llength $host_patterns]} {
  set ports {}
  foreach pattern $host_patterns {
    set ports [concat $ports [get_ports -quiet $pattern]]
  }
  if {[llength $ports] == 0} {
    fail "no port matches $host_patterns"
  }
  foreach port $ports {
    set db_net [[sta::sta_to_db_port $port] getNet]
    if {$db_net eq "NULL"} continue
    set net [sta::find_net [$db_net getName]]
    if {$net eq "NULL"} {
      fail "net [$db_net getName] of port [get_full_name $port] is not in the timer's netlist"
    }
    set direction [get_property $port direction]
    foreach found [trace $net $direction] {
      check_annotated $found
      set driver [lindex [net_pins $found driver] 0]
      set driver_name [expr {$driver eq "" ? "-" : [get_full_name $driver]}]
      lassign [load_check $found $driver_name] cap limit
      set ratio [expr {$limit eq "" ? "" : $cap / $limit}]
      lassign [length_of $found] length how
      lassign [slew_check $found] slew_pin slew slew_limit slew_ratio
      lappend host_rows [list [get_full_name $port] [get_full_name $found] $driver_name $length $how \
        $cap $limit $ratio $slew $slew_limit $slew_ratio]
    }
  }

  puts ""
  puts "host-link nets ([llength $ports] ports matching $host_patterns): [llength $host_rows]"
  puts [format "%-14s %-28s %-46s %9s %5s %8s %8s %6s %8s %8s %6s" port net driver "length um" kind \
    "cap fF" "limit fF" ratio "slew ns" "limit ns" ratio]
  foreach row $host_rows {
    lassign $row port name driver length how cap limit ratio slew slew_limit slew_ratio
    puts [format "%-14s %-28s %-46s %9.1f %5s %8.1f %8s %6s %8s %8s %6s" $port $name $driver $length $how \
      $cap [number $limit %.1f] [number $ratio %.3f] [number $slew %.3f] [number $slew_limit %.3f] \
      [number $slew_ratio %.3f]]
  }

  set worst_cap {"" -1}
  set worst_slew {"" -1}
  set longest {"" -1}
  foreach row $host_rows {
    lassign $row port name driver length how cap limit ratio slew slew_limit slew_ratio
    if {$ratio ne "" && $ratio > [lindex $worst_cap 1]} {
      set worst_cap [list $name $ratio $cap $limit]
    }
    if {$slew_ratio ne "" && $slew_ratio > [lindex $worst_slew 1]} {
      set worst_slew [list $name $slew_ratio $slew $slew_limit]
    }
    if {$length > [lindex $longest 1]} {
      set longest [list $name $length $how]
    }
  }
  puts ""
  lassign $worst_cap name ratio cap limit
  puts [format "host-link worst capacitance ratio: %.3f (%s, %.1f of %.1f fF)" $ratio $name $cap $limit]
  lassign $worst_slew name ratio slew limit
  puts [format "host-link worst slew ratio: %.3f (%s, %.3f of %.3f ns)" $ratio $name $slew $limit]
  lassign $longest name length how
  puts [format "host-link longest net: %s %.1f um (%s)" $name $length $how]
}

set worst [lindex $ranked 0]
puts ""
puts [format "long_nets level=%s delay_cells=%d over_half=%d over_limit=%d long_delay=%d long_nets=%d worst_delay=%s worst_delay_ratio=%s host_nets=%d" \
  $::env(DESIGN_NAME) [llength $rows] $over_half $over_limit $long_delay $long_nets \
  [expr {$worst eq "" ? "-" : [lindex $worst 0]}] [expr {$worst eq "" ? "-" : [number [lindex $worst 4] %.3f]}] \
  [llength $host_rows]]
exit 0
