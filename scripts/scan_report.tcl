set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set level [setting SCAN_LEVEL rast_channel]
set database [setting SCAN_DB $root/build/$level/results/ihp-sg13g2/$level/eco2/6_final.odb]
set reports [setting SCAN_REPORTS $root/build/scan_report]
set max_length [setting SCAN_MAX_LENGTH 500]
set balance_pct [setting SCAN_BALANCE_PCT 10.0]
set partition_master rast_channel
file mkdir $reports

set failures {}

proc finish {} {
  global failures
  if {[llength $failures]} {
    puts "scan_report: FAIL"
    foreach failure $failures {
      puts "  $failure"
    }
    exit 1
  }
  puts "scan_report: PASS"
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
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
  read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
  read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
  read_verilog $database
  link_design $level
} else {
  read_db $database
}
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  stop "$database holds [$block getName], not $level"
}

proc is_scan_flop {master} {
  expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}

# Buffers, inverters and delay cells that repair may put on a chain or on the
# enable are followed. Any other gate ends the trace.
proc is_repeater {master} {
  regexp {^sg13g2_(buf|inv|dlygate4sd[0-9])_[0-9]+$} [$master getName]
}

proc repeater_pins {master} {
  set in ""
  set out ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      set in [$mterm getName]
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      set out [$mterm getName]
    }
  }
  list $in $out
}

# The scan loads reached from a net through repeaters: {kind object parity}, where
# kind is flop (its SCD), block (a partition pin) or port (an output port).
proc scan_loads {net parity} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
      lappend found [list port $bterm $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      if {[string match {scan_in\[*\]} [[$iterm getMTerm] getName]]} {
        lappend found [list block $iterm $parity]
      }
    } elseif {[is_scan_flop $master]} {
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        lappend found [list flop $inst $parity]
      }
    } elseif {[is_repeater $master]} {
      lassign [repeater_pins $master] in out
      set next [[$inst findITerm $out] getNet]
      if {$next ne "NULL"} {
        set flip [string match sg13g2_inv_* [$master getName]]
        lappend found {*}[scan_loads $next [expr {$parity ^ $flip}]]
      }
    }
  }
  return $found
}

# The port a net is driven from through repeaters, with its parity, or "".
proc source_port {net} {
  set parity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $parity]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getInst] getMaster]
    if {![is_repeater $master]} {
      return ""
    }
    lassign [repeater_pins $master] in out
    set net [[[$driver getInst] findITerm $in] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set parity [expr {$parity ^ [string match sg13g2_inv_* [$master getName]]}]
  }
  return ""
}

# A spare taken by a metal fix drives its output, and counts as a cell of the design.
proc spare_is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# flops
set scan_flops {}
set plain_flops {}
set partition_insts {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]] && [spare_is_free $inst]} {
    # free spares stay off the chains
    if {[is_scan_flop $master]} {
      incr spare_flops
    }
  } elseif {[$master isBlock] && [$master getName] eq $partition_master} {
    lappend partition_insts $inst
  } elseif {[is_scan_flop $master]} {
    lappend scan_flops $inst
  } elseif {[string match sg13g2_df* [$master getName]]} {
    lappend plain_flops $inst
  }
}
if {[llength $plain_flops]} {
  lappend failures "[llength $plain_flops] flops are not scan flops, [[lindex $plain_flops 0] getName] among them"
}

# partition chains, needed by the top
set partition_chains {}
if {[llength $partition_insts]} {
  set partition_file $reports/$partition_master.chains
  if {![file readable $partition_file]} {
    stop "no chain report of $partition_master in $reports: run it on the partition first"
  }
  set channel [open $partition_file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain ([0-9]+) \S+ \S+ length ([0-9]+) parity ([01]) } $line -> chain_index length parity]} {
      dict set partition_chains $chain_index [dict create length $length parity $parity]
    }
  }
  close $channel
}

# chains
set enable_misses {}
set chained [dict create]
set chains {}
set order [open $reports/$level.order w]
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set start "scan_in\[$index\]"
  set expected_end "scan_out\[$index\]"
  set net [[$block findBTerm $start] getNet]
  set members {}
  set parity 0
  set through ""
  set end ""
  set broken ""

  while {$broken eq "" && $end eq ""} {
    if {$net eq "NULL"} {
      set broken "no scan load after [expr {[llength $members] ? [[lindex $members end] getName] : $start}]"
      break
    }
    set loads [scan_loads $net $parity]
    if {[llength $loads] == 0} {
      set broken "no scan load on net [$net getName]"
      break
    }
    if {[llength $loads] > 1} {
      set broken "net [$net getName] fans out to [llength $loads] scan loads"
      break
    }
    lassign [lindex $loads 0] kind object parity

    if {$kind eq "port"} {
      set end [$object getName]
    } elseif {$kind eq "block"} {
      # A pass-through enters a partition copy's scan_in[j] and leaves by its scan_out[j].
      set inst [$object getInst]
      set pin [[$object getMTerm] getName]
      if {![regexp {^scan_in\[([0-9]+)\]$} $pin -> partition_index]} {
        set broken "chain enters [$inst getName]/$pin"
        break
      }
      if {$through ne "" || [llength $members]} {
        set broken "chain mixes [$inst getName] with other scan cells"
        break
      }
      set through [list [$inst getName] $partition_index]
      set exit_pin [$inst findITerm "scan_out\[$partition_index\]"]
      set net [expr {$exit_pin eq "NULL" ? "NULL" : [$exit_pin getNet]}]
    } else {
      if {[dict exists $chained [$object getName]]} {
        set broken "[$object getName] is reached twice"
        break
      }
      if {$through ne ""} {
        set broken "chain through [lindex $through 0] also holds [$object getName]"
        break
      }
      dict set chained [$object getName] $index
      lappend members $object
      puts $order "$index [$object getName]"

      set enable [$object findITerm SCE]
      set enable_source [expr {[$enable getNet] eq "NULL" ? "" : [source_port [$enable getNet]]}]
      if {$enable_source ne {scan_en 0}} {
        lappend enable_misses [$object getName]
      }

      # follow whichever output reaches the next scan load
      set net "NULL"
      foreach output {Q Q_N} {
        set iterm [$object findITerm $output]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        if {[llength [scan_loads [$iterm getNet] 0]]} {
          set net [$iterm getNet]
          set parity [expr {$parity ^ ($output eq "Q_N")}]
          break
        }
      }
    }
  }

  set length [llength $members]
  if {$through ne ""} {
    lassign $through partition_inst partition_index
    if {![dict exists $partition_chains $partition_index]} {
      set broken "$partition_master has no chain scan_in\[$partition_index\]"
    } else {
      set length [dict get $partition_chains $partition_index length]
      set parity [expr {$parity ^ [dict get $partition_chains $partition_index parity]}]
    }
  }
  if {$broken eq "" && $end ne $expected_end} {
    set broken "chain from $start ends at $end"
  }
  if {$broken ne ""} {
    lappend failures "chain $index broken: $broken"
    continue
  }
  lappend chains [dict create index $index length $length parity $parity through $through \
    first [expr {$length && $through eq "" ? [[lindex $members 0] getName] : "-"}] \
    last [expr {$length && $through eq "" ? [[lindex $members end] getName] : "-"}]]
}
close $order

