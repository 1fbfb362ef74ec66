#!/usr/bin/env tclsh
# usage: tclsh scripts/kit/kit_additions.tcl ?-aging D? ?-data PS? ?-clock PS? OUT_DIR ?LIBERTY ...?
# with no LIBERTY given, the ASAP7 views that the flow reads are capped

proc fail {message} {
    puts stderr "kit_additions: error: $message"
    exit 1
}

set aging 1.07
set data_cap 100
set clock_cap 60
while {[string match -* [lindex $argv 0]]} {
    set argv [lassign $argv option value]
    switch -- $option {
        -aging { set aging $value }
        -data { set data_cap $value }
        -clock { set clock_cap $value }
        default { fail "unknown option $option" }
    }
}
set argv [lassign $argv out_dir]
if {$out_dir eq ""} { fail "usage: kit_additions.tcl ?-aging D? ?-data PS? ?-clock PS? OUT_DIR ?LIBERTY ...?" }

foreach {name value} [list aging $aging data $data_cap clock $clock_cap] {
    if {![string is double -strict $value] || $value <= 0} { fail "-$name $value is not a positive number" }
}
if {$aging < 1} { fail "aging derate $aging is below 1, so aged cells would be faster than new ones" }
if {$clock_cap > $data_cap} { fail "clock cap $clock_cap ps is above the data cap $data_cap ps" }

# kit views
set libs $argv
if {![llength $libs]} {
    if {![info exists env(FLOW_HOME)]} { fail "FLOW_HOME is not set" }
    set kit_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach corner {SS TT FF} {
        foreach vt {LVT RVT SLVT} {
            lappend libs $kit_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
                $kit_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                $kit_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
                $kit_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
                $kit_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
                $kit_dir/asap7sc7p5t_DFFHQNH2V2X_${vt}_${corner}_nldm_FAKE.lib \
                $kit_dir/asap7sc7p5t_DFFHQNV2X_${vt}_${corner}_nldm_FAKE.lib
        }
    }
    lappend libs $kit_dir/fakeregfile_64x64.lib
}

