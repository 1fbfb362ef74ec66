read_db $::env(RESULTS_DIR)/1_synth.odb

set counts [dict create cells 0 buffers 0 ties 0 flops 0 clock_gates 0 macros 0]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  dict incr counts cells
  if {[$master isBlock]} {
    dict incr counts macros
    continue
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  switch -glob $name {
    BUF* - HB* { dict incr counts buffers }
    TIE*       { dict incr counts ties }
    DFF* - SDF* { dict incr counts flops }
    ICG*       { dict incr counts clock_gates }
  }
}

set report [open $::env(REPORTS_DIR)/synth_cell_count.txt w]
foreach channel [list stdout $report] {
  dict for {kind count} $counts { puts $channel [format "%-24s %8d" $kind $count] }
  puts $channel [format "%-24s %8d" "cells, no buffers or ties" \
    [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]]
  puts $channel [format "%-24s %8.1f" "cell area um2" $area]
}
close $report
