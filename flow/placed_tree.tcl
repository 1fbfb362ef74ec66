# procedures shared by the trees that the flow builds on the placed design:
# the clock tree (clock_tree.tcl) and the scan enable tree
# (scan_enable_tree.tcl). Items are lists {x y iterm}, in database units.

proc iterm_centre {iterm} {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    set box [[$iterm getInst] getBBox]
  } else {
    set box [$iterm getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc place_centred {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# splits items {x y iterm} into clusters of at most limit items, whose
# bounding box has a half perimeter of at most span (dbu), in proportion
proc clusters {items limit span} {
  set count [llength $items]
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count <= $limit && ($count == 1 || $width + $height <= $span)} { return [list $items] }
  set parts [expr {max(2, ($count + $limit - 1) / $limit)}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set cut [expr {max(1, ($count * ($parts / 2)) / $parts)}]
  return [concat [clusters [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
                 [clusters [lrange $sorted $cut end] $limit $span]]
}

proc centroid {items} {
  set sx 0
  set sy 0
  foreach item $items {
    set sx [expr {$sx + [lindex $item 0]}]
    set sy [expr {$sy + [lindex $item 1]}]
  }
  return [list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]]
}

