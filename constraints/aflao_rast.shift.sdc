set mode shift
set constraints [file dirname [info script]]
source [file join $constraints aflao_rast.clock.sdc]

# scan test at the 40 ns shift period
# test_mode is static for the whole scan test: it is set before the first shift, bypasses
# the reset synchronizer and holds the clock gates open, and it does not change between
# shift and capture, so it stays on case analysis.
set_case_analysis 1 [get_ports test_mode]
# scan_en is left free, so that both the shift paths (scan_in and each flop's Q into the
# next SI) and the capture paths are timed at the shift period, and the scan-enable
# network itself is timed into every scan flop: the capture after the last shift needs
# it settled within one shift cycle.

source [file join $constraints aflao_rast.ports.sdc]
