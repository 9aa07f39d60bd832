# Lists every endpoint of one level under a slack limit, with its worst path's startpoint, for
# sorting paths into classes (runs/r33_grade_9ns.rst). A report, not a check: it judges nothing.
#   ENDPOINTS_DB      routed database (.odb)
#   ENDPOINTS_SPEF    extraction of the same layout at the corner
#   ENDPOINTS_LIBS    Liberty files of the corner, space separated (the partition's view at the top)
#   ENDPOINTS_SDC     the mode's constraints (constraints/LEVEL.MODE.sdc)
#   ENDPOINTS_SLACK   limit in ns (default 0.6)
#   ENDPOINTS_OUT     output file
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default eq ""} { puts "endpoints: $name is not set"; exit 1 }
  return $default
}
foreach library [setting ENDPOINTS_LIBS] { read_liberty $library }
read_db [setting ENDPOINTS_DB]
read_spef [setting ENDPOINTS_SPEF]
set ::clock_tree_built 1
source [setting ENDPOINTS_SDC]
set_propagated_clock [all_clocks]
set limit [setting ENDPOINTS_SLACK 0.6]
set listing [open [setting ENDPOINTS_OUT] w]
set count 0
foreach {side name} {max setup min hold} {
  foreach path [find_timing_paths -path_delay $side -slack_max $limit \
                  -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts $listing [format "%s %.4f %s %s" $name [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    incr count
  }
}
close $listing
puts "endpoints: $count endpoints under $limit ns"
