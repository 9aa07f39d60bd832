# settings
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "metal_eco_trial: $name is not set"
  }
  return $default
}

proc elapsed {step} {
  puts [format "metal_eco_trial: %s done at %d s" $step [expr {[clock seconds] - $::started}]]
}

set started [clock seconds]
set step [setting METAL_ECO_STEP route]
set out [setting METAL_ECO_OUT $::env(RESULTS_DIR)]
file mkdir $out

set net_name [setting METAL_ECO_NET]
set load_name [setting METAL_ECO_LOAD]
set island [setting METAL_ECO_ISLAND]
set first_kind [setting METAL_ECO_FIRST inv_1]
set second_kind [setting METAL_ECO_SECOND nor2_1]

# free spares of the island
proc free_spare {kind} {
  global block island
  for {set index 0} {$index < 8} {incr index} {
    set inst [$block findInst spare_${island}_${kind}_$index]
    if {$inst eq "NULL"} break
    set free 1
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        set free 0
      } elseif {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_${island}_tie* [$net getName]])} {
        set free 0
      }
    }
    if {$free} {
      return $inst
    }
  }
  error "metal_eco_trial: island $island has no free $kind"
}

# load behind the two spares
# The spares carry dont_touch in the .odb, which stops every edit of their pins, so it is
# cleared for the edit and set again after it.
proc connect_spares {} {
  global block island net_name load_name first_kind second_kind
  set first [free_spare $first_kind]
  set second [free_spare $second_kind]
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "metal_eco_trial: no net $net_name"
  }
  set load_inst [$block findInst [join [lrange [split $load_name /] 0 end-1] /]]
  set load [$load_inst findITerm [lindex [split $load_name /] end]]
  if {[$load getNet] ne $net} {
    error "metal_eco_trial: $load_name is not on $net_name"
  }
  set first_input [$first findITerm A]
  set second_input [$second findITerm A]
  puts "metal_eco_trial: $net_name load $load_name through [$first getName] and [$second getName]"

  set changed [list $net [$first_input getNet] [$second_input getNet]]
  foreach inst [list $first $second] {
    $inst setDoNotTouch 0
  }
  $load disconnect
  $first_input disconnect
  $first_input connect $net
  set inverted [odb::dbNet_create $block spare_${island}_inverted]
  $inverted setSigType SIGNAL
  [$first findITerm Y] connect $inverted
  $second_input disconnect
  $second_input connect $inverted
  set restored [odb::dbNet_create $block spare_${island}_restored]
  $restored setSigType SIGNAL
  [$second findITerm Y] connect $restored
  $load connect $restored
  foreach inst [list $first $second] {
    $inst setDoNotTouch 1
  }
  lappend changed $inverted $restored
  set changed [lsort -unique $changed]
  foreach changed_net $changed {
    if {[$changed_net getWire] ne "NULL"} {
      odb::dbWire_destroy [$changed_net getWire]
    }
  }
  puts "metal_eco_trial: changed nets [lmap changed_net $changed {$changed_net getName}]"
  return $changed
}

# DEF sections and net statements
proc read_section {file name} {
  set in [open $file]
  set lines {}
  set inside 0
  while {[gets $in line] >= 0} {
    if {[string match "$name *;" $line]} {
      set inside 1
    } elseif {$inside && $line eq "END $name"} {
      break
    } elseif {$inside} {
      lappend lines $line
    }
  }
  close $in
  return $lines
}

proc net_statements {lines} {
  set found [dict create]
  set name ""
  foreach line $lines {
    if {[regexp {^    - (\S+)} $line -> name]} {
      set statement {}
    }
    lappend statement $line
    if {[string match "*;" $line]} {
      dict set found $name [join $statement \n]
    }
  }
  return $found
}

# wiring from a DEF statement
proc encode_wire {net statement} {
  set tech [ord::get_db_tech]
  set block [ord::get_db_block]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach path [regexp -all -inline -line {(?:\+ ROUTED|NEW) [^\n;]*} $statement] {
    set tokens [regexp -all -inline {\([^)]*\)|\S+} [regsub {^(\+ ROUTED|NEW) } $path ""]]
    set tokens [lassign $tokens layer_name]
    $encoder newPath [$tech findLayer $layer_name] ROUTED
    set rect 0
    foreach token $tokens {
      if {$token eq "RECT"} {
        set rect 1
      } elseif {[string index $token 0] eq "("} {
        set numbers [string trim $token "() "]
        if {$rect} {
          $encoder addRect {*}$numbers
          continue
        }
        lassign $numbers x y extension
        set x [expr {$x eq "*" ? $last_x : $x}]
        set y [expr {$y eq "*" ? $last_y : $y}]
        if {$extension ne ""} {
          $encoder addPoint $x $y $extension 0
        } else {
          $encoder addPoint $x $y
        }
        lassign [list $x $y] last_x last_y
      } elseif {[set via [$tech findVia $token]] ne "NULL"} {
        $encoder addTechVia $via
      } elseif {[set via [$block findVia $token]] ne "NULL"} {
        $encoder addVia $via
      } else {
        error "metal_eco_trial: cannot encode '$token' of [$net getName]"
      }
    }
  }
  $encoder end
}

