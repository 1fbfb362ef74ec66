set sdc_mode shift
set clock_name scan_clk
set clock_period 10000
set scan_enable 1
array set input_budget {request 3000 dispatch 3000 completion 3000 reset 3000 scan 3000}
array set output_budget {request 3000 dispatch 3000 release 3000 scan 3000}

source [file join [file dirname [info script]] clapboard_common.sdc]
