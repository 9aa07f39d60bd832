set outside [at_mean_arrival clk]

# The ADC capture block sits beside the acquisition pins, so they get 4.5 ns. The display
# memory controller is far from the command and readout pins, so they get 5.5 ns each way.
# Scan shift gives every port 40% of its period.
set other_delay [expr {0.4 * $period}]
if {$mode eq "shift"} {
  set acquisition_delay $other_delay
  set host_delay $other_delay
} else {
  set acquisition_delay 4.5
  set host_delay 5.5
}

proc constrain_inputs {ports delay} {
  upvar outside outside
  set_input_delay {*}$outside -max $delay $ports
  set_input_delay {*}$outside -min 0.0 $ports
}

proc constrain_outputs {ports delay} {
  upvar outside outside
  set_output_delay {*}$outside -max $delay $ports
  set_output_delay {*}$outside -min 0.0 $ports
}

# acquisition
constrain_inputs [get_ports {acq*}] $acquisition_delay

# command link
constrain_inputs [get_ports {cmd_data[*] cmd_valid cmd_last}] $host_delay
constrain_outputs [get_ports cmd_ready] $host_delay

# readout link
constrain_inputs [get_ports ro_ready] $host_delay
constrain_outputs [get_ports {ro_data[*] ro_valid ro_last}] $host_delay

# scan and test control
constrain_inputs [get_ports {test_mode scan_en scan_in[*]}] $other_delay
constrain_outputs [get_ports {scan_out[*]}] $other_delay

# memory bist and status
constrain_inputs [get_ports {mbist_mode mbist_start}] $other_delay
constrain_outputs [get_ports {mbist_done mbist_fail[*] mbist_macro[*] stat_overflow[*] stat_cmd_error}] $other_delay

# reset
set reset_bound [expr {0.5 * $period}]
if {$mode eq "shift"} {
  # In shift, test_mode bypasses the synchronizers, so rst_n reaches the reset pin of every
  # register of both levels.
  # The scan protocol changes rst_n only while clk is stopped, at least half a shift period
  # (20 ns) after the last rising edge of clk and at least half a period before the next, both at
  # the block's pins, and holds it high through every shift (integration notes, Reset and mode
  # sequencing, Scan). The release must then reach every reset pin, recovery time included, within
  # half a period; the bound ignores clock latency because the next edge arrives later still.
  set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]
  # Removal is cut because by protocol rst_n changes 20 ns after the last edge, when that edge has
  # reached every register: the block's insertion delay is limited to 5.1 ns.
  set_false_path -hold -from [get_ports rst_n]
} else {
  # In func and bist, rst_n reaches only the asynchronous pins of the top's two-flop reset
  # synchronizer, so it may change at any time. Its recovery gets a bound of half the period
  # instead of a clocked budget.
  set_max_delay -ignore_clock_latency $reset_bound -from [get_ports rst_n]
  # Removal is the synchronizer's job: a release near an edge only moves it by one cycle. The
  # flow's SDC, with test_mode free, times the bypass to every register against the same bound.
  set_false_path -hold -from [get_ports rst_n]
}
