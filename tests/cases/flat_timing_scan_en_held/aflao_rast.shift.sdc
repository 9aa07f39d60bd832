# the shift mode as it stood before scan_en was timed: scan_en held at 1
set constraints [file join [file dirname [info script]] .. .. .. constraints]
source [file join $constraints aflao_rast.shift.sdc]
set_case_analysis 1 [get_ports scan_en]
