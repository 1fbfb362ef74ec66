# usage: tclsh scripts/checks/four_state.tcl
set check_name four_state
source [file join [file dirname [info script]] common.tcl]
set here [file dirname [file normalize [info script]]]
set dir [input CHECK_DIR build/checks/four_state]

# the flow's netlist, or its first synthesis result before that. Icarus
# cannot read the RTL (it takes no variable index into a packed array in a
# loop), so the netlist is the only model simulated here.
set netlist [input CHECK_NETLIST [expr {[file exists $results/1_synth.v] ? "$results/1_synth.v" : "$results/1_2_yosys.v"}]]
set sources [list [readable $netlist] [readable $here/../../rtl/sim/fakeregfile_64x64.sv] $here/four_state_tb.sv]

simulate $dir four_state_tb [concat [cell_models $dir/models] $sources] {} 3600
if {$check_passed + $check_failed != 4} { cannot_run "expected 4 results from the testbench, see $dir/four_state_tb.log" }
finish
