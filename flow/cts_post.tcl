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
report_clock_latency

# the clones' enables and scan enables are new nets of up to a few dozen
# loads, unbuffered until here
repair_design_helper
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
  if {![regexp {^clock_(root|trunk_[0-9]+|centre|node_[0-9]+)$} [$inst getName]]} continue
  assign_ndr -ndr clock_trunk -net [[[$inst findITerm Y] getNet] getName]
  incr trunks
}
puts "Clock: $trunks trunk nets with the non-default rule clock_trunk on $::env(CTS_TRUNK_LAYERS)"
