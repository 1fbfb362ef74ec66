# usage: CHECK_NETLIST=STITCHED.v CHECK_CHAINS=CHAINS.txt tclsh scripts/checks/scan_shift.tcl
set check_name scan_shift
source [file join [file dirname [info script]] common.tcl]
set here [file dirname [file normalize [info script]]]
set dir [input CHECK_DIR build/checks/scan_shift]
set chain_count 16

# chain list, one line "chain K length N" for each chain, and # before a comment
set path [readable [input CHECK_CHAINS $results/scan_chains.txt]]
set channel [open $path]
set lengths {}
foreach line [split [read $channel] \n] {
  if {[string trim $line] eq "" || [string match #* [string trim $line]]} continue
  if {![regexp {^chain (\d+) length (\d+)$} [string trim $line] -> chain length] || $chain >= $chain_count || $length == 0} {
    cannot_run "unparsed line in $path: $line"
  }
  if {[dict exists $lengths $chain]} { cannot_run "chain $chain is listed twice in $path" }
  dict set lengths $chain $length
}
close $channel
if {[dict size $lengths] != $chain_count} { cannot_run "$path lists [dict size $lengths] chains, not $chain_count" }

set netlist [readable [input CHECK_NETLIST $dir/clapboard_stitched.v]]
set plusargs [lmap chain [lsort -integer [dict keys $lengths]] { format +length%d=%d $chain [dict get $lengths $chain] }]
set sources [concat [cell_models $dir/models] [list $netlist [readable $here/../../rtl/sim/fakeregfile_64x64.sv] $here/scan_shift_tb.sv]]
simulate $dir scan_shift_tb $sources $plusargs 3600
if {$check_passed + $check_failed != $chain_count} { cannot_run "expected $chain_count results from the testbench, see $dir/scan_shift_tb.log" }
finish
