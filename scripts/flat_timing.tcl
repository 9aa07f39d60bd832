set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
# Netlists and parasitics default to the sign-off run's own exports, which match
# name for name. The flow's 6_final.v drops the antenna diodes, and an extracted
# net that reaches a load through a diode pin then loses that load's annotation.
set signoff_dir [setting FLAT_SIGNOFF_DIR $root/build/signoff]
set top_netlist [setting FLAT_TOP_NETLIST $signoff_dir/aflao_rast/layout/final.v]
set partition_netlist [setting FLAT_PARTITION_NETLIST $signoff_dir/rast_channel/layout/final.v]
set top_parasitics [setting FLAT_TOP_PARASITICS $signoff_dir/aflao_rast/parasitics]
set partition_parasitics [setting FLAT_PARTITION_PARASITICS $signoff_dir/rast_channel/parasitics]
set sdc [setting FLAT_CONSTRAINTS $root/constraints]/aflao_rast.$mode.sdc
set reports [setting FLAT_REPORTS $root/build/flat_timing]/$mode.$corner
set path_count [setting FLAT_PATH_COUNT 10]
file mkdir $reports

# The summary line is printed even when the session stops early, so a make
# target can grep one line per mode and corner.
set summary [list flat_timing mode=$mode corner=$corner]
set failures {}

proc finish {} {
  global summary failures reports
  if {[llength $failures]} {
    lappend summary result=FAIL reason=[join $failures ,]
  } else {
    lappend summary result=PASS
  }
  set channel [open $reports/summary.txt w]
  puts $channel [join $summary]
  close $channel
  puts [join $summary]
  exit [expr {[llength $failures] > 0}]
}

proc stop {reason} {
  global failures
  lappend failures $reason
  finish
}

# libraries by corner
# The SRAM has no -40 C view, so its -55 C view stands in at the fast corner.
# The standard cells' Liberty is the kit's copy that sign-off and every flow stage read
# (flow/common/liberty.mk). FLAT_STDCELL_LIBERTY names another folder of standard-cell Liberty
# files, such as the flow platform's older copy, for a comparison. The SRAM views always come
# from the kit.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell [setting FLAT_STDCELL_LIBERTY $kit/sg13g2_stdcell/lib]
set libraries [dict create \
  slow [list $stdcell/sg13g2_stdcell_slow_1p08V_125C.lib \
          $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib] \
  typ [list $stdcell/sg13g2_stdcell_typ_1p20V_25C.lib \
          $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib] \
  fast [list $stdcell/sg13g2_stdcell_fast_1p32V_m40C.lib \
          $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib]]
if {![dict exists $libraries $corner]} {
  stop unknown_corner
}
if {$mode ni {func bist shift}} {
  stop unknown_mode
}

# A parasitics folder holds the sign-off run's file per corner. A single SPEF file
# given instead is read at every corner.
set extraction [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
foreach {name folder} [list top_spef $top_parasitics partition_spef $partition_parasitics] {
  set $name [expr {[file isfile $folder] ? $folder : "$folder/$extraction.spef"}]
}

# inputs
foreach file [concat [dict get $libraries $corner] \
                [list $top_netlist $partition_netlist $top_spef $partition_spef $sdc]] {
  if {![file readable $file]} {
    puts "flat_timing: missing $file"
    stop missing_file
  }
}

foreach library [dict get $libraries $corner] {
  read_liberty $library
}

# netlists, linked flat
read_verilog $partition_netlist
read_verilog $top_netlist
if {[catch {link_design aflao_rast} message]} {
  puts "flat_timing: $message"
  stop link
}

set unlinked 0
foreach instance [get_cells -hierarchical *] {
  if {[$instance is_leaf] && [$instance liberty_cell] eq "NULL"} {
    puts "flat_timing: unlinked instance [get_full_name $instance] ([get_property $instance ref_name])"
    incr unlinked
  }
}
if {$unlinked} {
  stop unlinked_instances=$unlinked
}

set partitions [get_cells -quiet -filter "ref_name == rast_channel" *]
if {[llength $partitions] == 0} {
  stop no_partition_instance
}
foreach instance $partitions {
  if {[$instance is_leaf]} {
    stop partition_not_linked
  }
}
lappend summary partitions=[llength $partitions]

# parasitics
# The partition SPEF is read once for each copy. Everything is read again after
# the SDC, because a set_load given after the first arrival query is not seen by
# the reduced net models until the parasitics are reloaded.
proc read_parasitics {} {
  global top_spef partition_spef partitions
  read_spef $top_spef
  foreach instance $partitions {
    read_spef -path [get_full_name $instance] $partition_spef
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

# annotation
# A driver with no load (a clock tree dummy load, an open macro output) has
# nothing to annotate and is not counted.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set listing [open $reports/unannotated.rpt w]
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 1} {
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      if {[[$connected next] is_load]} {
        incr loads
      }
    }
    $connected finish
    if {$loads == 0} continue
  }
  puts $listing $name
  incr unannotated
}
close $listing
lappend summary unannotated=$unannotated
if {$unannotated} {
  lappend failures unannotated_nets
}

