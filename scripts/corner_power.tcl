# Power of a level at one corner, on the database, loads, activity and extraction of its
# sign-off run, with the standard cells and the SRAM at that corner.
#   CORNER_RUN (sign-off run folder), CORNER_NAME (slow_1p08V_125C and so on), CORNER_SRAM (the SRAM
#   view's corner suffix)
proc fail {message} {
  puts "corner_power: FAIL $message"
  exit 1
}

set run [file normalize $::env(CORNER_RUN)]
set corner $::env(CORNER_NAME)
# the standard cells' Liberty that sign-off and every flow stage read (flow/common/liberty.mk)
set stdcell $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_$::env(CORNER_SRAM).lib
set spef $run/parasitics/$corner.spef
foreach file [list $stdcell/sg13g2_stdcell_$corner.lib $sram $run/layout/final.odb $spef \
    $run/power/ports.sdc $run/activity/activity.tcl] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}

read_liberty $stdcell/sg13g2_stdcell_$corner.lib
read_liberty $sram
read_db $run/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

# the design's own cells, summed from each instance as the sign-off run sums them
set totals {0.0 0.0 0.0}
set macro 0.0
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set totals [lmap total $totals part [lrange $power 0 2] {expr {$total + $part}}]
  if {[get_property $inst ref_name] eq "RM_IHPSG13_2P_1024x32_c2_bm_bist"} {
    set macro [expr {$macro + [tcl::mathop::+ {*}[lrange $power 0 2]]}]
  }
}
lassign $totals internal switching leakage
puts [format "corner_power corner=%s power_mw=%.3f internal_mw=%.3f switching_mw=%.3f leakage_mw=%.4f sram_mw=%.3f" \
  $corner [expr {($internal + $switching + $leakage) * 1e3}] [expr {$internal * 1e3}] \
  [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$macro * 1e3}]]
