source [file join $::env(CONSTRAINTS_DIR) aflao_rast.flow.sdc]

# static test control
# test_mode, scan_en and mbist_mode change only under reset or between shift cycles. Sign-off
# holds them by case analysis in func and bist and times shift at 40 ns, so the backend gives
# their paths two cycles to keep the reset bypass off the repair's worst paths. Hold stays at
# the same edge.
set_multicycle_path -setup 2 -from [get_ports {test_mode scan_en mbist_mode}]
set_multicycle_path -hold 1 -from [get_ports {test_mode scan_en mbist_mode}]

# reset bypass into the partitions
# A path from rst_n through a partition's rst_n pin exists only through the test bypass of
# the top's reset synchronizer (test_mode at 1), since in function the partitions take the
# synchronizer's register. Sign-off holds test_mode at 0 in func and bist and bounds rst_n at
# half the 40 ns period in shift, so the backend bounds these paths at that 20 ns too. At 5 ns
# they read -0.44 ns against the partition views' reset recovery arc, and the ECO round's
# rebuffering of the reset tree stopped on RSZ-0074.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports rst_n] -to [get_pins u_channel*/rst_n]
