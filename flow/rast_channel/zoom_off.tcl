# CONTROL zoom_off on the routed partition, from spare cells only
# Three spare flops hold the bit in the shadow, committed and active sets, each on the gated
# clock, reset and scan enable of the enable register of the same set. A NOR2 and an INV
# of the islands force the zoom view's trigger term off while the active bit is 1.
source $::env(FLOW_DIR)/common/metal_eco.tcl

set ::eco_changed_nets {}
set ::eco_spares {}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [regexp {^sg13g2_(sdf|dfr|dll|dlh|s?lgcp)} [$master getName]]}]
}

# views whose registers a cell reaches: 1 main, 2 zoom
proc views_reached {inst} {
  if {[info exists ::reached($inst)]} {
    return $::reached($inst)
  }
  set ::reached($inst) 0
  if {[is_register $inst]} {
    if {[regexp {g_view\[([01])\]} [eco_plain_name $inst] -> view]} {
      set ::reached($inst) [expr {1 << $view}]
    }
    return $::reached($inst)
  }
  set views 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        set views [expr {$views | [views_reached [$load getInst]]}]
      }
    }
  }
  set ::reached($inst) $views
  return $views
}

# inversion from an input pin to the output, for the cells that the trace may cross
proc inverts {iterm} {
  set master [[$iterm getInst] getMaster]
  set pin [[$iterm getMTerm] getName]
  regexp {^sg13g2_([a-z0-9]+?)(_\d+)?$} [$master getName] -> kind
  switch -regexp -- $kind {
    {^(buf|dlygate4sd[13]|dlygate4sd3|and[234]|or[234]|a21o|a22o|o21a)$} { return 0 }
    {^(inv|nand[234]|nor[234]|a21oi|a22oi|a221oi|o21ai|a21boi|o21bai)$} { return 1 }
    {^(nand[23]b|nor[23]b)$} { return [expr {![string match *_N $pin]}] }
  }
  error "zoom_off: no polarity for [$master getName] pin $pin"
}

# Where the trigger enable stops being shared by both views and feeds the zoom view alone,
# with the net's polarity: 1 if it is low while the enable is high.
proc zoom_view_cut {enable_net} {
  set polarity($enable_net) 0
  set queue [list $enable_net]
  set cuts {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set views [views_reached $inst]
      if {$views == 2} {
        lappend cuts [list $net $load $polarity($net)]
        continue
      }
      if {$views != 3 || [is_register $inst]} continue
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [set out [$iterm getNet]] eq "NULL"} continue
        if {[info exists polarity($out)]} continue
        set polarity($out) [expr {$polarity($net) ^ [inverts $load]}]
        lappend queue $out
      }
    }
  }
  if {[llength $cuts] != 1} {
    error "zoom_off: [llength $cuts] places where the enable reaches the zoom view alone"
  }
  return [lindex $cuts 0]
}

proc released_nets {work} {
  set nets {}
  if {[file exists $work/released.txt]} {
    set in [open $work/released.txt]
    foreach name [split [string trim [read $in]] \n] {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL"} {
        error "zoom_off: no released net $name"
      }
      lappend nets $net
    }
    close $in
  }
  return $nets
}

proc spare_flop {anchor data name} {
  set flop [eco_nearest_spare sg13g2_sdfrbpq_1 [eco_centre $anchor]]
  eco_take_spare $flop
  foreach pin {CLK RESET_B SCE} {
    eco_connect [eco_pin $flop $pin] [eco_tree_net [[eco_pin $anchor $pin] getNet] [eco_centre $flop]]
  }
  if {[eco_loads $data] >= 8} {
    error "zoom_off: [$data getName] is at its fanout limit"
  }
  eco_connect [eco_pin $flop D] $data
  set q [eco_new_net $name]
  eco_connect [eco_pin $flop Q] $q
  puts "zoom_off: [$flop getName] beside [$anchor getName]"
  return $flop
}

