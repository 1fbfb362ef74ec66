# repeaters halfway along the wires to distant output ports, sourced by
# cts_post.tcl before its repair.
#
# In run O seven scan_out ports and two dsp_data ports passed the 100 ps slew
# limit (up to 126 ps), each at the end of 72 to 125 um of wire from a buffer
# that the repair had already sized up to BUFx5 or BUFx6f. Such a wire is
# under REPAIR_MAX_WIRE, so the repair leaves it whole, and its resistance
# sets the slew at the port whatever the driver. A port farther than
# PORT_WIRE_MAX um from its driver gets a repeater at the midpoint, or the
# nearest point along the line clear of the macros, and the repair that
# follows sizes both halves.

proc macro_boxes {block halo} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  return $boxes
}

proc inside_any {x y boxes} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
  }
  return 0
}

proc add_port_repeaters {block db limit_um master_name} {
  set dbu [$block getDefUnits]
  set limit [expr {$limit_um * $dbu}]
  set master [$db findMaster $master_name]
  set boxes [macro_boxes $block [expr {2 * $dbu}]]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} continue
    set driver [lindex $iterms 0]
    if {![$driver isOutputSignal]} continue
    lassign [$driver getAvgXY] ok x0 y0
    if {!$ok} { lassign [[$driver getInst] getLocation] x0 y0 }
    set box [$bterm getBBox]
    set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
    set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
    if {abs($x1 - $x0) + abs($y1 - $y0) <= $limit} continue

    foreach fraction {0.5 0.45 0.55 0.4 0.6 0.35 0.65 0.3 0.7 0.25 0.75 0.2 0.8} {
      set x [expr {round($x0 + $fraction * ($x1 - $x0))}]
      set y [expr {round($y0 + $fraction * ($y1 - $y0))}]
      if {![inside_any $x $y $boxes]} break
    }

    set name [string map {[ _ ] _} [$bterm getName]]
    set repeater [odb::dbInst_create $block $master ${name}port_repeater]
    set driven [odb::dbNet_create $block ${name}port_repeater_in]
    $driver disconnect
    $driver connect $driven
    [$repeater findITerm A] connect $driven
    [$repeater findITerm Y] connect $net
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    puts [format "Port repeater: %s, %.1f um from its driver, repeater at (%.1f, %.1f)" [$bterm getName] \
      [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr added
  }
  puts "Port repeaters: $added"
  return $added
}
