source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

write_def $::env(RESULTS_DIR)/3_place.def

# area
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set areas [dict create cells 0.0 taps 0.0 macros 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict set areas taps [expr {[dict get $areas taps] + $area}]
  } else {
    dict set areas cells [expr {[dict get $areas cells] + $area}]
  }
}

# violating paths by the units they start and end in, so that the RTL can be
# mended where the logic is too deep. Path ends are read before any other
# timing query, which would free them. Scan inputs repeat their flop's D path
# until the chains are stitched, so they are counted apart.
proc unit {pin} {
  set name [get_full_name $pin]
  if {[regexp {^\\?(u_[A-Za-z0-9_]+)} $name -> unit]} { return $unit }
  if {[get_property $pin is_port]} { return "port" }
  return "top"
}
set routes {}
set violating {}
set worst {}
set scan_inputs 0
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[string match */SI [get_full_name $end]]} {
    incr scan_inputs
    continue
  }
  dict incr routes "[unit $start] -> [unit $end]"
  lappend violating [get_property $path slack]
}
set tns [tcl::mathop::+ 0.0 {*}$violating]

# the worst paths, met or not
foreach path [find_timing_paths -path_delay max -group_path_count 80 -endpoint_path_count 1] {
  set end [get_full_name [get_property $path endpoint]]
  if {[string match */SI $end]} continue
  lappend worst [list [get_property $path slack] [get_full_name [get_property $path startpoint]] $end]
}
set worst [lsort -real -index 0 $worst]
set wns [lindex $worst 0 0]
report_worst_slack -max -digits 1
report_tns -max -digits 1

set report [open $::env(REPORTS_DIR)/3_place_summary.rpt w]
foreach channel [list stdout $report] {
  puts $channel [format "core %.1f um2, cells %.1f, taps %.1f, macros %.1f um2" $core_area \
    [dict get $areas cells] [dict get $areas taps] [dict get $areas macros]]
  puts $channel [format "utilization %.1f%% (cells and macros), %.1f%% with taps" \
    [expr {100 * ([dict get $areas cells] + [dict get $areas macros]) / $core_area}] \
    [expr {100 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]]
  puts $channel [format "setup wns %.1f ps, tns %.1f ps, %d violating endpoints and %d scan inputs" \
    $wns $tns [llength $violating] $scan_inputs]
  puts $channel [format "hold wns %.1f ps" [worst_slack -min]]
  puts $channel "\nviolating endpoints by unit"
  foreach {route count} [lsort -stride 2 -index 1 -integer -decreasing $routes] {
    puts $channel [format "  %6d  %s" $count $route]
  }
  puts $channel "\nworst paths"
  foreach path [lrange $worst 0 39] { puts $channel [format "  %8.1f  %s -> %s" {*}$path] }
}
close $report

report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 \
  > $::env(REPORTS_DIR)/3_place_paths.rpt

# pictures: the layout as OpenROAD draws it, and the flops coloured by unit
# (synthesis names only the flops)
save_image -resolution [expr {[ord::dbu_to_microns [[$block getDieArea] dy]] / 1200.0}] \
  $::env(REPORTS_DIR)/3_place_layout.png

set colours {
  u_dispatch.u_wait_pool* #2ca02c u_dispatch* #98df8a u_scoreboard* #1f77b4 u_ingress* #d62728
  u_retire* #ff7f0e u_reset* #9467bd
}
set die [$block getDieArea]
set scale 8.0
set height [ord::dbu_to_microns [$die yMax]]
set svg [open $::env(REPORTS_DIR)/3_place_units.svg w]
puts $svg [format {<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d">} \
  [expr {round($scale * [ord::dbu_to_microns [$die xMax]])}] [expr {round($scale * $height) + 40}]]
puts $svg {<rect width="100%" height="100%" fill="white"/>}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set name [$inst getName]
  set fill #c7c7c7
  foreach {pattern colour} $colours {
    if {[string match $pattern $name]} { set fill $colour; break }
  }
  if {[[$inst getMaster] isBlock]} { set fill #404040 }
  puts $svg [format {<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s"/>} \
    [expr {$scale * [ord::dbu_to_microns [$box xMin]]}] \
    [expr {$scale * ($height - [ord::dbu_to_microns [$box yMax]])}] \
    [expr {$scale * [ord::dbu_to_microns [$box getDX]]}] [expr {$scale * [ord::dbu_to_microns [$box getDY]]}] $fill]
}
set x 10
foreach {pattern colour} [concat $colours {"other cells" #c7c7c7 macros #404040}] {
  set label [string trimright $pattern *]
  puts $svg [format {<rect x="%d" y="%d" width="14" height="14" fill="%s"/><text x="%d" y="%d" font-family="DejaVu Sans" font-size="14">%s</text>} \
    $x [expr {round($scale * $height) + 14}] $colour [expr {$x + 18}] [expr {round($scale * $height) + 26}] $label]
  incr x [expr {40 + 9 * [string length $label]}]
}
puts $svg "</svg>"
close $svg
exec convert $::env(REPORTS_DIR)/3_place_units.svg $::env(REPORTS_DIR)/3_place_units.png
