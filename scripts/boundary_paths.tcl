set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set side [setting BOUNDARY_PATHS_SIDE signoff]
set mode [setting BOUNDARY_PATHS_MODE shift]
set check [setting BOUNDARY_PATHS_CHECK hold]
set groups_direction [setting BOUNDARY_PATHS_DIRECTION into]
set corner [setting BOUNDARY_PATHS_CORNER slow]
set build [setting BOUNDARY_PATHS_BUILD $root/build]
set top_netlist [setting BOUNDARY_PATHS_TOP_NETLIST $build/signoff/aflao_rast/layout/final.v]
set partition_netlist [setting BOUNDARY_PATHS_PARTITION_NETLIST $build/signoff/rast_channel/layout/final.v]
set top_parasitics [setting BOUNDARY_PATHS_TOP_PARASITICS $build/signoff/aflao_rast/parasitics]
set partition_parasitics [setting BOUNDARY_PATHS_PARTITION_PARASITICS $build/signoff/rast_channel/parasitics]
set views [setting BOUNDARY_PATHS_VIEWS $build/rast_channel/results/ihp-sg13g2/rast_channel/eco2]
set constraints [setting BOUNDARY_PATHS_CONSTRAINTS $root/constraints]

proc stop {reason} {
  global side mode corner check groups_direction
  puts "boundary_paths side=$side mode=$mode corner=$corner check=$check direction=$groups_direction result=FAIL reason=$reason"
  exit 1
}

if {$check ni {hold setup}} {
  stop unknown_check
}
set path_delay [dict get {hold min setup max} $check]
if {$groups_direction ni {into out_of}} {
  stop unknown_direction
}
set out [setting BOUNDARY_PATHS_OUT $build/[dict get {hold boundary_paths setup boundary_paths_setup} $check]]/$mode.$corner
if {$groups_direction eq "out_of"} {
  append out .out_of
}
file mkdir $out

if {$side ni {signoff flat split}} {
  stop unknown_side
}
if {$mode ni {func bist shift}} {
  stop unknown_mode
}
if {$corner ni {slow typ fast}} {
  stop unknown_corner
}
set extraction [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]

# split
# Each session writes one row per path. The split reads sign-off's worst path of each group,
# the flat check's worst, and the flat check's path through sign-off's pin, so that the parts
# are taken on one pin and the choice of pin is a part of its own.
proc read_rows {file} {
  set channel [open $file]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  set names [split [lindex $lines 0] \t]
  set rows {}
  foreach line [lrange $lines 1 end] {
    set row {}
    foreach name $names value [split $line \t] {
      dict set row $name $value
    }
    lappend rows $row
  }
  return $rows
}

proc find_row {rows choice group} {
  foreach row $rows {
    if {[dict get $row choice] eq $choice && [dict get $row group] eq $group} {
      return $row
    }
  }
  return {}
}

proc figure {value} {
  if {![string is double -strict $value]} {
    return $value
  }
  if {abs($value) < 5e-5} {
    set value 0.0
  }
  return [format %.4f $value]
}

