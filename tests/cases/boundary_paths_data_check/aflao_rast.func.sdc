# the functional constraints with a data check on the readout credit, which the path reading does not know
source [file join [file dirname [info script]] .. .. .. constraints aflao_rast.func.sdc]
set_data_check -from [get_pins u_channel2/clk] -to [get_pins u_channel2/rd_credit] -setup 1.0
