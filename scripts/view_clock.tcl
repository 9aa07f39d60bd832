# The partition view's clock tree paths against an OpenSTA session of the routed partition
# on the same extraction, its clock pin driven ideally.
set root [file normalize [file join [file dirname [info script]] ..]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting VIEW_CORNER slow]
set netlist [setting VIEW_NETLIST ""]
set spef [setting VIEW_SPEF ""]
set view [setting VIEW_LIBERTY ""]
set summary_file [setting VIEW_SUMMARY ""]
set tolerance [setting VIEW_TOLERANCE 0.020]
set mean_tolerance [setting VIEW_MEAN_TOLERANCE 0.005]

set summary [list view_clock corner=$corner]
set failures {}

proc finish {} {
  global summary failures
  if {[llength $failures]} {
    lappend summary result=FAIL reason=[join $failures ,]
  } else {
    lappend summary result=PASS
  }
  puts [join $summary]
  exit [expr {[llength $failures] > 0}]
}

proc stop {reason} {
  global failures
  lappend failures $reason
  finish
}

# the standard cells' Liberty that the view was written with (flow/common/liberty.mk)
set platform $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist
set libraries [dict create \
  slow [list $platform/sg13g2_stdcell_slow_1p08V_125C.lib ${sram}_slow_1p08V_125C.lib] \
  typ [list $platform/sg13g2_stdcell_typ_1p20V_25C.lib ${sram}_typ_1p20V_25C.lib] \
  fast [list $platform/sg13g2_stdcell_fast_1p32V_m40C.lib ${sram}_fast_1p32V_m55C.lib]]
if {![dict exists $libraries $corner]} {
  stop unknown_corner
}
foreach file [concat [dict get $libraries $corner] [list $netlist $spef $view $summary_file]] {
  if {![file readable $file]} {
    puts "view_clock: missing $file"
    stop missing_file
  }
}

# the view's clock tree paths on clk, rising edge
set channel [open $view]
set text [read $channel]
close $channel
set start [string first {pin("clk")} $text]
if {$start < 0} {
  stop no_clk_pin
}
set group [string range $text $start [expr {$start + 3000}]]
foreach side {min max} {
  if {![regexp "${side}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[-0-9.\]+)\"" $group -> value]} {
    stop no_${side}_clock_tree_path
  }
  set view_$side $value
}

# the mean written beside the view
set channel [open $summary_file]
set text [read $channel]
close $channel
if {![regexp {mean_sink_arrival_ns\s+([-0-9.]+)} $text -> written_mean]} {
  stop no_written_mean
}

# routed partition, sign-off's extraction, ideal clock pin
foreach library [dict get $libraries $corner] {
  read_liberty $library
}
read_verilog $netlist
if {[catch {link_design rast_channel} message]} {
  puts "view_clock: $message"
  stop link
}
read_spef $spef
source $root/constraints/grade.sdc
create_clock -name clk -period $grade_func_period_ns [get_ports clk]
set_propagated_clock [get_clocks clk]
set_operating_conditions -analysis_type on_chip_variation

set sinks {}
foreach pin [all_registers -clock_pins] {
  lappend sinks $pin
}
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf] || [$instance liberty_cell] eq "NULL" ||
      ![get_property [get_lib_cells -of_objects $instance] is_memory]} continue
  foreach pin [get_pins -of_objects $instance] {
    if {[sta::is_clock $pin] && [lsearch -exact $sinks $pin] < 0} {
      lappend sinks $pin
    }
  }
}

# {count earliest latest mean} of the rise arrivals at the sinks
proc arrivals {sinks} {
  set earliest ""
  set latest ""
  set total 0.0
  set count 0
  foreach pin $sinks {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} continue
    if {abs($early) > 1e6 || abs($late) > 1e6} continue
    set earliest [expr {$earliest eq "" ? $early : min($earliest, $early)}]
    set latest [expr {$latest eq "" ? $late : max($latest, $late)}]
    set total [expr {$total + $late}]
    incr count
  }
  if {$count == 0} {
    stop no_clock_sinks
  }
  return [list $count $earliest $latest [expr {$total / $count}]]
}

# write_timing_model gives the clock tree paths without the OCV derates, which the top
# applies again to the view, and the written mean carries them, as the flat check does
lassign [arrivals $sinks] count earliest latest
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
lassign [arrivals $sinks] - - - mean

lappend summary sinks=$count [format view_min=%.3f $view_min] [format earliest=%.3f $earliest] \
  [format view_max=%.3f $view_max] [format latest=%.3f $latest] [format written_mean=%.3f $written_mean] \
  [format mean=%.3f $mean]
if {abs($view_min - $earliest) > $tolerance} {
  lappend failures view_min
}
if {abs($view_max - $latest) > $tolerance} {
  lappend failures view_max
}
if {abs($written_mean - $mean) > $mean_tolerance} {
  lappend failures written_mean
}
finish
