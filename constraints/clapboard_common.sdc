set_units -time ps -capacitance fF

# mode and corner
foreach name {SIGNOFF_MODE SIGNOFF_CORNER} {
    set signoff_vars($name) ""
    if {[info exists ::$name]} {
        set signoff_vars($name) [set ::$name]
    } elseif {[info exists ::env($name)]} {
        set signoff_vars($name) $::env($name)
    }
}
if {$signoff_vars(SIGNOFF_MODE) ni [list "" $sdc_mode]} {
    error "the SDC of mode $sdc_mode was read for mode $signoff_vars(SIGNOFF_MODE)"
}
set sdc_corner $signoff_vars(SIGNOFF_CORNER)

# clocks
create_clock -name $clock_name -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks $clock_name]
set_clock_uncertainty -hold 8 [get_clocks $clock_name]
set_max_transition 60 -clock_path [get_clocks $clock_name]
# OpenSTA holds -clock_path limits only on ideal clocks, so the clock port gets its own
set_max_transition 60 [get_ports clk]

# the flow may set SDC_SCAN_EN_FREE to leave scan_en free, so that shift paths get hold repair along with the rest
if {![info exists ::env(SDC_SCAN_EN_FREE)] || !$::env(SDC_SCAN_EN_FREE)} {
    # scan_en is static within a mode: the scan muxes pass functional data in func and capture, the chains in shift
    set_case_analysis $scan_enable [get_ports scan_en]
}

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# design rules
set_max_transition 100 [current_design]
set_max_fanout 24 [current_design]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set macro_cells [get_lib_cells -quiet */fakeregfile_64x64]
if {$sdc_corner eq "SS_aged"} {
    # aging adds 7% to every late cell delay on top of the on-chip variation
    set_timing_derate -late -cell_delay [expr {1.05 * 1.07}]
    set macro_late [expr {1.10 * 1.07}]
} else {
    set_timing_derate -late -cell_delay 1.05
    set macro_late 1.10
}
if {[llength $macro_cells]} {
    # the register file has only a typical view, so it takes 10% each way
    set_timing_derate -early -cell_delay 0.90 $macro_cells
    set_timing_derate -late -cell_delay $macro_late $macro_cells
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

# request interface
set request_inputs [get_ports {req_valid* req_data*}]
set_input_delay {*}$outside -min 0 $request_inputs
set_input_delay {*}$outside -max $input_budget(request) $request_inputs
set_output_delay {*}$outside -min 0 [get_ports req_ready*]
set_output_delay {*}$outside -max $output_budget(request) [get_ports req_ready*]

# dispatch interface
set_input_delay {*}$outside -min 0 [get_ports dsp_ready*]
set_input_delay {*}$outside -max $input_budget(dispatch) [get_ports dsp_ready*]
set dispatch_outputs [get_ports {dsp_valid* dsp_data*}]
set_output_delay {*}$outside -min 0 $dispatch_outputs
set_output_delay {*}$outside -max $output_budget(dispatch) $dispatch_outputs

# completion interface
set completion_inputs [get_ports {cpl_valid* cpl_tag*}]
set_input_delay {*}$outside -min 0 $completion_inputs
set_input_delay {*}$outside -max $input_budget(completion) $completion_inputs

# release interface
set release_outputs [get_ports {rel_valid* rel_data*}]
set_output_delay {*}$outside -min 0 $release_outputs
set_output_delay {*}$outside -max $output_budget(release) $release_outputs

# reset
set_input_delay {*}$outside -min 0 [get_ports rst_n]
set_input_delay {*}$outside -max $input_budget(reset) [get_ports rst_n]

# scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 $scan_inputs
set_input_delay {*}$outside -max $input_budget(scan) $scan_inputs
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_output_delay {*}$outside -max $output_budget(scan) [get_ports scan_out*]
