# spine latency
# The spine's registers must arrive with the partitions' registers, that is at the
# partition pin's arrival plus the partition's mean sink arrival from its clock pin, which
# its abstract writes beside each view. Buffers are added ahead of the spine tap while
# they bring the larger of the slow and fast offsets down. A buffer stage loses more of
# its delay from slow to fast than the partition's tree does, so the two offsets cannot
# both be zero. The leaves are sized before the spine is tuned, since that changes the
# spine's arrival.
source $::env(FLOW_DIR)/common/clock_fanout.tcl
size_clock_leaves
estimate_parasitics -placement
set_propagated_clock [all_clocks]

proc partition_mean {corner} {
  set path [file join [file dirname $::env(ADDITIONAL_SLOW_LIBS)] rast_channel_$corner.clock]
  if {![file exists $path]} {
    error "spine latency: $path is missing"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp {mean_sink_arrival_ns\s+([0-9.]+)} $text -> value]} {
    error "spine latency: no mean_sink_arrival_ns in $path"
  }
  return $value
}

# The path tags name the scene, which get_property does not separate. The paths
# exist only once timing has been updated.
proc mean_arrival {pins corner} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set latest ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) } [$path tag] -> scene] && $scene eq $corner} {
        set latest [expr {$latest eq "" ? [$path arrival] : max($latest, [$path arrival])}]
      }
    }
    $paths finish
    set total [expr {$total + $latest * 1e9}]
  }
  return [expr {$total / [llength $pins]}]
}

proc spine_offsets {} {
  upvar partition_pins partition_pins spine_pins spine_pins
  set offsets {}
  foreach corner {slow fast} {
    set inside [partition_mean $corner]
    lappend offsets [expr {[mean_arrival $spine_pins $corner] - [mean_arrival $partition_pins $corner] - $inside}]
  }
  return $offsets
}

set partition_pins [get_pins u_channel*/clk]
set spine_pins {}
# spare flops have their clock pins tied and are no sinks
foreach pin [all_registers -clock_pins] {
  if {![string match u_channel* [get_full_name $pin]] && [sta::pin_sim_logic_value $pin] ni {0 1}} {
    lappend spine_pins $pin
  }
}

set offsets [spine_offsets]
puts [format "spine latency: offset %.3f slow, %.3f fast with no delay stage" {*}$offsets]
set tap [[ord::get_db_block] findInst clk_spine_tap]
lassign [[$tap findITerm A] getAvgXY] found tap_x tap_y
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Each stage is judged by the step of the one before it, so no buffer has to be taken out.
set step {0.0 0.0}
for {set stage 0} {$stage < 40} {incr stage} {
  set now [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
  set next [tcl::mathfunc::max {*}[lmap offset $offsets delta $step {expr {abs($offset + $delta)}}]]
  if {[tcl::mathfunc::max {*}$offsets] >= 0 || ($stage > 0 && $next >= $now)} break

  set input [get_nets -of_objects [get_pins clk_spine_tap/A]]
  unset_dont_touch $input
  insert_buffer -buffer_cell sg13g2_buf_4 -net $input -load_pins [get_pins clk_spine_tap/A] \
    -location [list [expr {double($tap_x) / $dbu}] [expr {double($tap_y) / $dbu - 4 * ($stage + 1)}]] \
    -buffer_name clk_spine_delay$stage -net_name clk_spine_delay$stage
  estimate_parasitics -placement
  set trial [spine_offsets]
  set step [lmap after $trial before $offsets {expr {$after - $before}}]
  set offsets $trial
}
puts [format "spine latency: offset %.3f slow, %.3f fast with %d delay stages" {*}$offsets $stage]

# delay stages, found from the tap by their drivers
# insert_buffer appends a number to the names that it is given. dont_touch on the
# stages' nets stops antenna repair on the clock root (ODB-0373), and global_connect
# skips a dont_touch instance (ODB-0383), so the stages are joined to the supplies
# first and then marked. Repair after the tree leaves clock nets alone; the chain is
# traced again after it and must be unchanged.
proc spine_stages {count} {
  set stages {}
  set pin [get_pins clk_spine_tap/A]
  for {set index 0} {$index < $count} {incr index} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set instance [get_cells -of_objects $driver]
    if {[get_property [get_lib_cells -of_objects $instance] name] ne "sg13g2_buf_4"} {
      error "spine latency: [get_full_name $driver] drives the spine where delay stage $index was inserted"
    }
    lappend stages [get_full_name $instance]
    set pin [get_pins [get_full_name $instance]/A]
  }
  return $stages
}
set stages [spine_stages $stage]
global_connect
foreach name $stages {
  [[ord::get_db_block] findInst $name] setDoNotTouch 1
}
puts "spine latency: delay stages [join $stages {, }]"

# timing repair
source $::env(FLOW_DIR)/common/post_cts.tcl
if {[spine_stages [llength $stages]] ne $stages} {
  error "spine latency: the delay stages changed in repair"
}