if {$side eq "split"} {
  foreach name {signoff flat} {
    if {![file readable $out/$name.paths.tsv]} {
      stop missing_$name.paths.tsv
    }
    set $name [read_rows $out/$name.paths.tsv]
  }
  set columns {group signoff_pin flat_pin signoff flat difference clock_tree partition_data top other pin_choice
    other_arc other_crpr}

  # The parts are written for hold. On setup a later arrival takes slack and a later capture
  # clock gives it, so their signs turn.
  set sign [dict get {hold 1 setup -1} $check]
  set table [open $out/split.tsv w]
  puts $table [join $columns \t]
  set text [open $out/split.txt w]
  puts $text [format "%-14s %-28s %-28s %8s %8s %8s %8s %8s %8s %8s %8s" group "sign-off pin" "flat pin" \
    sign-off flat difference a b c d choice]
  foreach row [lsort -command {apply {{one two} {string compare [dict get $one group] [dict get $two group]}}} $signoff] {
    set group [dict get $row group]
    if {[dict get $row choice] ne "worst"} continue
    set worst [find_row $flat worst $group]
    set same [find_row $flat signoff_pin $group]
    if {$worst eq "" || $same eq ""} {
      puts $text "$group: no flat path"
      continue
    }
    set difference [expr {[dict get $worst slack] - [dict get $row slack]}]
    set pin_choice [expr {[dict get $worst slack] - [dict get $same slack]}]
    set same_pin [expr {[dict get $same slack] - [dict get $row slack]}]
    if {[dict get $same capture] eq "" || [dict get $row capture] eq ""} {
      set parts [list "" "" "" "" "" ""]
    } else {
      set clock_tree [expr {-$sign * (([dict get $same clock] - [dict get $same clock_pin]) -
                                      ([dict get $same clock_underated] - [dict get $same clock_pin_underated]))}]
      set partition_data [expr {$sign * (([dict get $same data] - [dict get $same pin]) -
                                         ([dict get $same data_underated] - [dict get $same pin_underated]))}]
      set top [expr {$sign * (([dict get $same pin] - [dict get $row pin]) -
                              ([dict get $same clock_pin] - [dict get $row clock_pin]))}]
      set other [expr {$same_pin - $clock_tree - $partition_data - $top}]
      set other_crpr [expr {-$sign * ([dict get $same crpr] - [dict get $row crpr])}]
      set parts [list $clock_tree $partition_data $top $other $other_crpr [expr {$other - $other_crpr}]]
    }
    lassign $parts clock_tree partition_data top other other_crpr other_arc
    set values [list $group [dict get $row pin_name] [dict get $worst pin_name] [dict get $row slack] [dict get $worst slack] \
      $difference $clock_tree $partition_data $top $other $pin_choice $other_arc $other_crpr]
    set values [lmap value $values {figure $value}]
    puts $table [join $values \t]
    puts $text [format "%-14s %-28s %-28s %8s %8s %8s %8s %8s %8s %8s %8s" {*}[lreplace $values end-1 end]]
  }
  close $table
  close $text
  puts "boundary_paths side=split mode=$mode corner=$corner check=$check direction=$groups_direction result=PASS"
  exit 0
}

# libraries by corner
# The SRAM has no -40 C view, so its -55 C view stands in at the fast corner, as in the flat check.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$extraction.lib \
  $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_$sram.lib]
if {$side eq "signoff"} {
  lappend libraries $views/rast_channel_$corner.lib
}

foreach {name folder} [list top_spef $top_parasitics partition_spef $partition_parasitics] {
  set $name [expr {[file isfile $folder] ? $folder : "$folder/$extraction.spef"}]
}
set sdc $constraints/aflao_rast.$mode.sdc
set inputs [concat $libraries [list $top_netlist $top_spef $sdc]]
if {$side eq "flat"} {
  lappend inputs $partition_netlist $partition_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "boundary_paths: missing $file"
    stop missing_file
  }
}

foreach library $libraries {
  read_liberty $library
}

# netlists
if {$side eq "flat"} {
  read_verilog $partition_netlist
}
read_verilog $top_netlist
if {[catch {link_design aflao_rast} message]} {
  puts "boundary_paths: $message"
  stop link
}
set partitions [get_cells -quiet -filter "ref_name == rast_channel" *]
if {[llength $partitions] == 0} {
  stop no_partition_instance
}
set partition_names [lmap instance $partitions {get_full_name $instance}]

# parasitics
# Everything is read again after the constraints, because the SDC asks for a clock arrival
# before the last set_load, and the reduced net models would not see that load otherwise.
proc read_parasitics {} {
  global side top_spef partition_spef partitions
  read_spef $top_spef
  if {$side eq "flat"} {
    foreach instance $partitions {
      read_spef -path [get_full_name $instance] $partition_spef
    }
  }
}

