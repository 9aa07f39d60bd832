# This file is sourced by flat_timing.tcl and works on that session's linked,
# annotated and constrained design, so it does not run alone.

set latency_limit [setting FLAT_LATENCY_LIMIT 5.1]
set skew_limit [setting FLAT_SKEW_LIMIT 0.6]
set pin_count [setting FLAT_CLOCK_PIN_COUNT 10]
set share_limit [setting FLAT_SHARE_LIMIT 0.15]

# sinks
# Flop clock pins come from all_registers. A macro's BIST clock pins have no
# timing check of their own, so macro pins are taken from the clock network.
# Spare flops have their clock pins tied low and are counted apart.
set sinks [dict create]
set tied 0
foreach pin [all_registers -clock_pins] {
  if {[sta::pin_sim_logic_value $pin] in {0 1}} {
    incr tied
    continue
  }
  dict set sinks [get_full_name $pin] $pin
}
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf] || [$instance liberty_cell] eq "NULL"} continue
  if {![get_property [get_lib_cells -of_objects $instance] is_memory]} continue
  foreach pin [get_pins -of_objects $instance] {
    if {[sta::is_clock $pin]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}

# Every sink is clocked on the rising edge, so the late rise arrival is its
# insertion delay, with the 5% late derate in.
set latencies {}
set unclocked 0
dict for {name pin} $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    puts "clock_tree: no clock arrival at $name"
    incr unclocked
    continue
  }
  lappend latencies [list $name $arrival]
}
if {[llength $latencies] == 0} {
  stop no_clock_sinks
}
set latencies [lsort -real -index 1 $latencies]
set earliest [lindex $latencies 0]
set latest [lindex $latencies end]
set latency_max [lindex $latest 1]
set skew [expr {$latency_max - [lindex $earliest 1]}]

# groups: the top's own sinks and each partition copy
set groups [dict create]
foreach entry $latencies {
  lassign $entry name arrival
  set group aflao_rast
  foreach instance $partitions {
    set prefix [get_full_name $instance]/
    if {[string first $prefix $name] == 0} {
      set group [get_full_name $instance]
      break
    }
  }
  dict lappend groups $group $arrival
}

set report [open $reports/clock_tree.rpt w]
puts $report "clock insertion delay, corner $corner, mode $mode"
puts $report [format "sinks %d, unclocked %d, register clock pins tied to a constant %d" [llength $latencies] \
  $unclocked $tied]
puts $report [format "latest %.3f ns at %s (limit %.3f at the slow corner)" $latency_max [lindex $latest 0] \
  $latency_limit]
puts $report [format "earliest %.3f ns at %s" [lindex $earliest 1] [lindex $earliest 0]]
puts $report [format "skew %.3f ns (limit %.3f)" $skew $skew_limit]
puts $report ""
puts $report [format "%-12s %7s %9s %9s %9s %9s" group sinks earliest mean latest spread]
dict for {group values} $groups {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "%-12s %7d %9.3f %9.3f %9.3f %9.3f" $group [llength $values] $low $mean $high \
    [expr {$high - $low}]]
}
set all_values [lmap entry $latencies {lindex $entry 1}]
puts $report [format "%-12s %7d %9.3f %9.3f %9.3f %9.3f" all [llength $all_values] \
  [lindex $earliest 1] [expr {[tcl::mathop::+ {*}$all_values] / [llength $all_values]}] $latency_max $skew]

# partition trees from their own clk pin
# A partition's port budgets count from the mean arrival at its own sinks, measured
# from its clk pin, which is what its views assume. A hierarchical pin has no arrival
# of its own, so the earliest cell input on the partition's clk net stands in for it.
puts $report ""
puts $report [format "%-12s %9s %9s %9s" partition clk_pin mean inside]
foreach instance $partitions {
  set name [get_full_name $instance]
  set pin_arrival ""
  foreach pin [get_pins -of_objects [get_nets $name/clk]] {
    if {[string first $name/ [get_full_name $pin]] != 0 || [get_property $pin direction] ne "input"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
    if {$pin_arrival eq "" || $arrival < $pin_arrival} {
      set pin_arrival $arrival
    }
  }
  if {$pin_arrival eq "" || abs($pin_arrival) > 1e6} {
    lappend failures partition_clock_pin
    continue
  }
  set values [dict get $groups $name]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts $report [format "%-12s %9.3f %9.3f %9.3f" $name $pin_arrival $mean [expr {$mean - $pin_arrival}]]
}

# spine against partitions
# The clock budget gives the spine's registers 0.15 ns on the mean of each partition copy's
# registers, judged at the slow and fast corners.
set share 0.0
if {[dict exists $groups aflao_rast]} {
  set spine_values [dict get $groups aflao_rast]
  set spine_mean [expr {[tcl::mathop::+ {*}$spine_values] / [llength $spine_values]}]
  puts $report ""
  puts $report [format "%-12s %9s %9s" partition mean spine-mean]
  foreach instance $partitions {
    set name [get_full_name $instance]
    if {![dict exists $groups $name]} continue
    set values [dict get $groups $name]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "%-12s %9.3f %9.3f" $name $mean [expr {$spine_mean - $mean}]]
    set share [expr {max($share, abs($spine_mean - $mean))}]
  }
  puts $report [format "spine share %.3f ns (limit %.3f at the slow and fast corners)" $share $share_limit]
} else {
  lappend failures no_spine_sinks
}
puts $report ""
puts $report "latest sinks"
foreach entry [lreverse [lrange $latencies end-[expr {$pin_count - 1}] end]] {
  puts $report [format "  %9.3f  %s" [lindex $entry 1] [lindex $entry 0]]
}
puts $report "earliest sinks"
foreach entry [lrange $latencies 0 [expr {$pin_count - 1}]] {
  puts $report [format "  %9.3f  %s" [lindex $entry 1] [lindex $entry 0]]
}
close $report

lappend summary clock_sinks=[llength $latencies] [format latency_max=%.3f $latency_max] \
  [format skew=%.3f $skew] [format spine_share=%.3f $share]
if {$unclocked} {
  lappend failures unclocked_sinks=$unclocked
}

# The insertion delay limit holds at the slow corner. Skew is held at every corner.
if {$corner eq "slow" && $latency_max > $latency_limit} {
  lappend failures latency
}
if {$skew > $skew_limit} {
  lappend failures skew
}
if {$corner in {slow fast} && $share > $share_limit} {
  lappend failures spine_share
}
