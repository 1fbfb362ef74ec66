set sdc_mode func
set clock_name core_clk
set clock_period 1111
set scan_enable 0
array set input_budget {request 400 dispatch 400 completion 600 reset 400 scan 400}
array set output_budget {request 450 dispatch 450 release 500 scan 450}

source [file join [file dirname [info script]] clapboard_common.sdc]
