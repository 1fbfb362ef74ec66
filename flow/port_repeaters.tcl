# repeaters along the wires to distant output ports, sourced by cts_post.tcl
# before its repair.
#
# In run O seven scan_out ports and two dsp_data ports passed the 100 ps slew
# limit (up to 126 ps), each at the end of 72 to 125 um of wire from a buffer
# that the repair had already sized up to BUFx5 or BUFx6f. Such a wire is
# under REPAIR_MAX_WIRE, so the repair leaves it whole, and its resistance
# sets the slew at the port whatever the driver. A port farther than
# PORT_WIRE_MAX um from its driver gets ceil(distance / PORT_WIRE_MAX) - 1
# repeaters, evenly spaced along the line from the driver, each moved to the
# nearest point clear of the macros, and the repair that follows sizes every
# segment. In run P one repeater was placed on each port, and scan_out[12],
# 144 um from its driver, still passed the limit 72 um beyond its repeater
# (0.1001 ns); it now gets two.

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

    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int(ceil(double($distance) / $limit)) - 1}]
    set name [string map {[ _ ] _} [$bterm getName]]
    $driver disconnect
    set upstream $driver
    for {set k 1} {$k <= $count} {incr k} {
      # the evenly spaced point, or the nearest one clear of the macros
      # within 0.6 of a segment either way (for one repeater, 0.2 to 0.8 of
      # the line in steps of 0.05)
      set centre [expr {double($k) / ($count + 1)}]
      set step [expr {0.1 / ($count + 1)}]
      foreach offset {0 -1 1 -2 2 -3 3 -4 4 -5 5 -6 6} {
        set fraction [expr {$centre + $offset * $step}]
        set x [expr {round($x0 + $fraction * ($x1 - $x0))}]
        set y [expr {round($y0 + $fraction * ($y1 - $y0))}]
        if {![inside_any $x $y $boxes]} break
      }
      set suffix [expr {$k == 1 ? "" : "_$k"}]
      set repeater [odb::dbInst_create $block $master ${name}port_repeater$suffix]
      set driven [odb::dbNet_create $block ${name}port_repeater${suffix}_in]
      $upstream connect $driven
      [$repeater findITerm A] connect $driven
      set upstream [$repeater findITerm Y]
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      puts [format "Port repeater: %s, %.1f um from its driver, repeater %d of %d at (%.1f, %.1f)" \
        [$bterm getName] [expr {$distance / double($dbu)}] $k $count \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      incr added
    }
    $upstream connect $net
  }
  puts "Port repeaters: $added"
  return $added
}
