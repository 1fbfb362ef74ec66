# usage: CHECK_CORNER=SS CHECK_MODE=func openroad -exit -no_init scripts/checks/clock_slew.tcl
set check_name clock_slew
source [file join [file dirname [info script]] common.tcl]
set corner [input CHECK_CORNER SS]
set mode [input CHECK_MODE func]
set limit 60.0

if {[catch {
  read_corner_liberty $corner
  read_design [input CHECK_DB $results/6_final.odb]
  read_mode_sdc $mode $corner
  read_spef [readable [input CHECK_SPEF build/signoff/clapboard/parasitics/$corner.spef]]

  # the whole clock network: port, buffers, inverters, gates, muxes and the clock pins of flops and macros
  set sources {}
  foreach clock [all_clocks] { lappend sources {*}[get_property $clock sources] }
  set pins [get_fanout -from $sources -flat]
  if {[llength $pins] < 2} { cannot_run "the clock reaches no pin" }

  set worst_slew -1.0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} { cannot_run "no slew at [get_full_name $pin]" }
    if {$slew > $worst_slew} {
      set worst_slew $slew
      set worst_pin [get_full_name $pin]
    }
  }
} message]} {
  cannot_run $message
}

item [expr {$worst_slew <= $limit}] $check_name/$corner/$mode [format %.1fps $worst_slew] [format %.0fps $limit] \
  "(worst of [llength $pins] pins at $worst_pin)"
finish