read_parasitics

# constraints
set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics

# known slacks
# These lines have the form of the flat check's boundary.txt and boundary_signoff.tcl's output,
# with the same pins left out, so the session can be compared with them line for line.
proc functional_pins {pins} {
  lmap pin $pins {expr {[regexp {/(clk|scan_in|scan_out|scan_en|test_mode)(\[|$)} [get_full_name $pin]] ? [continue] : $pin}}
}
set inputs [get_pins -of_objects $partitions -filter "direction == input"]
set outputs [get_pins -of_objects $partitions -filter "direction == output"]
set boundary [open $out/$side.boundary.txt w]
foreach {direction pins} [list into [functional_pins $inputs] out_of [functional_pins $outputs]] {
  foreach {delay name} {max setup min hold} {
    set ends [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $ends] ? [format %.4f [get_property [lindex $ends 0] slack]] : "none"}]
    puts $boundary "boundary mode=$mode corner=$corner direction=$direction side=$name slack=$slack"
  }
}
close $boundary

# worst path of each direction with its endpoint
set worst [open $out/$side.worst.txt w]
foreach {direction pins} [list into [functional_pins $inputs] out_of [functional_pins $outputs]] {
  foreach {delay name} {max setup min hold} {
    set ends [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $ends] ? [format %.4f [get_property [lindex $ends 0] slack]] : "none"}]
    set endpoint [expr {[llength $ends] ? [get_full_name [get_property [lindex $ends 0] endpoint]] : "none"}]
    puts $worst "worst mode=$mode corner=$corner direction=$direction side=$name slack=$slack endpoint=$endpoint"
  }
}
close $worst

# pin groups
set groups [dict create]
foreach pin [expr {$groups_direction eq "into" ? $inputs : $outputs}] {
  set name [get_full_name $pin]
  set group [regsub {\[\d+\]$} [lindex [split $name /] end] {}]
  if {$group in {clk VDD VSS}} continue
  dict lappend groups $group $pin
}

# path reading
# A path is read from report_checks text at six digits, because the json format gives four
# significant digits only. Each point is a list of arrival, edge and pin. The launch side ends
# at the data arrival line and the capture side at the data required line.
proc read_path {report} {
  set launch {}
  set capture {}
  set side launch
  set path [dict create check_time 0.0 crpr 0.0 uncertainty 0.0 startpoint "" arrival "" required ""]
  foreach line [split $report \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+data arrival time} $line -> arrival]} {
      dict set path arrival $arrival
      set side capture
      continue
    }
    if {[regexp {^\s*(-?[\d.]+)\s+data required time} $line -> required]} {
      dict set path required $required
      break
    }
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([\^v])\s+(\S+)\s+\(} $line -> delay time edge pin]} {
      lappend $side [list $time $edge $pin]
    } elseif {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+(library (?:hold|removal|setup|recovery) time|output external delay|clock reconvergence pessimism|clock uncertainty)} \
                 $line -> value what]} {
      set keys {{clock reconvergence pessimism} crpr {clock uncertainty} uncertainty}
      dict set path [expr {[dict exists $keys $what] ? [dict get $keys $what] : "check_time"}] $value
    }
  }
  regexp {Startpoint: (\S+)} $report -> startpoint
  dict set path startpoint $startpoint
  dict set path launch $launch
  dict set path capture $capture
  return $path
}

# The parts are taken from the points and lines read above, so a path whose arrival, required
# time or slack is not made of exactly those (a line of a kind not read, or no path at all)
# stops the session rather than leaving the difference in part d.
proc path_read_whole {path slack} {
  global check
  set launch [dict get $path launch]
  set capture [dict get $path capture]
  foreach value [list [dict get $path arrival] [dict get $path required] $slack] {
    if {![string is double -strict $value]} {
      return 0
    }
  }
  if {![llength $launch] || ![llength $capture]} {
    return 0
  }
  set arrival [dict get $path arrival]
  set required [dict get $path required]
  set sum [expr {[lindex $capture end 0] + [dict get $path uncertainty] + [dict get $path crpr] + [dict get $path check_time]}]
  set expected [expr {$check eq "hold" ? $arrival - $required : $required - $arrival}]
  return [expr {abs([lindex $launch end 0] - $arrival) < 2e-6 && abs($sum - $required) < 4e-6 && abs($expected - $slack) < 2e-6}]
}

