# Power of a placed or clock-tree database at the typical corner, with estimated wires and
# the pin activity of a sign-off workload run (its activity/activity.tcl). Pins that the
# activity file does not name, such as those of new clock buffers, take their activity from
# the clock or from propagation. A clock gate whose output the file does not name is given
# the enable rate of POWER_GATE_RATES, a Tcl list of instance patterns and rates.
#   POWER_LEVEL POWER_DB POWER_SDC POWER_ACTIVITY POWER_OUT [POWER_GATE_RATES]
set level $::env(POWER_LEVEL)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib
if {$level eq "aflao_rast"} {
  # the partitions count as blocks without power here, so the figure is the top's own
  read_lef $::env(POWER_PARTITION_LEF)
  read_liberty $::env(POWER_PARTITION_LIB)
}
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

namespace eval ::so {}
source $::env(POWER_ACTIVITY)

# gated clocks without recorded activity
set clock_rate [expr {2.0e9 / [get_property [lindex [all_clocks] 0] period]}]
if {[info exists ::env(POWER_GATE_RATES)]} {
  foreach {pattern rate} $::env(POWER_GATE_RATES) {
    foreach pin [get_pins -quiet $pattern/GCLK] {
      sta::set_power_pin_activity $pin [expr {$clock_rate * $rate}] [expr {$rate / 2.0}]
    }
    foreach pin [get_pins -quiet $pattern/GATE] {
      sta::set_power_pin_activity $pin [expr {$clock_rate * $rate / 2.0}] $rate
    }
  }
}

report_power

# each instance, as sign-off's power/instances.tsv
set table [open $::env(POWER_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  puts $table [join [list $name [get_property $inst ref_name] {*}[sta::instance_power $inst [sta::cmd_scene]]] \t]
}
close $table

report_clock_skew
report_clock_latency
