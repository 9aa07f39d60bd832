set outside [at_mean_arrival clk]

# Inputs are registered at the edge and outputs come from registers, so the top gets
# 60% of the period for its spine wires. The -0.5 ns minimum input delay keeps
# cross-level skew and OCV on the partition's side, where its hold repair sees it.
set input_max [expr {0.6 * $period}]
set input_min -0.5
set output_max [expr {0.6 * $period}]
set output_min 0.0

# The BIST broadcast takes few spine wires from registers beside the partitions, so its inputs
# are split half and half in func and bist, which leaves the partition room for the hold delay
# on those inputs at 9.0 ns.
set bist_input_max [expr {$mode eq "shift" ? $input_max : 0.5 * $period}]

proc constrain_inputs {ports {max ""}} {
  upvar outside outside input_max input_max input_min input_min
  if {$max eq ""} {
    set max $input_max
  }
  set_input_delay {*}$outside -max $max $ports
  set_input_delay {*}$outside -min $input_min $ports
}

proc constrain_outputs {ports} {
  upvar outside outside output_max output_max output_min output_min
  set_output_delay {*}$outside -max $output_max $ports
  set_output_delay {*}$outside -min $output_min $ports
}

# sample stream
constrain_inputs [get_ports {smp_data[*] smp_trig smp_trig_pos[*]}]

# configuration
constrain_inputs [get_ports {cfg_we cfg_addr[*] cfg_wdata[*]}]

# readout link
constrain_inputs [get_ports {rd_hold rd_req rd_credit}]
constrain_outputs [get_ports {rd_data[*] rd_valid}]

# memory bist
constrain_inputs [get_ports {mbist_mode mbist_a_op[*] mbist_a_addr[*] mbist_b_op[*] mbist_b_addr[*] mbist_data mbist_a_exp mbist_b_exp}] $bist_input_max
constrain_outputs [get_ports {mbist_fail[*]}]

# scan and test control
constrain_inputs [get_ports {test_mode scan_en scan_in[*]}]
constrain_outputs [get_ports {scan_out[*]}]

# status
constrain_outputs [get_ports {stat_overflow stat_ready}]

# reset
set reset_bound [expr {0.5 * $period}]
if {$mode eq "shift"} {
  # In shift, test_mode bypasses the synchronizers, so rst_n, driven from the top's rst_n port
  # through the top's bypass, reaches the reset pin of every register of the partition.
  # The scan protocol changes rst_n only while clk is stopped, at least half a shift period
  # (20 ns) after the last rising edge of clk and at least half a period before the next, both at
  # the block's pins, and holds it high through every shift (integration notes, Reset and mode
  # sequencing, Scan). The release must then reach every reset pin, recovery time included, within
  # half a period; the bound ignores clock latency because the next edge arrives later still.
  # The flat check times the whole path from the top's port against the top's 20 ns bound.
  set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]
  # Removal is cut because by protocol rst_n changes 20 ns after the last edge, when that edge has
  # reached every register: the block's insertion delay is limited to 5.1 ns.
  set_false_path -hold -from [get_ports rst_n]
} else {
  # In func and bist, rst_n is the top's synchronized reset and reaches only the asynchronous
  # pins of the partition's own two-flop reset synchronizer. Its recovery gets a bound of half
  # the period instead of a clocked budget.
  set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]
  # Removal is the synchronizer's job: a release near an edge only moves it by one cycle. The
  # flow's SDC, with test_mode free, times the bypass to every register against the same bound.
  set_false_path -hold -from [get_ports rst_n]
}