# database
# The edits are made again on the start .odb and the routed wires written into it, since
# the DEF read back would lose the module hierarchy, the guides and the spares' dont_touch.
if {$step eq "database"} {
  read_db [setting METAL_ECO_START]
  set block [ord::get_db_block]
  set changed [connect_spares]
  set routed [net_statements [read_section $out/routed.def NETS]]
  foreach changed_net $changed {
    set name [$changed_net getName]
    if {[dict exists $routed $name] && [string match "*+ ROUTED*" [dict get $routed $name]]} {
      encode_wire $changed_net [dict get $routed $name]
    }
  }
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_def $out/database.def
  elapsed database
  exit
}

# design
set def [setting METAL_ECO_DEF]
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

read_def $def
set block [ord::get_db_block]
elapsed "reading the DEF"

# connections
set changed [connect_spares]
write_def $out/patched.def
elapsed "patching"

# patches of held nets
# The path iterator skips the router's RECT patches, and dbWireDecoder's getRect takes
# references that Tcl cannot pass, so the patches are read from the DEF itself.
set point {\(\s*(-?\d+)\s+(-?\d+)\s*\)}
set box {\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)}
set patch_pattern "^\\s+(?:NEW|\\+ ROUTED|\\+ FIXED)\\s+(\\S+)\\s+$point\\s+RECT\\s+$box"
set patches [dict create]
set in [open $def]
set section 0
while {[gets $in line] >= 0} {
  if {!$section} {
    set section [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} break
  if {[regexp {^    - (\S+)} $line -> name]} {
  } elseif {[regexp $patch_pattern $line -> layer x y x1 y1 x2 y2]} {
    dict lappend patches $name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
}
close $in
set patch_nets [dict create]
dict for {name boxes} $patches {
  set held_net [$block findNet $name]
  if {$held_net eq "NULL"} {
    error "metal_eco_trial: patch on unknown net $name"
  }
  dict set patch_nets $held_net $boxes
}

# held nets
# Every net but the changed ones becomes special, with its wires as special wires, so that
# the router treats them as fixed and moves none of them.
set tech [ord::get_db_tech]
proc hold {held_net} {
  global patch_nets tech
  set wire [$held_net getWire]
  if {$wire ne "NULL" || [dict exists $patch_nets $held_net]} {
    set swire [odb::dbSWire_create $held_net ROUTED]
  }
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
      }
    }
    odb::dbWire_destroy $wire
  }
  if {[dict exists $patch_nets $held_net]} {
    foreach box [dict get $patch_nets $held_net] {
      lassign $box layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
    }
  }
  $held_net setSpecial
}
set held 0
foreach held_net [$block getNets] {
  if {[$held_net isSpecial] || $held_net in $changed} continue
  hold $held_net
  incr held
}
puts "metal_eco_trial: $held nets held, [dict size $patch_nets] of them with patches"
elapsed "holding"

# routing
set_thread_count [setting NUM_CORES 4]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -verbose
elapsed "global routing"
detailed_route -output_drc $out/metal_eco_drc.rpt -verbose 1
elapsed "detailed routing"
write_def $out/scratch.def

# splice
if {[read_section $out/patched.def VIAS] ne [read_section $out/scratch.def VIAS]} {
  error "metal_eco_trial: the router made vias of its own"
}
set routed [dict filter [net_statements [read_section $out/scratch.def NETS]] script {name statement} {
  string match "*+ ROUTED*" $statement
}]
set changed_names {}
foreach changed_net $changed {
  if {[llength [$changed_net getITerms]] + [llength [$changed_net getBTerms]] > 1} {
    lappend changed_names [$changed_net getName]
  }
}
if {[lsort [dict keys $routed]] ne [lsort $changed_names]} {
  error "metal_eco_trial: routed [dict keys $routed], changed $changed_names"
}
set in [open $out/patched.def]
set out_file [open $out/routed.def w]
set section ""
set skipping 0
while {[gets $in line] >= 0} {
  if {[regexp {^(NETS|END NETS)} $line -> section]} {
  } elseif {$section eq "NETS" && [regexp {^    - (\S+)} $line -> name] && [dict exists $routed $name]} {
    puts $out_file [dict get $routed $name]
    set skipping 1
  }
  if {$skipping} {
    set skipping [expr {![string match "*;" $line]}]
    continue
  }
  puts $out_file $line
}
close $in
close $out_file
puts "metal_eco_trial: [dict size $routed] nets spliced into $out/routed.def"
elapsed "splicing"
exit
