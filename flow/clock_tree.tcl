# the clock tree, built by this script on the placed design.
#
#   clk pin -> root buffer beside it -> trunk repeaters, the last one at
#   the centre point -> centre buffers -> nodes -> group buffers
#   -> leaf buffers -> free sinks
#                   -> clock gates  -> gated flops
#
# Free sinks are the flops' and the macros' clock pins on the port's net. A
# pool entry's flops lie over most of the north-east quadrant, so its clock
# gate is cloned for each cluster of them, and each clone drives its cluster
# as a leaf buffer would. Every sink thus sits behind the same cells,
# and behind the pads that cts_post.tcl puts in front of the early nodes.
# Leaves and groups are made by splitting their loads along the longer side
# of the loads' bounding box, in proportion, until each holds at most its
# limit. Each buffer or gate sits at the middle of its loads.
#
# Variables: CTS_ROOT_CELL, CTS_NODE_CELL, CTS_TREE_CELL, CTS_LEAF_CELL, CTS_MACRO_LEAF_CELL,
# CTS_LEAF_SINKS, CTS_GATED_LEAF_SINKS, CTS_LEAF_SPAN, CTS_GATED_LEAF_SPAN, CTS_GROUP_LOADS,
# CTS_NODES, CTS_CENTRES, CTS_TRUNK_REPEATERS, CTS_TRUNK_STRAP_CLEARANCE.
set block [ord::get_db_block]
set db [ord::get_db]
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} { utl::error FLW 950 "no cell $name" }
  return $found
}
set root_cell [master $::env(CTS_ROOT_CELL)]
set tree_cell [master $::env(CTS_TREE_CELL)]
set node_cell [master $::env(CTS_NODE_CELL)]
set leaf_cell [master $::env(CTS_LEAF_CELL)]
set macro_leaf_cell [master $::env(CTS_MACRO_LEAF_CELL)]

source [file join [file dirname [info script]] placed_tree.tcl]

# a buffer centred at x y (dbu) driving a new net of its name; its input is
# connected to in_net, or left for the level above when in_net is NULL
set ::clock_cells 0
proc clock_buffer {master name x y in_net} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  if {$in_net ne "NULL"} { [$inst findITerm A] connect $in_net }
  [$inst findITerm Y] connect $net
  place_centred $inst $x $y
  incr ::clock_cells
  return $inst
}

