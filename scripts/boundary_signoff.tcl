# Worst slack through the partition pins in the top's sign-off timing, by direction, as the
# flat check writes it (boundary.txt), from one mode and corner of a sign-off run.
#   BOUNDARY_RUN (the top's sign-off folder), BOUNDARY_MODE, BOUNDARY_CORNER, BOUNDARY_OUT
set folder $::env(BOUNDARY_RUN)/timing/$::env(BOUNDARY_MODE)/$::env(BOUNDARY_CORNER)
foreach file [list $folder/sta.tcl $folder/effective.sdc] {
  if {![file readable $file]} {
    puts "boundary_signoff: missing $file"
    exit 1
  }
}

# the run's own inputs, from the settings at the head of its script
namespace eval ::so {}
set channel [open $folder/sta.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {^set ::so::(libs|odb|spef) } $line]} {
    eval $line
  }
}
close $channel

foreach library $::so::libs {
  read_liberty $library
}
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
# the run writes its constraints in fF
set_cmd_units -time ns -capacitance fF -resistance kohm
read_sdc $folder/effective.sdc

set partitions [get_cells -filter "ref_name == rast_channel" *]
if {[llength $partitions] == 0} {
  puts "boundary_signoff: no partition instance"
  exit 1
}
# The clock, scan and test pins are left out: the views time the latter as the flow constraints do, with the
# test controls free, where the flat check holds them by the mode's case analysis.
proc functional_pins {pins} {
  lmap pin $pins {expr {[regexp {/(clk|scan_in|scan_out|scan_en|test_mode)(\[|$)} [get_full_name $pin]] ? [continue] : $pin}}
}
set into [functional_pins [get_pins -of_objects $partitions -filter "direction == input"]]
set out_of [functional_pins [get_pins -of_objects $partitions -filter "direction == output"]]
set out [open $::env(BOUNDARY_OUT) w]
foreach {direction pins} [list into $into out_of $out_of] {
  foreach {side name} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack]
    set slack [expr {[llength $ends] ? [format %.4f [get_property [lindex $ends 0] slack]] : "none"}]
    puts $out "boundary mode=$::env(BOUNDARY_MODE) corner=[regsub {_.*} $::env(BOUNDARY_CORNER) {}] direction=$direction side=$name slack=$slack"
    if {[llength $ends]} {
      report_checks -path_delay $side -through $pins -group_path_count 1 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 4 > [file rootname $::env(BOUNDARY_OUT)].$direction.$name.rpt
    }
  }
}
close $out
