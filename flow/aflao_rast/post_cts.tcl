# spine latency
# The spine's registers must arrive with the partitions' registers, that is at the
# partition pin's arrival plus the partition's mean sink arrival from its clock pin, which
# its abstract writes beside each view. Buffers are added ahead of the spine tap while
# they bring the larger of the slow and fast offsets down. A buffer stage loses more of
# its delay from slow to fast than the partition's tree does, so the two offsets cannot
# both be zero. The leaves are sized before the spine is tuned, since that changes the
# spine's arrival.
source $::env(FLOW_DIR)/common/clock_fanout.tcl

# corridor registers
# The registers kept off the spine tap (flow/aflao_rast/clock_trunk.tcl) are taken in
# groups of up to eight, in order of distance from the spine. Each group gets a leaf buffer
# at its centre, driven by the nearest tree buffer that drives leaves alone, so that it
# sees as many stages as the spine's registers. A parent at the fanout limit gives up one
# of the builder's dummy loads for it.
proc clock_leaf {inst} {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    return 0
  }
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    if {[string match clkload* [[$iterm getInst] getName]]} continue
    if {![clock_register_pin $iterm]} {
      return 0
    }
    incr registers
  }
  return [expr {$registers > 0}]
}

set block [ord::get_db_block]
set parents {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set leaves 0
  set others 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
    set load [$iterm getInst]
    if {[string match clkload* [$load getName]]} continue
    if {[clock_leaf $load]} {
      incr leaves
    } else {
      incr others
    }
  }
  if {$leaves > 0 && $others == 0} {
    lappend parents $inst
  }
}
if {[llength $::corridor_registers] > 0 && [llength $parents] == 0} {
  error "corridor registers: the tree has no buffer that drives leaves alone"
}

set leaf_master [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)]
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2}]
set corridor_leaves 0
foreach side {west east} {
  set members {}
  foreach name $::corridor_registers {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    if {($x < $centre_x) == ($side eq "west")} {
      lappend members [list [expr {abs($x - $centre_x)}] $x $y $inst]
    }
  }
  if {[llength $members] == 0} continue
  set members [lsort -integer -index 0 $members]
  set group_count [expr {([llength $members] + 7) / 8}]
  set group_size [expr {([llength $members] + $group_count - 1) / $group_count}]
  for {set group 0} {$group < $group_count} {incr group} {
    set chunk [lrange $members [expr {$group * $group_size}] [expr {$group * $group_size + $group_size - 1}]]
    set x 0
    set y 0
    foreach member $chunk {
      incr x [lindex $member 1]
      incr y [lindex $member 2]
    }
    set x [expr {$x / [llength $chunk]}]
    set y [expr {$y / [llength $chunk]}]

    set best ""
    foreach parent $parents {
      set net [[$parent findITerm X] getNet]
      set loads 0
      set dummy ""
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
        incr loads
        if {[string match clkload* [[$iterm getInst] getName]]} {
          set dummy [$iterm getInst]
        }
      }
      if {$loads >= 8 && $dummy eq ""} continue
      lassign [$parent getLocation] parent_x parent_y
      set distance [expr {abs($parent_x - $x) + abs($parent_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $parent [expr {$loads >= 8 ? $dummy : ""}]]
      }
    }
    if {$best eq ""} {
      error "corridor registers: no leaf parent has a load to spare"
    }
    lassign $best distance parent dummy
    if {$dummy ne ""} {
      odb::dbInst_destroy $dummy
    }

    set name "clkbuf_corridor_${side}_$group"
    set buffer [odb::dbInst_create $block $leaf_master $name]
    set branch [odb::dbNet_create $block "${name}_net"]
    $branch setSigType CLOCK
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$parent findITerm X] getNet]
    [$buffer findITerm X] connect $branch
    foreach member $chunk {
      set inst [lindex $member 3]
      foreach iterm [$inst getITerms] {
        if {[clock_register_pin $iterm]} {
          $iterm connect $branch
        }
      }
    }
    puts [format "corridor registers: %d on %s, driven by %s %.0f um away" [llength $chunk] $name \
      [$parent getName] [expr {double($distance) / [$block getDbUnitsPerMicron]}]]
    incr corridor_leaves
  }
}
global_connect

# registers on branching buffers
isolate_register_sinks 8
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