# values below a cap are kept, but a cap above the library's own default_max_transition is refused, because it
# would raise a kit limit (usually a unit mix-up)
proc cap_liberty {source target data_cap clock_cap} {
    if {[catch {
        set channel [open $source rb]
        if {[string match *.gz $source]} { zlib push gunzip $channel }
        fconfigure $channel -encoding iso8859-1 -translation lf
        set text [read $channel]
        close $channel
    } message]} { fail "$source: cannot be read ($message)" }

    if {![regexp {time_unit\s*:\s*"?1(ps|ns)"?} $text -> unit]} { fail "$source: no time_unit of 1ps or 1ns" }
    set scale [expr {$unit eq "ns" ? 0.001 : 1}]
    set data_limit [expr {$data_cap * $scale}]
    set clock_limit [expr {$clock_cap * $scale}]
    if {[regexp {default_max_transition\s*:\s*([-+0-9.eE]+)} $text -> default] && $data_limit > $default} {
        fail "$source: a cap of $data_limit $unit would raise the kit's default_max_transition of $default $unit"
    }

    # pin, bus and bundle groups are tracked by brace depth, and a group with clock : true gives the clock cap to
    # every max_transition inside it (a clock pin without one gets one added)
    set lines [split $text \n]
    set depth 0
    set frames {}
    set data_lines {}
    set clock_lines {}
    set inserts {}
    foreach index [lsearch -all -regexp $lines {[{}]|max_transition|clock\s*:}] {
        set line [lindex $lines $index]
        if {[regexp {^\s*(default_)?max_transition\s*:\s*[-+0-9.eE]+\s*;} $line -> default]} {
            if {$default eq "" && [llength $frames]} {
                lappend owned([lindex $frames end 0]) $index
            } else {
                lappend data_lines $index
            }
            continue
        }
        if {[regexp {^\s*clock\s*:\s*"?true"?\s*;} $line]} {
            if {[llength $frames]} { set clocked([lindex $frames end 0]) $index }
            continue
        }
        set opens [regexp -all {\{} $line]
        if {$opens && [regexp {^\s*(pin|bus|bundle)\s*\(} $line]} {
            lappend frames [list $index [expr {$depth + 1}]]
            set owned($index) {}
            set clocked($index) ""
        }
        incr depth [expr {$opens - [regexp -all {\}} $line]}]
        if {$depth < 0} { fail "$source: unbalanced braces at line [expr {$index + 1}]" }
        while {[llength $frames] && $depth < [lindex $frames end 1]} {
            set start [lindex $frames end 0]
            set frames [lrange $frames 0 end-1]
            if {$clocked($start) ne ""} {
                lappend clock_lines {*}$owned($start)
                if {![llength $owned($start)]} { lappend inserts $clocked($start) }
            } elseif {[llength $frames]} {
                lappend owned([lindex $frames end 0]) {*}$owned($start)
            } else {
                lappend data_lines {*}$owned($start)
            }
        }
    }
    if {$depth != 0} { fail "$source: truncated ($depth groups left open at the end)" }
    if {![llength $data_lines] && ![llength $clock_lines]} { fail "$source: no max_transition found" }

    set changed 0
    foreach {indices limit} [list $data_lines $data_limit $clock_lines $clock_limit] {
        foreach index $indices {
            regexp {^(\s*\w+\s*:\s*)([-+0-9.eE]+)(.*)$} [lindex $lines $index] -> head value tail
            if {$value > $limit} {
                lset lines $index "$head[format %g $limit]$tail"
                incr changed
            }
        }
    }
    foreach index [lsort -integer -decreasing $inserts] {
        regexp {^(\s*)} [lindex $lines $index] -> indent
        set lines [linsert $lines [expr {$index + 1}] "${indent}max_transition : [format %g $clock_limit];"]
    }

    if {[catch {
        set channel [open $target.part wb]
        if {[string match *.gz $target]} { zlib push gzip $channel -level 6 }
        fconfigure $channel -encoding iso8859-1 -translation lf
        puts $channel "/* max_transition capped by scripts/kit/kit_additions.tcl */"
        puts -nonewline $channel [join $lines \n]
        close $channel
        file rename -force $target.part $target
    } message]} { fail "$target: cannot be written ($message)" }
    return [list [llength $data_lines] [llength $clock_lines] [llength $inserts] $changed]
}

file mkdir $out_dir/lib
foreach source $libs {
    if {![file readable $source]} { fail "$source: missing or unreadable" }
}
foreach source $libs {
    lassign [cap_liberty $source $out_dir/lib/[file tail $source] $data_cap $clock_cap] data clock added changed
    puts [format "%-52s %4d data %3d clock %2d added %4d lowered" [file tail $source] $data $clock $added $changed]
}

# flow variables
set aged_cell [expr {1.05 * $aging}]
set aged_macro [expr {1.10 * $aging}]
set fragment [open $out_dir/kit_additions.tcl.part w]
puts $fragment "# written by scripts/kit/kit_additions.tcl"
puts $fragment "set kit_lib_dir [list [file normalize $out_dir/lib]]"
puts $fragment "set kit_max_transition_data $data_cap"
puts $fragment "set kit_max_transition_clock $clock_cap"
puts $fragment "set kit_ocv_derate 0.05"
puts $fragment "set kit_macro_derate 0.10"
puts $fragment "set kit_aging_derate $aging"
puts $fragment "set kit_aged_cell_late_derate [format %.6g $aged_cell]"
puts $fragment "set kit_aged_macro_late_derate [format %.6g $aged_macro]"
puts $fragment "set kit_signal_layers {M1 M7}"
puts $fragment "set kit_clock_trunk_layers {M6 M7}"
close $fragment
file rename -force $out_dir/kit_additions.tcl.part $out_dir/kit_additions.tcl
puts "wrote $out_dir/kit_additions.tcl and [llength $libs] Liberty copies in $out_dir/lib"
