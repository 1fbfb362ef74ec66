#!/usr/bin/env tclsh
# usage: tclsh scripts/kit/test_kit_additions.tcl ?OUT_DIR?
# every bad input must stop kit_additions.tcl with its own message

set here [file dirname [file normalize [info script]]]
set script $here/kit_additions.tcl
set cases [file normalize $here/../../tests/cases]
set out [expr {[llength $argv] ? [lindex $argv 0] : "build/kit/test"}]
if {![info exists env(FLOW_HOME)]} {
    puts stderr "test_kit_additions: FLOW_HOME is not set"
    exit 1
}
set kit $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set passed 0
set failed 0

proc expect {name code pattern args} {
    global script passed failed
    set status [catch {exec tclsh $script {*}$args 2>@1} output options]
    set exit [expr {$status ? [lindex [dict get $options -errorcode] 2] : 0}]
    if {$exit eq $code && [regexp -- $pattern $output]} {
        puts "pass: $name"
        incr passed
    } else {
        puts "FAIL: $name (exit $exit, expected $code and /$pattern/)\n$output"
        incr failed
    }
}

expect macro_view 0 {fakeregfile_64x64.lib +1 data +0 clock +2 added +1 lowered} $out $kit/fakeregfile_64x64.lib
expect truncated 1 {kit_truncated.lib: truncated} $out $cases/kit_truncated.lib
expect no_max_transition 1 {kit_no_max_transition.lib: no max_transition found} $out $cases/kit_no_max_transition.lib
expect tight_default 1 {kit_tight_default.lib: a cap of 100 ps would raise} $out $cases/kit_tight_default.lib
expect corrupt_gzip 1 {kit_corrupt.lib.gz: cannot be read} $out $cases/kit_corrupt.lib.gz
expect missing 1 {kit_missing.lib: missing or unreadable} $out $cases/kit_missing.lib
expect aging_below_one 1 {aging derate 0.95 is below 1} -aging 0.95 $out $kit/fakeregfile_64x64.lib
expect clock_above_data 1 {clock cap 120 ps is above the data cap} -clock 120 $out $kit/fakeregfile_64x64.lib

puts "kit_additions: $passed passed, $failed failed"
exit [expr {$failed > 0}]