proc zoom_off_edit {} {
  set block [ord::get_db_block]

  # registers of the enable bit
  set shadow_enable [eco_find_register {u_config/shadow_enable$*}]
  set committed_enable [eco_find_register {u_config/committed\[112\]$*}]
  set active_enable [eco_find_register {u_config/enable$*}]
  if {[[eco_pin $committed_enable D] getNet] ne [[eco_pin $shadow_enable Q] getNet] ||
      [[eco_pin $active_enable D] getNet] ne [[eco_pin $committed_enable Q] getNet]} {
    error "zoom_off: the enable registers are not one chain"
  }

  # write data bit 1, as the nearest shadow register of bit 1 takes it behind its hold delay
  set shadow_point [eco_centre $shadow_enable]
  set data ""
  foreach inst [$block getInsts] {
    if {![string match {u_config/shadow_*\[1\]$*} [eco_plain_name $inst]]} continue
    lassign [eco_centre $inst] x y
    set distance [expr {abs($x - [lindex $shadow_point 0]) + abs($y - [lindex $shadow_point 1])}]
    if {$data eq "" || $distance < $best} {
      set data [[eco_pin $inst D] getNet]
      set best $distance
    }
  }

  # shadow, committed and active bits
  set shadow [spare_flop $shadow_enable $data zoom_off_shadow]
  set committed [spare_flop $committed_enable [[eco_pin $shadow Q] getNet] zoom_off_committed]
  set active [spare_flop $active_enable [[eco_pin $committed Q] getNet] zoom_off_active]

  # zoom view trigger term
  lassign [zoom_view_cut [[eco_pin $active_enable Q] getNet]] cut_net cut_pin low_active
  set cut_inst [$cut_pin getInst]
  puts "zoom_off: [$cut_net getName] into [$cut_inst getName]/[[$cut_pin getMTerm] getName], low while enabled: $low_active"
  set off [[eco_pin $active Q] getNet]
  set nor [eco_nearest_spare sg13g2_nor2_1 [eco_midpoint [list [eco_centre $active] [eco_centre $cut_inst]]]]
  eco_take_spare $nor
  set inv [eco_nearest_spare sg13g2_inv_1 [eco_midpoint [list [eco_centre $nor] [eco_centre $cut_inst]]]]
  eco_take_spare $inv
  set nor_out [eco_new_net zoom_off_trigger_n]
  set inv_out [eco_new_net zoom_off_trigger]
  eco_connect [eco_pin $nor Y] $nor_out
  eco_connect [eco_pin $inv Y] $inv_out
  if {$low_active} {
    # low while enabled: held high while zoom_off is 1
    eco_connect [eco_pin $nor A] $cut_net
    eco_connect [eco_pin $nor B] $off
    eco_connect [eco_pin $inv A] $nor_out
    eco_connect $cut_pin $inv_out
  } else {
    # high while enabled: held low while zoom_off is 1
    eco_connect [eco_pin $inv A] $cut_net
    eco_connect [eco_pin $nor A] $inv_out
    eco_connect [eco_pin $nor B] $off
    eco_connect $cut_pin $nor_out
  }
  puts "zoom_off: [$nor getName] and [$inv getName] into [$cut_inst getName]"

  # scan: each new flop goes ahead of the nearest chain flop
  foreach flop [list $shadow $committed $active] {
    set next [nearest_chain_flop $flop]
    set scan_net [[eco_pin $next SCD] getNet]
    eco_connect [eco_pin $flop SCD] $scan_net
    eco_connect [eco_pin $next SCD] [[eco_pin $flop Q] getNet]
    lappend ::eco_chain_next $next
    puts "zoom_off: [$flop getName] ahead of [$next getName] on the scan chain"
  }

  eco_finish_spares
  eco_destroy_wires
  return $::eco_changed_nets
}

proc nearest_chain_flop {flop} {
  lassign [eco_centre $flop] x y
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1" || [string match spare_* [$inst getName]]} continue
    if {$inst in $::eco_spares || [info exists ::eco_chain_next] && $inst in $::eco_chain_next} continue
    if {[eco_is_tie [[eco_pin $inst SCD] getNet]] || [[eco_pin $inst SCD] getNet] eq "NULL"} continue
    lassign [eco_centre $inst] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$best eq "" || $distance < $best_distance ||
        ($distance == $best_distance && [$inst getName] < [$best getName])} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}
