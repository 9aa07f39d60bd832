# Abstract of a level: one Liberty view per session, named by its corner, and the LEF.
# Run through the flow's make with CORNERS set to one corner, since with several loaded
# the fast view takes the slow corner's clock-to-output.
source $::env(SCRIPTS_DIR)/load.tcl
set source $::env(ABSTRACT_SOURCE)
set corner $::env(CORNERS)

# The flow constraints drive every input through sg13g2_buf_4, and write_timing_model
# counts the clock port's driving cell into every arc and clock tree path (0.35 ns on
# the partition's mean sink arrival at the slow corner). set_drive 0 does not take it
# off, so the view is written from a copy of the constraints without that line.
set original [open $::env(RESULTS_DIR)/$source.sdc]
set copy [open $::env(RESULTS_DIR)/abstract_$corner.sdc w]
set dropped 0
foreach line [split [read $original] \n] {
  if {[regexp {^set_driving_cell .*\[get_ports \{?clk\}?\]$} $line]} {
    incr dropped
    continue
  }
  puts $copy $line
}
close $original
close $copy
if {$dropped != 1} {
  error "abstract: $dropped driving cell lines on clk in $source.sdc, expected one"
}
load_design $source.odb abstract_$corner.sdc

# Sign-off's extraction of the routed layout where the make passes it, else the
# flow's own parasitics or the placement estimate.
if {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""} {
  read_spef $::env(ABSTRACT_SPEF)
} elseif {[file exists $::env(RESULTS_DIR)/$source.spef]} {
  read_spef $::env(RESULTS_DIR)/$source.spef
} else {
  estimate_parasitics -placement
}
if {![string match {[123]_*} $source]} {
  set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -scene $corner -library_name $::env(DESIGN_NAME)_$corner \
  $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef

# clock sink arrivals from the clock pin, beside the view
# The top balances its own registers to the mean, which the view's range does not give.
# Before the tree is built the clock is ideal and no figure is written.
set summary [open $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.clock w]
if {[string match {[123]_*} $source]} {
  puts $summary "ideal clock, from $source"
} else {
  source $::env(FLOW_DIR)/common/clock_sinks.tcl
  lassign [clock_sink_arrivals [get_ports clk]] sinks earliest latest mean
  puts $summary "sinks $sinks"
  puts $summary [format "earliest_sink_arrival_ns %.4f" $earliest]
  puts $summary [format "latest_sink_arrival_ns %.4f" $latest]
  puts $summary [format "mean_sink_arrival_ns %.4f" $mean]
  puts [format "abstract: %s corner, %d clock sinks, arrival %.3f to %.3f ns, mean %.3f ns" \
    $corner $sinks $earliest $latest $mean]
}
close $summary
