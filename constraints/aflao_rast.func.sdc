set mode func
set constraints [file dirname [info script]]
source [file join $constraints aflao_rast.clock.sdc]

# functional mode: test control held inactive
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports mbist_mode]

# held BIST mode
# test_control loads the mbist_mode pin into its held register only while the block is in
# reset (integration notes, Reset and mode sequencing), so in this mode, with the pin at 0, the register
# holds 0 from the first edge in reset on (tests/cases/mode_proofs, make mode-proofs). Each
# partition's own func constraints hold the same signal at its mbist_mode pin at 0. The
# register's output is held here too, so that flat timing does not time the mode select as a
# one-cycle path that no partition constraint gives it.
set held_mode [get_pins u_test_control/mbist_mode_held*/Q]
if {[llength $held_mode] != 1} {
  error "aflao_rast.func.sdc: [llength $held_mode] pins match the held BIST mode register's output"
}
set_case_analysis 0 $held_mode

source [file join $constraints aflao_rast.ports.sdc]