# slack
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
lappend summary [format setup_wns=%.3f $setup_wns] [format setup_tns=%.3f $setup_tns] \
  [format hold_wns=%.3f $hold_wns]
if {$setup_wns < 0} {
  lappend failures setup
}
if {$hold_wns < 0} {
  lappend failures hold
}

report_checks -path_delay max -group_path_count $path_count -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count $path_count -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/hold.rpt

# every endpoint under a slack limit (FLAT_ENDPOINT_SLACK, in ns), one line each with its
# worst path's startpoint, for sorting failing paths into classes; off unless the limit is given
set endpoint_limit [setting FLAT_ENDPOINT_SLACK ""]
if {$endpoint_limit ne ""} {
  set listing [open $reports/endpoints.txt w]
  foreach {side name} {max setup min hold} {
    foreach path [find_timing_paths -path_delay $side -slack_max $endpoint_limit \
                    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      puts $listing [format "%s %.4f %s %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
  close $listing
}

# paths across the partition boundary
set boundary [get_pins -of_objects $partitions]
foreach {side name} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 1 -sort_by_slack]
  if {[llength $ends]} {
    lappend summary [format boundary_$name=%.3f [get_property [lindex $ends 0] slack]]
  } else {
    lappend summary boundary_$name=none
  }
  report_checks -path_delay $side -through $boundary -group_path_count $path_count \
    -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap input_pins} -digits 3 \
    > $reports/boundary_$name.rpt
}

# the same by direction, for comparison with the top's sign-off run, which times the
# partitions by their views
# The clock, scan and test pins are left out: the views time the latter as the flow constraints do, with the
# test controls free, where the flat check holds them by the mode's case analysis.
proc functional_pins {pins} {
  lmap pin $pins {expr {[regexp {/(clk|scan_in|scan_out|scan_en|test_mode)(\[|$)} [get_full_name $pin]] ? [continue] : $pin}}
}
set into [functional_pins [get_pins -of_objects $partitions -filter "direction == input"]]
set out_of [functional_pins [get_pins -of_objects $partitions -filter "direction == output"]]
set boundary_file [open $reports/boundary.txt w]
foreach {direction pins} [list into $into out_of $out_of] {
  foreach {side name} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $ends] ? [format %.4f [get_property [lindex $ends 0] slack]] : "none"}]
    puts $boundary_file "boundary mode=$mode corner=$corner direction=$direction side=$name slack=$slack"
  }
}
close $boundary_file

# scan enable
# In shift mode scan_en is left free, so its network into every scan flop is timed.
if {$mode eq "shift"} {
  foreach {side name} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -from [get_ports scan_en] -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      lappend failures scan_en_untimed
      continue
    }
    lappend summary [format scan_en_$name=%.3f [get_property [lindex $ends 0] slack]]
    report_checks -path_delay $side -from [get_ports scan_en] -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 3 > $reports/scan_en_$name.rpt
  }
}

# clock insertion delay and skew
source [file join [file dirname [info script]] clock_tree.tcl]

finish
