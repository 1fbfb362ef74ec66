# the platform's wire parasitics with the capacitance scaled by
# RC_CAPACITANCE_SCALE, for the estimates that the repairs after the tree and
# after global routing work from
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $channel] \n] {
  if {![regexp {^\s*set_(layer|wire)_rc\s} $line]} continue
  set words [regexp -all -inline {\S+} $line]
  set index [lsearch $words -capacitance]
  if {$index >= 0} {
    incr index
    lset words $index [expr {[lindex $words $index] * $::env(RC_CAPACITANCE_SCALE)}]
  }
  {*}$words
}
close $channel
