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
# rst_n reaches the synchronizer's asynchronous pins only (and every register through the
# test bypass in shift), so it gets a bound of half the period instead of a clocked budget.
# Removal is the synchronizer's job, which is why its hold checks are cut.
set reset_bound [expr {0.5 * $period}]
set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
