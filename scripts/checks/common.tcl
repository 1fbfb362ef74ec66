# shared by the checks in this folder, each of which sets check_name first
set check_passed 0
set check_failed 0
set results build/flow/results/asap7/clapboard/base

proc item {ok name value limit {note ""}} {
  global check_passed check_failed
  if {$ok} { incr check_passed } else { incr check_failed }
  puts [string trimright "[expr {$ok ? "PASS" : "FAIL"}] $name $value $limit $note"]
}

proc finish {} {
  global check_name check_passed check_failed
  if {$check_passed + $check_failed == 0} { cannot_run "no item was checked" }
  set verdict [expr {$check_failed ? "FAIL" : "PASS"}]
  puts "$check_name: $verdict ($check_passed within the limit, $check_failed over)"
  exit [expr {$check_failed ? 1 : 0}]
}

proc cannot_run {message} {
  global check_name
  puts "$check_name: ERROR cannot run: $message"
  exit 2
}

# CHECK_* environment variable or the default
proc input {name default} {
  global env
  return [expr {[info exists env($name)] && $env($name) ne "" ? $env($name) : $default}]
}

proc readable {path} {
  if {![file readable $path]} { cannot_run "$path is missing or unreadable" }
  return $path
}

proc kit {} {
  if {![info exists ::env(FLOW_HOME)]} { cannot_run "FLOW_HOME is not set" }
  return $::env(FLOW_HOME)/platforms/asap7
}

# SS_aged reads the SS views, and its SDC adds the aging derate
proc read_corner_liberty {corner} {
  set kit_lib [kit]/lib/NLDM
  set process [dict get {SS SS SS_aged SS TT TT FF FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
      read_liberty [readable $kit_lib/asap7sc7p5t_[format $group $vt $process]]
    }
  }
  read_liberty [readable $kit_lib/fakeregfile_64x64.lib]
}

# a .def is read with the kit's LEFs, anything else as a database
proc read_design {path} {
  readable $path
  if {[file extension $path] eq ".def"} {
    set lef [kit]/lef
    read_lef [readable $lef/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} { read_lef [readable $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef] }
    read_lef [readable $lef/fakeregfile_64x64.lef]
    read_def $path
  } else {
    read_db $path
  }
  if {[ord::get_db_block] eq "NULL"} { cannot_run "$path holds no block" }
}

# the mode's SDC as sign-off reads it, on a built tree
proc read_mode_sdc {mode corner} {
  set ::SIGNOFF_MODE $mode
  set ::SIGNOFF_CORNER $corner
  set ::clock_tree_built 1
  read_sdc [readable [input CHECK_SDC constraints/clapboard_$mode.sdc]]
  if {![llength [all_clocks]]} { cannot_run "the SDC of mode $mode defines no clock" }
  set_propagated_clock [all_clocks]
}

# the kit's cell models are RVT only; each flavour gets a renamed copy under
# dir. Their primitives are guarded, so the copies compile together. Taps,
# fill and decap come from the platform's empty modules.
proc cell_models {dir} {
  file mkdir $dir
  set models [glob -nocomplain [kit]/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v [kit]/verilog/stdcell/empty.v]
  if {[llength $models] != 6} { cannot_run "expected 6 cell model files in [kit]/verilog/stdcell, found [llength $models]" }
  set text ""
  foreach path [lsort $models] {
    set channel [open $path]
    append text [read $channel]
    close $channel
  }
  set files {}
  foreach flavour {R L SL} {
    set channel [open $dir/asap7_cells_$flavour.v w]
    puts $channel [regsub -all {_ASAP7_75t_R\M} $text _ASAP7_75t_$flavour]
    close $channel
    lappend files $dir/asap7_cells_$flavour.v
  }
  return $files
}

# compiles with Icarus and simulates with a time-out. Every PASS or FAIL
# line of the testbench becomes an item.
proc simulate {dir top sources plusargs timeout} {
  set log $dir/$top.log
  if {[catch {exec iverilog -g2012 -s $top -o $dir/$top.vvp {*}$sources >& $dir/$top.compile.log} message]} {
    cannot_run "iverilog failed, see $dir/$top.compile.log"
  }
  if {[catch {exec timeout $timeout vvp -n $dir/$top.vvp {*}$plusargs >& $log} message]} {
    cannot_run "vvp failed or timed out after $timeout s, see $log"
  }
  set channel [open $log]
  set output [read $channel]
  close $channel
  foreach line [split $output \n] {
    if {![regexp {^(PASS|FAIL) } $line]} continue
    if {![regexp {^(PASS|FAIL) (\S+) (\S+) (\S+) ?(.*)$} $line -> verdict name value limit note]} {
      cannot_run "unparsed line in $log: $line"
    }
    item [expr {$verdict eq "PASS"}] $name $value $limit $note
  }
}
