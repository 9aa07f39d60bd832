# A register's clock pin: a clocked input of a standard cell that is not a clock gate.
proc clock_register_pin {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$iterm isInputSignal] && [$iterm isClocked] && ![$master isBlock] \
    && ![string match *lgcp* [$master getName]]}]
}

# Clock fanout repair
# The tree builder can leave a leaf driver over the kit's fanout limit of 8: on the partition,
# the gated subtree of the configuration registers (113 sinks) had its root drive 32 of
# them. Each such driver's loads are split by position into groups of 8, each behind a
# buffer of its own at the group's centre. This is done in odb, because the names of the
# tree's nets carry escaped separators that insert_buffer does not match.
# A split buffer that drives register clock pins alone takes the leaf master; one that
# drives buffers takes its driver's master. Given the leaf master whatever it drove, the
# split buffer of bank 3's readout slots drove eight buf_16 inputs (0.130 pF) in 0.26 ns
# at the slow corner, and those slots ended 0.45 ns after the register tree's mean.
# Returns the number of nets split. The new buffers are PLACED; legalise them afterwards.
proc split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set leaf_buffer [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)]
  set split 0
  foreach net [$block getNets] {
    set loads {}
    set driver NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[$iterm isInputSignal] && [[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
        lassign [$inst getLocation] x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {$driver eq "NULL" || ![string match *clkbuf* [$driver getName]] || [llength $loads] <= $limit} continue

    set loads [lsort -integer -index 1 [lsort -integer -index 0 $loads]]
    set group_count [expr {([llength $loads] + $limit - 1) / $limit}]
    for {set group 0} {$group < $group_count} {incr group} {
      set members [lrange $loads [expr {$group * $limit}] [expr {$group * $limit + $limit - 1}]]
      set x 0
      set y 0
      foreach member $members {
        incr x [lindex $member 0]
        incr y [lindex $member 1]
      }
      set name "[$driver getName]_split$group"
      set clock_buffer $leaf_buffer
      foreach member $members {
        if {![clock_register_pin [lindex $member 2]]} {
          set clock_buffer [$driver getMaster]
          break
        }
      }
      set buffer [odb::dbInst_create $block $clock_buffer $name]
      set branch [odb::dbNet_create $block "${name}_net"]
      $branch setSigType CLOCK
      $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $branch
      }
    }
    puts "clock fanout: net [$net getName] split into $group_count groups"
    incr split
  }
  global_connect
  return $split
}

# Clock leaf sizing
# The tree builder gives every stage buf_16, the strongest buffer, although a leaf drives
# no more than a cluster of registers close by. Each clock buffer whose loads are register
# clock pins alone takes the leaf master. A leaf that drives a clock gate, a macro or a
# partition keeps its master. The leaves slow down and their parents, which see a smaller
# input load, speed up by an amount that depends on how many leaves each one drives, so the
# branches move apart by tens of picoseconds; the timing repair that follows works on the
# sized tree. Returns the number of buffers resized.
proc size_clock_leaves {} {
  set block [ord::get_db_block]
  set leaf [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)]
  set resized 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq [$leaf getName] || ![string match sg13g2_buf_* [$master getName]]} continue
    set output [$inst findITerm X]
    if {$output eq "NULL"} continue
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue

    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [[$iterm getInst] getMaster]
      if {[$load getType] eq "CORE_ANTENNACELL"} continue
      # the tree builder's dummy loads that even out the leaves' capacitance
      if {[string match clkload* [[$iterm getInst] getName]]} continue
      if {[$load isBlock] || ![$iterm isClocked] || [string match *slgcp* [$load getName]]} {
        set loads -1
        break
      }
      incr loads
    }
    if {$loads <= 0} continue
    $inst swapMaster $leaf
    incr resized
  }
  puts "clock leaves: $resized buffers take $::env(CTS_LEAF_BUFFER)"
  return $resized
}

# Register pins on a branching buffer
# The tree builder hangs a few registers directly on buffers that also drive the next
# level of the tree: on the partition eight BIST registers sat on a level-3 buffer of the
# BIST tree and twelve on level-6 buffers of the register tree, one stage (0.2 to 0.3 ns
# at the slow corner) ahead of their neighbours. Such registers are moved behind a leaf
# buffer of their own, in groups of up to eight by position, at the group's centre.
# Returns the number of leaf buffers added. They are PLACED; legalise them afterwards.
proc isolate_register_sinks {limit} {
  set block [ord::get_db_block]
  set leaf_buffer [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isDoNotTouch]} continue
    set driver NULL
    set registers {}
    set branches 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[clock_register_pin $iterm]} {
        lassign [$inst getLocation] x y
        lappend registers [list $x $y $iterm]
      } elseif {[$iterm isInputSignal] && [[$inst getMaster] getType] ne "CORE_ANTENNACELL" \
                  && ![string match clkload* [$inst getName]]} {
        incr branches
      }
    }
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} continue
    if {$branches == 0 || [llength $registers] == 0} continue

    set registers [lsort -integer -index 1 [lsort -integer -index 0 $registers]]
    set group_count [expr {([llength $registers] + $limit - 1) / $limit}]
    for {set group 0} {$group < $group_count} {incr group} {
      set members [lrange $registers [expr {$group * $limit}] [expr {$group * $limit + $limit - 1}]]
      set x 0
      set y 0
      foreach member $members {
        incr x [lindex $member 0]
        incr y [lindex $member 1]
      }
      set name "[$driver getName]_regs$group"
      set buffer [odb::dbInst_create $block $leaf_buffer $name]
      set branch [odb::dbNet_create $block "${name}_net"]
      $branch setSigType CLOCK
      $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $branch
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $branch
      }
      incr added
    }
  }
  global_connect
  puts "clock sinks: $added leaf buffers for registers on branching buffers"
  return $added
}

