# hold repair after global routing in two passes, sourced by route_pre.tcl.
#
# In run K one hold margin of 20 ps covered every endpoint, and the stage
# added about 5,200 hold buffers, 5,362 of the 7,401 in the database driving a
# scan input: a shift hop from a flop's QN straight into its chain neighbour's
# SI has about 12 ps of hold slack at the fast corner, the clock uncertainty
# and the hold time against one clock-to-Q, so a margin of 20 ps buffers
# nearly all of them. The cells pushed the pool's densest spot from 72.8% to
# 78.9% cover and detailed routing stopped converging. The margin is there for
# the gap between this estimate and the extracted design, and that gap lives
# in the clock tree above the group buffers, where the launch and capture
# clocks part: in run J the misses were paths between two node nets.
#
# So the first pass repairs setup and hold on every endpoint with
# GRT_SCAN_HOLD_SLACK_MARGIN, and the second repairs hold once more with
# GRT_HOLD_SLACK_MARGIN on every endpoint except the scan inputs whose chain
# neighbour hangs under the same clock group buffer. Those shift hops share
# the tree down to the group and part only in the last two levels. The second
# pass hides them with a hold-only false path, which is removed before the
# stage writes its database and SDC; the stage fails if the constraints
# differ afterwards. Sign-off times every hop at every corner as before.

source [file join [file dirname [info script]] scan_hops.tcl]

proc sta_pin_of {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "" || $pin eq "NULL"} {
    utl::error FLW 960 "hold passes: no timing pin $name"
  }
  return $pin
}

proc hold_buffer_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} { incr count }
  }
  return $count
}

proc sdc_exception_lines {path} {
  set count 0
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[regexp {^set_(false_path|multicycle_path|max_delay|min_delay)} $line]} { incr count }
  }
  close $file
  return $count
}

if {[info commands orfs_repair_timing_helper] eq ""} {
  rename repair_timing_helper orfs_repair_timing_helper
}

proc repair_timing_helper {args} {
  set block [ord::get_db_block]
  set margin $::env(GRT_HOLD_SLACK_MARGIN)
  set scan_margin $::env(GRT_SCAN_HOLD_SLACK_MARGIN)

  set before [hold_buffer_count]
  set ::env(HOLD_SLACK_MARGIN) $scan_margin
  orfs_repair_timing_helper {*}$args
  set first [hold_buffer_count]
  puts [format "Hold: pass 1, %s ps on every endpoint: %d hold buffers added" $scan_margin [expr {$first - $before}]]

  # The design rules once more, on the loads that the setup repair left, and
  # setup again on what that repair changed. In run P the setup repair here
  # sized place33947's load place33946 from BUFx3 to BUFx12f and gave it a
  # clone, after this stage's repair_design had run, and after routing
  # sign-off read 0.1035 ns at place33946/A. In run Q this second
  # repair_design found 93 violations and took the pins over the limit on the
  # estimate from 21 to none, at a cost of setup that the setup repair after
  # it made good (-22.0 to +23.6 ps), and none of run P's pins missed after
  # routing. The run record has the probes ("Slew after the setup repair at
  # global route, on run P's databases") and the run ("Run Q").
  set slew_before [sta::max_slew_violation_count]
  repair_design_helper
  puts [format "Slew: repair after the setup repair, %d pins over the limit before it, %d after" \
    $slew_before [sta::max_slew_violation_count]]
  report_worst_slack -max
  orfs_repair_timing_helper -setup
  puts "Slew: setup repaired again"
  report_worst_slack -max

  set local {}
  set hops 0
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
    incr hops
    set source [scan_source_of $si]
    if {$source eq ""} continue
    set group [clock_group_of $inst]
    if {$group ne "" && $group eq [clock_group_of $source]} { lappend local [sta_pin_of $si] }
  }
  puts [format "Hold: %d of %d scan hops stay under one clock group buffer" [llength $local] $hops]
  if {![llength $local]} {
    utl::error FLW 961 "hold passes: no scan hop under one clock group buffer; the tree's group buffers are not named clock_group_N"
  }

  set sdc_before [file join $::env(RESULTS_DIR) 5_1_grt.hold_before.sdc]
  set sdc_after [file join $::env(RESULTS_DIR) 5_1_grt.hold_after.sdc]
  write_sdc -no_timestamp $sdc_before
  set_false_path -hold -to $local
  set ::env(HOLD_SLACK_MARGIN) $margin
  orfs_repair_timing_helper -hold
  unset_path_exceptions -hold -to $local
  write_sdc -no_timestamp $sdc_after
  set second [hold_buffer_count]
  puts [format "Hold: pass 2, %s ps on the other endpoints: %d hold buffers added" $margin [expr {$second - $first}]]

  set lines_before [sdc_exception_lines $sdc_before]
  set lines_after [sdc_exception_lines $sdc_after]
  if {$lines_before != $lines_after} {
    utl::error FLW 962 "hold passes: the constraints hold $lines_after path exceptions after the second pass, against $lines_before before it"
  }
  puts "Hold: the second pass's false path is removed; $lines_after path exceptions as before"
  report_worst_slack -min
  set ::env(HOLD_SLACK_MARGIN) $margin
}