# with_output_to_variable runs its body in its own frame, where these arguments are unknown.
# The paths are sorted by slack, since report_checks lists the asynchronous group's path
# (a reset removal) ahead of the clock's whatever their slacks.
proc report_path {args} {
  sta::redirect_string_begin
  catch {report_checks -path_delay $::path_delay {*}$args -group_path_count 1 -sort_by_slack -format full_clock_expanded \
           -fields {input_pins} -digits 6} message
  set report [sta::redirect_string_end]
  return $report
}

# where the path last enters the partition
proc first_inside {points partition} {
  set found {}
  foreach point [lreverse $points] {
    if {![string match $partition/* [lindex $point 2]]} break
    set found $point
  }
  return $found
}

# The flat path shows the leaf pins only, so the partition pin is found from the first leaf
# pin inside the partition, through the net it sits on and that net's port.
proc partition_pin {leaf} {
  set net [[get_pins $leaf] net]
  set terms [$net term_iterator]
  set found ""
  while {[$terms has_next]} {
    set found [get_full_name [[$terms next] pin]]
  }
  $terms finish
  return $found
}

# where a path out of a partition leaves it: the view's pin on sign-off's side, and the port
# of the last leaf pin inside in the flat check
proc exit_pin {launch} {
  global side partition_names
  set found ""
  foreach point $launch {
    foreach name $partition_names {
      if {[string match $name/* [lindex $point 2]]} {
        set found [lindex $point 2]
      }
    }
  }
  if {$found eq "" || $side eq "signoff"} {
    return $found
  }
  return [partition_pin $found]
}

proc endpoint_partition {path} {
  global partition_names
  set last [lindex [dict get $path launch] end 2]
  foreach name $partition_names {
    if {[string match $name/* $last]} {
      return $name
    }
  }
  return ""
}

# One row per path. On sign-off's side the data path ends at the view's pin and the capture
# clock at the view's clk pin, so pin and data are one point and so are clock_pin and clock.
set fields [list choice group pin_name slack startpoint endpoint capture launch_clock pin data clock_pin clock $check crpr \
  uncertainty pin_underated data_underated clock_pin_underated clock_underated]

proc path_row {choice group through} {
  global side check groups_direction
  set report [report_path -through $through]
  set path [read_path $report]
  set launch [dict get $path launch]
  set capture [dict get $path capture]
  set row [dict create choice $choice group $group slack "" startpoint [dict get $path startpoint] \
    endpoint [lindex $launch end 2] $check [dict get $path check_time] crpr [dict get $path crpr] \
    uncertainty [dict get $path uncertainty]]
  set slack ""
  regexp {(-?[\d.]+)\s+slack} $report -> slack
  dict set row slack $slack
  if {![path_read_whole $path $slack]} {
    puts "boundary_paths: $group, $choice: path not read whole\n$report"
    stop unread_path
  }
  foreach point $launch {
    if {[string match */CLK [lindex $point 2]] || [string match */GATE [lindex $point 2]]} {
      dict set row launch_clock [lindex $point 0]
    }
  }
  set partition [endpoint_partition $path]
  dict set row capture $partition
  if {$partition eq "" && $groups_direction eq "out_of"} {
    dict set row pin_name [exit_pin $launch]
    return [list $row $report]
  }
  if {$partition eq ""} {
    dict set row pin_name [lindex $launch end 2]
    return [list $row $report]
  }
  if {$side eq "signoff"} {
    dict set row pin_name [lindex $launch end 2]
    dict set row pin [lindex $launch end 0]
    dict set row data [lindex $launch end 0]
    dict set row clock_pin [lindex $capture end 0]
    dict set row clock [lindex $capture end 0]
    return [list $row $report]
  }
  set entry [first_inside $launch $partition]
  dict set row pin_name [partition_pin [lindex $entry 2]]
  dict set row pin [lindex $entry 0]
  dict set row data [lindex $launch end 0]
  dict set row clock_pin [lindex [first_inside $capture $partition] 0]
  dict set row clock [lindex $capture end 0]
  dict set row data_pins [lmap point $launch {lindex $point 2}]
  dict set row clock_pins [lmap point $capture {lindex $point 2}]
  dict set row end_edge [lindex $launch end 1]
  return [list $row $report]
}