# Gated branch balance
# The tree builder balances each clock gate's subtree against the ungated register tree
# with its own delay estimate, before the fanout split and the leaf sizing above, which
# move the gated subtrees by different amounts. On release 1.2's first build the BIST
# registers ended 0.21 ns before the ungated registers' mean at the slow corner and bank
# 3's readout slots 0.45 ns after it. Each gate's registers are brought to the ungated
# registers' mean arrival, judged on placement parasitics at the slow corner: a leaf
# buffer is added ahead of an early gate's clock pin, and a late gate's clock pin is moved
# one buffer up the tree. A gate is left as it is once its offset is within half the step
# of its last change, or the change would reverse.

# The clock gate nearest upstream of a pin, or "" for the ungated tree.
proc clock_gate_of {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      return [$inst getName]
    }
    if {![string match sg13g2_buf_* $master]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

# Slow-corner arrival (ns) of a pin: the latest over the scenes loaded.
proc clock_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_max_rise]
}

proc dict_value {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

# mean arrival of each gate's registers; key "" is the ungated tree
proc clock_gate_means {} {
  set counts [dict create]
  set totals [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {![clock_register_pin $iterm] || [$iterm getNet] eq "NULL"} continue
      set arrival [clock_arrival $iterm]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} continue
      set gate [clock_gate_of $iterm]
      dict incr counts $gate
      dict set totals $gate [expr {[dict_value $totals $gate 0.0] + $arrival}]
    }
  }
  set means [dict create]
  dict for {gate count} $counts {
    dict set means $gate [expr {[dict get $totals $gate] / $count}]
  }
  return $means
}

# Moves a gate's clock pin from its buffer's output to that buffer's input, one stage up
# the tree. The buffer's other loads (on the partition, the SRAMs' clock chains that share
# the gates' leaves) stay where they are. Returns 0 where the gate's driver is no buffer.
proc raise_gate_clock {gate} {
  set clock [[[ord::get_db_block] findInst $gate] findITerm CLK]
  set net [$clock getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [$net isDoNotTouch] || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
    return 0
  }
  set input [[$driver findITerm A] getNet]
  if {$input eq "NULL" || [$input isDoNotTouch]} {
    return 0
  }
  $clock disconnect
  $clock connect $input
  return 1
}

proc add_gate_delay {gate index} {
  set block [ord::get_db_block]
  set inst [$block findInst $gate]
  set clock [$inst findITerm CLK]
  set input [$clock getNet]
  set name "[string map {/ _} $gate]_balance$index"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CTS_LEAF_BUFFER)] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  $clock disconnect
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  $clock connect $net
}

# Returns the number of changes made.
proc balance_clock_gates {tolerance} {
  # The platform's clock wire estimate put the clock port's long net 0.34 ns slower than
  # its routed extraction, and that net feeds the gates but not the ungated tree's delay
  # chain. Estimated as Metal4, the gated groups' offsets came within 0.06 ns of the
  # routed ones (runs/r20_clock_balance.rst). The platform's estimate is restored after.
  set_wire_rc -clock -layer Metal4
  set changes 0
  set steps [dict create]
  set directions [dict create]
  set added [dict create]
  estimate_parasitics -placement
  set means [clock_gate_means]
  if {![dict exists $means ""]} {
    error "clock balance: no ungated registers"
  }
  set target [dict get $means ""]
  puts [format "clock balance: ungated registers' mean %.3f ns" $target]
  for {set round 0} {$round < 12} {incr round} {
    set acted {}
    dict for {gate mean} $means {
      if {$gate eq ""} continue
      set offset [expr {$mean - $target}]
      set step [dict_value $steps $gate 0.0]
      if {abs($offset) <= max($tolerance, $step / 2)} continue
      set direction [expr {$offset < 0 ? 1 : -1}]
      if {[dict_value $directions $gate $direction] != $direction} continue
      if {$direction > 0} {
        add_gate_delay $gate [dict_value $added $gate 0]
        dict incr added $gate
      } else {
        if {![raise_gate_clock $gate]} {
          puts [format "clock balance: %s %+.3f ns, no buffer ahead of it" $gate $offset]
          continue
        }
      }
      dict set directions $gate $direction
      lappend acted $gate $mean
      incr changes
    }
    if {[llength $acted] == 0} break
    estimate_parasitics -placement
    set means [clock_gate_means]
    foreach {gate before} $acted {
      dict set steps $gate [expr {abs([dict get $means $gate] - $before)}]
    }
  }
  dict for {gate mean} $means {
    puts [format "clock balance: %-50s %+.3f ns" [expr {$gate eq "" ? "(ungated)" : $gate}] \
      [expr {$mean - $target}]]
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  return $changes
}