# the trunk rule's nets (root to nodes) reach their buffers' pins from M6,
# whose power straps run across the core in pairs. In a route of the tree
# with the quarter top, trunk repeater 1 stood 42 nm above a VDD strap; its
# input's via to M6 came 16 nm from the strap, and that one spacing marker
# outlived the router's 30 rounds. In runs M and N every such buffer stood at
# least 312 nm clear of a strap or right under one. So each of these buffers
# is moved off the strap pairs by CTS_TRUNK_STRAP_CLEARANCE um, to the nearer
# side, before legalisation, which moves a cell a row or two.
set ::m6_straps {}
foreach supply {VDD VSS} {
  set supply_net [$block findNet $supply]
  if {$supply_net eq "NULL"} { utl::error FLW 954 "no supply net $supply for the trunk's strap clearance" }
  foreach swire [$supply_net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
      lappend ::m6_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
if {![llength $::m6_straps]} { utl::error FLW 955 "no M6 power straps found for the trunk's strap clearance" }
proc keep_off_straps {inst} {
  set clearance [ord::microns_to_dbu $::env(CTS_TRUNK_STRAP_CLEARANCE)]
  set core [[ord::get_db_block] getCoreArea]
  set height [[$inst getMaster] getHeight]
  for {set pass 0} {$pass < 8} {incr pass} {
    set box [$inst getBBox]
    set moved 0
    foreach strap $::m6_straps {
      lassign $strap sx0 sy0 sx1 sy1
      if {[$box xMax] <= $sx0 || [$box xMin] >= $sx1} continue
      if {[$box yMax] + $clearance <= $sy0 || [$box yMin] - $clearance >= $sy1} continue
      set below [expr {$sy0 - $clearance - $height}]
      set above [expr {$sy1 + $clearance}]
      set y [expr {abs([$box yMin] - $below) <= abs([$box yMin] - $above) ? $below : $above}]
      if {$y < [$core yMin]} { set y $above }
      if {$y + $height > [$core yMax]} { set y $below }
      $inst setLocation [$box xMin] [expr {int($y)}]
      set moved 1
      break
    }
    if {!$moved} return
  }
  utl::error FLW 956 "[$inst getName] finds no place clear of the M6 straps"
}

# one buffer for each cluster of loads, at its middle; returns the buffers'
# inputs as items for the level above
proc distribute {items limit master prefix {span 1e12}} {
  set index 0
  set inputs {}
  foreach cluster [clusters $items $limit $span] {
    lassign [centroid $cluster] x y
    set buffer [clock_buffer $master ${prefix}_$index $x $y NULL]
    set net [[$buffer findITerm Y] getNet]
    foreach item $cluster {
      set iterm [lindex $item 2]
      $iterm disconnect
      $iterm connect $net
    }
    lappend inputs [concat [iterm_centre [$buffer findITerm A]] [$buffer findITerm A]]
    incr index
  }
  return $inputs
}

# sinks of the port's net: clock gates apart, everything else free
set gates {}
set free {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gates [$iterm getInst]
  } else {
    lappend free [concat [iterm_centre $iterm] $iterm]
  }
}
puts "Clock: [llength $free] free sinks and [llength $gates] clock gates on [$port_net getName]"

# clock gates: each gate is cloned once for each cluster of its flops, and
# drives that cluster itself, so that a gate stands where a free leaf buffer
# stands. The enable then runs to every clone as a signal, and the clock
# stays local.
set leaf_span [ord::microns_to_dbu $::env(CTS_LEAF_SPAN)]
set gated_leaf_span [ord::microns_to_dbu $::env(CTS_GATED_LEAF_SPAN)]
set gate_leaves {}
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set items {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} { lappend items [concat [iterm_centre $iterm] $iterm] }
  }
  if {![llength $items]} { utl::error FLW 951 "clock gate [$gate getName] drives nothing" }
  set index 0
  foreach cluster [clusters $items $::env(CTS_GATED_LEAF_SINKS) $gated_leaf_span] {
    set cell $gate
    if {$index} {
      set cell [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$index]
      set net [odb::dbNet_create $block [$gated_net getName]_clone_$index]
      foreach pin {ENA SE} { [$cell findITerm $pin] connect [[$gate findITerm $pin] getNet] }
      [$cell findITerm GCLK] connect $net
      foreach item $cluster {
        [lindex $item 2] disconnect
        [lindex $item 2] connect $net
      }
    }
    lassign [centroid $cluster] x y
    place_centred $cell $x $y
    [$cell findITerm CLK] disconnect
    lappend gate_leaves [concat [iterm_centre [$cell findITerm CLK]] [$cell findITerm CLK]]
    incr index
  }
}
puts "Clock: [llength $gates] clock gates in [llength $gate_leaves] clones"

# free sinks: leaves, then groups of leaves. A macro clock pin, of 25 fF,
# has a leaf of its own.
set macro_pins {}
set flops {}
foreach item $free {
  if {[[[[lindex $item 2] getInst] getMaster] isBlock]} { lappend macro_pins $item } else { lappend flops $item }
}
set leaves [distribute $flops $::env(CTS_LEAF_SINKS) $leaf_cell clock_leaf $leaf_span]
foreach item $macro_pins {
  regsub -all {[^A-Za-z0-9]+} "[[[lindex $item 2] getInst] getName]_[[[lindex $item 2] getMTerm] getName]" _ name
  lappend leaves {*}[distribute [list $item] 1 $macro_leaf_cell clock_[string trim $name _]_leaf]
}
set groups [distribute [concat $leaves $gate_leaves] $::env(CTS_GROUP_LOADS) $tree_cell clock_group]
puts "Clock: [llength $leaves] free leaves and [llength $gate_leaves] gates in [llength $groups] groups"

