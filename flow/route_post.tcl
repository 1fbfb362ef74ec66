# POST_GLOBAL_ROUTE_TCL: the design rules once more on the stage's last
# estimate, then the clock trunk nets' guides (clock_guides.tcl).
#
# The stage's repairs end with setup and hold repair, and the flow then
# legalises the cells they added and routes the changed nets again. Nothing
# repaired slew after that. Run Q's global-route database, estimated on its
# own stored routes, had 23 pins over the slew limit, up to 140.0 ps at
# _104727_/B; 12 of the 18 pins that sign-off read over the limit at SS_aged
# after routing were among the pins that this estimate had over the 80 ps
# target of the repairs, and none of them had been repaired (the run record,
# "Slew at the end of run Q's global route"). So repair_design runs here on
# the stage's final routes, with the stage's slew margin, and the cells that
# it adds or resizes are legalised and their nets routed again, as after the
# stage's own repairs.

proc route_post_slew_count {} {
  return [sta::max_slew_violation_count]
}

# Nets whose wire, not their driver, sets the slew at their loads (clock nets
# aside, which the tree step builds). For each net, d is what its wire adds
# to the slew on this estimate: the square root of the difference of the
# squares of its worst load's slew and its driver's slew s. On run Q's routed
# design, sign-off's extraction added more than d, and the more the more
# loads a net had. For the nets with d over 30 ps, the 99th percentile and the
# largest of the ratio were 1.21 and 1.21 with one load, 1.22 and 1.22 with
# two, 1.46 and 1.46 with three or four, 1.53 and 1.63 with five to eight and
# 1.69 and 1.99 with more. Two of the six nets that sign-off read over the
# limit had passed here at 73.0 and 77.6 ps, with ten and eleven loads (the
# run record, "Slew at the end of run Q's global route").
#
# GRT_WIRE_SLEW_FACTORS pairs a largest load count with a factor f. A net is
# listed when the square root of s^2 + (f * d)^2 is over the limit, and gets
# the slew margin that keeps it under the limit on the same terms: with s as
# it is, the estimate's slew at the loads may be at most the square root of
# s^2 + (limit^2 - s^2) / f^2.
proc route_post_factor {loads} {
  foreach {most factor} $::env(GRT_WIRE_SLEW_FACTORS) {
    if {$loads <= $most} { return $factor }
  }
  utl::error FLW 977 "final slew repair: GRT_WIRE_SLEW_FACTORS has no factor for $loads loads"
}

proc route_post_wire_nets {} {
  set limit $::route_post_limit
  set nets {}
  foreach net [get_nets -hierarchical *] {
    set driver ""
    set worst 0
    set loads 0
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {$slew eq ""} continue
      set direction [get_property $pin direction]
      if {$direction eq "output"} {
        if {[sta::is_clock $pin]} { set driver ""; break }
        set driver $slew
      } elseif {$direction eq "input"} {
        incr loads
        if {$slew > $worst} { set worst $slew }
      }
    }
    if {$driver eq "" || $worst <= $driver || $driver >= $limit} continue
    set factor [route_post_factor $loads]
    set wire [expr {sqrt($worst * $worst - $driver * $driver)}]
    if {sqrt($driver * $driver + $factor * $factor * $wire * $wire) > $limit} {
      set target [expr {sqrt($driver * $driver + ($limit * $limit - $driver * $driver) / ($factor * $factor))}]
      lappend nets [list $net [expr {100.0 * (1.0 - $target / $limit)}]]
    }
  }
  return $nets
}

# a round: the design rules with the stage's margin, the nets that the wire
# dominates with their own margins, then legalisation and a new route of the
# changed nets, as after the stage's own repairs
proc route_post_round {round} {
  repair_design_helper
  set wire_nets [route_post_wire_nets]
  set cells_before [llength [[ord::get_db_block] getInsts]]
  suppress_message RSZ 34
  suppress_message RSZ 39
  suppress_message RSZ 55
  set margins {}
  foreach item $wire_nets {
    lassign $item net margin
    lappend margins $margin
    rsz::repair_net_cmd $net 0 $margin 0
  }
  unsuppress_message RSZ 34
  unsuppress_message RSZ 39
  unsuppress_message RSZ 55
  puts [format "Slew: round %d, %d nets whose wire would reach the limit (factors %s), margins of %.0f to %.0f%%; %d cells added" \
    $round [llength $wire_nets] $::env(GRT_WIRE_SLEW_FACTORS) \
    [expr {[llength $margins] ? [tcl::mathfunc::min {*}$margins] : 0}] \
    [expr {[llength $margins] ? [tcl::mathfunc::max {*}$margins] : 0}] \
    [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]]
  log_cmd global_route -start_incremental
  log_cmd detailed_placement
  log_cmd global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_final_repair_$round.rpt
  log_cmd estimate_parasitics -global_routing
  set listed [llength [route_post_wire_nets]]
  set over [route_post_slew_count]
  puts [format "Slew: round %d, on the routes after legalisation %d nets listed and %d pins over the limit" $round $listed $over]
  report_worst_slack -max
  report_worst_slack -min
  return [expr {$listed + $over}]
}

set ::route_post_limit [sta::time_sta_ui [expr {$::env(GRT_SLEW_LIMIT_NS) * 1e-9}]]
puts [format "Slew: limit %.1f in the constraints' time unit" $::route_post_limit]
log_cmd estimate_parasitics -global_routing
puts [format "Slew: %d pins over the limit and %d nets listed on the stage's final routes" \
  [route_post_slew_count] [llength [route_post_wire_nets]]]
report_worst_slack -max
report_worst_slack -min
# One round. On a copy of run Q's global-route database it added 347 cells
# for 353 listed nets and left 5 listed and no pin over the limit, at a cost
# of 4.4 ps of setup on this estimate (-22.5 to -27.0 ps); a second round
# added 24 cells and took setup to -51.8 ps.
route_post_round 1
check_placement -verbose

source [file join [file dirname [info script]] clock_guides.tcl]
