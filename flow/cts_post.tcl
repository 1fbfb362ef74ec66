set block [ord::get_db_block]
set db [ord::get_db]

# the SDC again, now with propagated clocks and budgets that follow the tree.
# scan_en stays free, so that hold repair sees the shift paths as well.
set ::clock_tree_built 1
set ::env(SDC_SCAN_EN_FREE) 1
read_sdc $::env(CLAPBOARD_SDC)

# the placed database's SDC holds scan_en at 0, and reading the SDC again
# does not lift a case analysis already set. Held, the scan enable tree is
# constant and no repair buffers it.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement

# clock gates: the smallest size whose output slew stays under the margin.
# Their nets are leaves and route on the lower layers, so they are estimated
# on M3 here.
set_wire_rc -clock -layer $::env(CTS_LEAF_ESTIMATE_LAYER)
estimate_parasitics -placement
set gate_sizes {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
set resized 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(ICGx[0-9]+)_(ASAP7_75t_.*)$} $master -> size vt]} continue
  set index [lsearch $gate_sizes $size]
  set output [sta::find_pin [$inst getName]/GCLK]
  while {[get_property $output slew_max] > $::env(CTS_GATE_SLEW) && [incr index] < [llength $gate_sizes]} {
    $inst swapMaster [$db findMaster [lindex $gate_sizes $index]_$vt]
    incr resized
  }
}
puts "Clock: $resized clock gate size steps for slew under $::env(CTS_GATE_SLEW) ps"
set_wire_rc -clock -layer $::env(CTS_ESTIMATE_LAYER)
estimate_parasitics -placement