# the centre buffers drive the nodes, and each node drives its share of the
# groups. The shares are made by halving in equal counts, since the pool
# crowds the north-east. Each centre buffer drives the nodes of one quarter
# (CTS_CENTRES of them, siblings in the halving): in run J one centre buffer
# drove all eight nodes, 61 fF, and left 87.7 ps of slew at the far node.
proc halves {items} { return [clusters $items [expr {([llength $items] + 1) / 2}] 1e18] }
set shares [list $groups]
while {[llength $shares] < $::env(CTS_NODES)} {
  set split {}
  foreach share $shares { lappend split {*}[halves $share] }
  set shares $split
}
set nodes_per_centre [expr {[llength $shares] / $::env(CTS_CENTRES)}]
if {$nodes_per_centre * $::env(CTS_CENTRES) != [llength $shares]} {
  utl::error FLW 952 "[llength $shares] nodes do not divide among $::env(CTS_CENTRES) centre buffers"
}

# the centre point is the middle of the nodes' span rather than the groups'
# centroid, which the pool pulls north-east. The last trunk repeater sits
# there and drives the centre buffers, and each centre buffer sits in the
# middle of its own nodes' span. In run L the four centre buffers sat
# together at the centre point, and the far node of the west quarter,
# 105 um away, saw 73.7 ps of slew (limit 60 ps); on run L's tree-step
# database, the placement estimate gave 70.5 ps there, and 35.6 ps with the
# centre buffers moved to their quarters, with the worst centre input at
# 50.7 ps.
proc span_middle {xs ys} {
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}
set node_xs {}
set node_ys {}
foreach share $shares {
  lassign [centroid $share] x y
  lappend node_xs $x
  lappend node_ys $y
}
lassign [span_middle $node_xs $node_ys] centre_x centre_y

# root and trunk: the port's net now drives the root buffer alone
proc output_net {inst} { return [[$inst findITerm Y] getNet] }
set pin_box [lindex [[lindex [$clock_port getBPins] 0] getBoxes] 0]
set x [expr {[$pin_box xMax] + [$root_cell getWidth]}]
set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set net [output_net [clock_buffer $root_cell clock_root $x $y $port_net]]
keep_off_straps [$block findInst clock_root]
set repeaters $::env(CTS_TRUNK_REPEATERS)
if {$repeaters < 1} { utl::error FLW 953 "CTS_TRUNK_REPEATERS is $repeaters; the last repeater drives the centre buffers" }
for {set step 1} {$step <= $repeaters} {incr step} {
  set fraction [expr {double($step) / $repeaters}]
  set net [output_net [clock_buffer $node_cell clock_trunk_$step [expr {$x + $fraction * ($centre_x - $x)}] \
    [expr {$y + $fraction * ($centre_y - $y)}] $net]]
  keep_off_straps [$block findInst clock_trunk_$step]
}
set trunk_net $net

set node_index 0
foreach share $shares x $node_xs y $node_ys {
  set centre [expr {$node_index / $nodes_per_centre}]
  if {$node_index % $nodes_per_centre == 0} {
    set first $node_index
    set last [expr {$node_index + $nodes_per_centre - 1}]
    lassign [span_middle [lrange $node_xs $first $last] [lrange $node_ys $first $last]] cx cy
    set centre_net [output_net [clock_buffer $node_cell clock_centre_$centre $cx $cy $trunk_net]]
    keep_off_straps [$block findInst clock_centre_$centre]
  }
  set node_net [output_net [clock_buffer $node_cell clock_node_$node_index $x $y $centre_net]]
  keep_off_straps [$block findInst clock_node_$node_index]
  foreach group $share { [lindex $group 2] connect $node_net }
  puts "Clock: node $node_index under centre $centre, [llength $share] groups"
  incr node_index
}
puts "Clock: $::clock_cells clock buffers placed"

# gated nets are clock nets too
foreach item $gate_leaves { [[[[lindex $item 2] getInst] findITerm GCLK] getNet] setSigType CLOCK }
$port_net setSigType CLOCK
