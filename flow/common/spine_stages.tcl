# the top's spine delay stages (flow/aflao_rast/post_cts.tcl), from the spine tap back to the
# first other driver: name, master and place of each. A round must leave them as the tree
# stage set them, since they hold the spine's registers on the partitions' mean arrival.
proc spine_delay_stages {} {
  set block [ord::get_db_block]
  set tap [$block findInst clk_spine_tap]
  if {$tap eq "NULL"} {
    return {}
  }
  set stages {}
  set inst $tap
  while {1} {
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      error "eco: [$inst getName]/A has no net"
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match clk_spine_delay* [$driver getName]]} {
      return $stages
    }
    lappend stages [list [$driver getName] [[$driver getMaster] getName] [$driver getLocation]]
    set inst $driver
  }
}

proc spine_stages_check {before} {
  set after [spine_delay_stages]
  if {$after ne $before} {
    error "spine delay stages changed: [join $after {, }], were [join $before {, }]"
  }
}