# node balance. The nodes' shares differ in area and in their distance from
# the centre, so the nodes reach their groups at different times: in run J the
# extracted arrivals at the group inputs spread over 40 ps at SS (165 to 205
# ps), and the worst setup path launched under a late node and was captured
# under the earliest. This estimate put the spread at 43 ps, but node by node
# it differed from the extraction by 6 to 27 ps, so each early node is given
# CTS_NODE_BALANCE of its estimated lag as delay: up to CTS_NODE_PADS buffers
# in series in front of it, each the slowest of CTS_PAD_CELLS that keeps
# within the target, then the slowest of CTS_NODE_SLOW_CELLS for the node
# itself that still does and keeps the slew at its groups within CTS_GATE_SLEW.
proc node_arrival {node} {
  set latest 0
  foreach iterm [[[$node findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  return $latest
}
proc node_slew {node} {
  set worst 0
  foreach iterm [[[$node findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}
proc insert_pad {node master name} {
  set block [ord::get_db_block]
  set input [$node findITerm A]
  set net [$input getNet]
  set pad [odb::dbInst_create $block $master $name]
  set pad_net [odb::dbNet_create $block ${name}_net]
  $pad_net setSigType CLOCK
  $input disconnect
  [$pad findITerm A] connect $net
  [$pad findITerm Y] connect $pad_net
  $input connect $pad_net
  lassign [$node getLocation] x y
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  return $pad
}
proc remove_pad {node pad} {
  set input [$node findITerm A]
  set pad_net [$input getNet]
  set net [[$pad findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
  $input connect $net
}
set nodes {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_node_[0-9]+$} [$inst getName]]} { lappend nodes $inst }
}
set arrivals [dict create]
foreach node $nodes { dict set arrivals [$node getName] [node_arrival $node] }
set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
set pads 0
foreach node $nodes {
  set start [dict get $arrivals [$node getName]]
  set want [expr {$::env(CTS_NODE_BALANCE) * ($latest - $start)}]
  set added 0.0
  for {set count 0} {$count < $::env(CTS_NODE_PADS) && $want - $added > $::env(CTS_NODE_TOLERANCE)} {incr count} {
    set placed 0
    foreach cell $::env(CTS_PAD_CELLS) {
      set pad [insert_pad $node [$db findMaster $cell] [$node getName]_pad_$count]
      estimate_parasitics -placement
      set delta [expr {[node_arrival $node] - $start}]
      if {$delta <= $want + $::env(CTS_NODE_TOLERANCE)} {
        set added $delta
        set placed 1
        incr pads
        break
      }
      remove_pad $node $pad
    }
    if {!$placed} break
  }
  # a pad adds about 20 ps at least; a smaller node cell adds less
  if {$want - $added > $::env(CTS_NODE_TOLERANCE)} {
    set master [$node getMaster]
    foreach cell $::env(CTS_NODE_SLOW_CELLS) {
      $node swapMaster [$db findMaster $cell]
      estimate_parasitics -placement
      set delta [expr {[node_arrival $node] - $start}]
      if {$delta <= $want + $::env(CTS_NODE_TOLERANCE) && [node_slew $node] <= $::env(CTS_GATE_SLEW)} {
        set added $delta
        set master NULL
        break
      }
    }
    if {$master ne "NULL"} { $node swapMaster $master }
  }
  estimate_parasitics -placement
  puts [format "Clock: %s at %.1f ps, %.1f ps after the latest, %d pads and %s add %.1f ps of %.1f" \
    [$node getName] $start [expr {$latest - $start}] $count [[$node getMaster] getName] $added $want]
}
estimate_parasitics -placement
set after {}
foreach node $nodes { lappend after [node_arrival $node] }
puts [format "Clock: %d pads; node arrivals at the groups %.1f to %.1f ps, from %.1f to %.1f" $pads \
  [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] \
  [tcl::mathfunc::min {*}[dict values $arrivals]] $latest]
report_clock_latency

# repeaters on the wires to distant output ports
source [file join [file dirname [info script]] port_repeaters.tcl]
add_port_repeaters $block $db $::env(PORT_WIRE_MAX) BUFx4_ASAP7_75t_L
estimate_parasitics -placement

# the clones' enables and scan enables are new nets of up to a few dozen
# loads, unbuffered until here. In run J the extracted slew passed the 100 ps
# limit on 1,666 pins, 1,299 of them by under 10 ps, where the estimate had
# met it: the repairs from here on keep REPAIR_SLEW_MARGIN percent below the
# limit. The scan_out ports, each at the end of a wire of up to 172 um from a
# chain's last flop, had 245 ps: no wire runs longer than REPAIR_MAX_WIRE um
# unbuffered.
set ::env(SLEW_MARGIN) $::env(REPAIR_SLEW_MARGIN)
log_cmd repair_design -verbose -slew_margin $::env(REPAIR_SLEW_MARGIN) \
  -max_wire_length $::env(REPAIR_MAX_WIRE)
repair_timing_helper
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
global_connect

# the nets from the root to the nodes carry the trunk rule. Its width, five
# times the minimum, is the first wide entry of the M6 and M7 width table, and
# the deck forbids even multiples (M6.W.3). At minimum width the centre net
# left 107 ps of slew at the far node and 23 ps of skew between nodes.
set widths {}
set spacings {}
foreach layer $::env(CTS_TRUNK_LAYERS) {
  lappend widths $layer $::env(CTS_TRUNK_WIDTH)
  lappend spacings $layer $::env(CTS_TRUNK_SPACING)
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
set trunks 0
foreach inst [$block getInsts] {
  if {![regexp {^clock_(root|trunk_[0-9]+|centre_[0-9]+|node_[0-9]+)$} [$inst getName]]} continue
  assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
  incr trunks
}
puts "Clock: $trunks trunk nets with the non-default rule clock_trunk on $::env(CTS_TRUNK_LAYERS)"

# the trunk-rule buffers' legal places against the M6 straps (clock_tree.tcl)
set nearest {}
foreach inst [$block getInsts] {
  if {![regexp {^clock_(root|trunk_[0-9]+|centre_[0-9]+|node_[0-9]+)$} [$inst getName]]} continue
  set box [$inst getBBox]
  set gap 1e9
  foreach strap $::m6_straps {
    lassign $strap sx0 sy0 sx1 sy1
    if {[$box xMax] <= $sx0 || [$box xMin] >= $sx1} continue
    set gap [expr {min($gap, max($sy0 - [$box yMax], [$box yMin] - $sy1))}]
  }
  lappend nearest [list [$inst getName] $gap]
}
set nearest [lsort -real -index 1 $nearest]
puts [format "Clock: trunk-rule buffers at least %.3f um from an M6 strap (%s)" \
  [ord::dbu_to_microns [lindex $nearest 0 1]] [lindex $nearest 0 0]]
