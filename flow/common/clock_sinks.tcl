# Clock sinks are register clock pins and the clock pins of memories, whose BIST clock
# pins have no timing check. Returns {count earliest latest mean} in ns: the earliest
# early rise arrival, the latest late rise arrival, and the mean late rise arrival, with the
# constraints' OCV derates.
proc clock_sink_arrivals {clock_port} {
  set sinks [dict create]
  foreach pin [all_registers -clock_pins] {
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
  set earliest ""
  set latest ""
  set total 0.0
  set count 0
  dict for {name pin} $sinks {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} continue
    if {abs($late) > 1e6 || abs($early) > 1e6} continue
    set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
    set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
    set total [expr {$total + $late}]
    incr count
  }
  if {$count == 0} {
    error "clock sinks: no sink with a clock arrival from [get_full_name $clock_port]"
  }
  return [list $count $earliest $latest [expr {$total / $count}]]
}