if {[llength $enable_misses]} {
  lappend failures "[llength $enable_misses] scan flops have SCE not driven by scan_en, [lindex $enable_misses 0] among them"
}
if {[llength $chains] == 0 && [llength $failures] == 0} {
  lappend failures "no scan chain starts at a scan_in port"
}

set unchained {}
foreach inst $scan_flops {
  if {![dict exists $chained [$inst getName]]} {
    lappend unchained [$inst getName]
  }
}
if {[llength $unchained]} {
  lappend failures "[llength $unchained] scan flops are on no chain, [lindex $unchained 0] among them"
}

# Every partition copy's chains must be reached from the top's ports.
foreach inst $partition_insts {
  dict for {partition_index partition_chain} $partition_chains {
    set reached 0
    foreach chain $chains {
      if {[dict get $chain through] eq [list [$inst getName] $partition_index]} {
        set reached 1
      }
    }
    if {!$reached} {
      lappend failures "[$inst getName] chain scan_in\[$partition_index\] is not reached from a top port"
    }
  }
}

# lengths and balance
# The top's balance covers its own chains and the partition's, which are the
# same in every copy.
set lengths {}
foreach chain $chains {
  if {[dict get $chain through] eq ""} {
    lappend lengths [dict get $chain length]
  }
}
dict for {partition_index partition_chain} $partition_chains {
  lappend lengths [dict get $partition_chain length]
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
set floor [expr {$longest * (1.0 - $balance_pct / 100.0)}]
foreach chain $chains {
  set length [dict get $chain length]
  if {$length > $max_length} {
    lappend failures "chain [dict get $chain index] holds $length flops, more than $max_length"
  }
  if {$length < $floor} {
    lappend failures "chain [dict get $chain index] holds $length flops, under [format %.1f $floor] ($balance_pct% below the longest, $longest)"
  }
}
dict for {partition_index partition_chain} $partition_chains {
  if {[dict get $partition_chain length] < $floor} {
    lappend failures "$partition_master chain $partition_index holds [dict get $partition_chain length] flops, under [format %.1f $floor]"
  }
}

# chain table
# Lines read by scan_shift.sh: chain INDEX scan_in[INDEX] scan_out[INDEX] length N parity P through INST/J first F last L
set table [open $reports/$level.chains w]
puts $table "# $level from [file normalize $database]"
foreach chain $chains {
  set index [dict get $chain index]
  set through [expr {[dict get $chain through] eq "" ? "-" : [join [dict get $chain through] /]}]
  puts $table "chain $index scan_in\[$index\] scan_out\[$index\] length [dict get $chain length]\
 parity [dict get $chain parity] through $through first [dict get $chain first] last [dict get $chain last]"
}
close $table

set report [open $reports/$level.rpt w]
puts $report [format "%-6s %-12s %-14s %7s %7s  %s" chain level through length parity "first .. last"]
foreach chain $chains {
  set through [expr {[dict get $chain through] eq "" ? "own" : [join [dict get $chain through] /]}]
  puts $report [format "%-6d %-12s %-14s %7d %7d  %s .. %s" [dict get $chain index] $level $through \
    [dict get $chain length] [dict get $chain parity] [dict get $chain first] [dict get $chain last]]
}
puts $report ""
puts $report "scan flops [llength $scan_flops], chained [dict size $chained], plain flops [llength $plain_flops]"
puts $report "longest $longest, shortest $shortest, floor [format %.1f $floor], limit $max_length"
if {[llength $partition_insts] == 0} {
  puts $report "balance covers $level only; the top's run covers both levels"
}
puts $report "free spare flops, off the chains: $spare_flops"
foreach failure $failures {
  puts $report "FAIL $failure"
}
close $report

puts [format "scan_report level=%s chains=%d scan_flops=%d longest=%d shortest=%d failures=%d" \
  $level [llength $chains] [llength $scan_flops] $longest $shortest [llength $failures]]
finish