set rows {}
set reports [open $out/$side.paths.rpt w]
dict for {group pins} $groups {
  set ends [find_timing_paths -path_delay $path_delay -through $pins -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts $reports "group $group: no $check path\n"
    continue
  }
  lassign [path_row worst $group $pins] row report
  lappend rows $row
  puts $reports "group $group, worst path\n$report"
}

# the flat check's path through sign-off's pin of each group
if {$side eq "flat" && [file readable $out/signoff.paths.tsv]} {
  foreach signoff_row [read_rows $out/signoff.paths.tsv] {
    if {[dict get $signoff_row choice] ne "worst"} continue
    set pin [get_pins -quiet [dict get $signoff_row pin_name]]
    if {![llength $pin]} continue
    lassign [path_row signoff_pin [dict get $signoff_row group] $pin] row report
    lappend rows $row
    puts $reports "group [dict get $signoff_row group], through sign-off's pin\n$report"
  }
}
close $reports

# the same paths without the derates
# Each path is timed again to its own register and edge with the derates taken out, so that the
# partition's clock tree and data path can be read at their underated values. A path that then
# takes other pins is marked and gets no underated values.
if {$side eq "flat"} {
  unset_timing_derate
  set reports [open $out/flat.underated.rpt w]
  set rows [lmap row $rows {
    if {[dict get $row capture] ne ""} {
      set to [expr {[dict get $row end_edge] eq "^" ? "-rise_to" : "-fall_to"}]
      set report [report_path -through [get_pins [dict get $row pin_name]] $to [get_pins [dict get $row endpoint]]]
      puts $reports "group [dict get $row group], [dict get $row choice]\n$report"
      set path [read_path $report]
      set slack ""
      regexp {(-?[\d.]+)\s+slack} $report -> slack
      if {![path_read_whole $path $slack]} {
        puts "boundary_paths: [dict get $row group], [dict get $row choice] without the derates: path not read whole\n$report"
        stop unread_path
      }
      set launch [dict get $path launch]
      set capture [dict get $path capture]
      set partition [dict get $row capture]
      if {[lmap point $launch {lindex $point 2}] eq [dict get $row data_pins] &&
          [lmap point $capture {lindex $point 2}] eq [dict get $row clock_pins]} {
        dict set row pin_underated [lindex [first_inside $launch $partition] 0]
        dict set row data_underated [lindex $launch end 0]
        dict set row clock_pin_underated [lindex [first_inside $capture $partition] 0]
        dict set row clock_underated [lindex $capture end 0]
      } else {
        dict set row capture ""
        puts "boundary_paths: [dict get $row group] takes other pins without the derates"
      }
    }
    set row
  }]
  close $reports
}

set table [open $out/$side.paths.tsv w]
puts $table [join $fields \t]
foreach row $rows {
  puts $table [join [lmap field $fields {expr {[dict exists $row $field] ? [dict get $row $field] : ""}}] \t]
}
close $table
puts "boundary_paths side=$side mode=$mode corner=$corner check=$check direction=$groups_direction groups=[dict size $groups] paths=[llength $rows] result=PASS"
