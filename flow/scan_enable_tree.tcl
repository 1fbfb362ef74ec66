# rebuilds the scan enable tree by location: scan_stitch.tcl calls
# scan_enable_rebuild once global placement has placed the flops, and
# cts_pre.tcl calls it again once the clock gates are cloned.
#
# scan_swap.tcl builds the tree before placement in groups of flops by name,
# so that no net of ten thousand pins reaches the placer. A pool entry's flops
# lie over most of the north-east quadrant, so a group by name spans the pool,
# and its buffer sits in the middle of it. In run M, the repair after the
# clock tree then hung 54 wire and slew buffers under those buffers in the
# pool's densest spot (125-140 x 85-95 um), where cells covered 60% of the
# area after placement and 85% after the tree step, and the detailed router
# needed 22 rounds there.
#
# Here the loads are split by location into clusters of at most
# SCAN_ENABLE_LEAF_LOADS pins within SCAN_ENABLE_LEAF_SPAN um (half
# perimeter), each driven by a leaf buffer at its middle, and the leaf
# buffers into clusters of at most SCAN_ENABLE_LEAF_LOADS by location, level
# by level, until the port drives at most that many. The buffers keep the
# tree's names, scan_enable_<level>_<index>, with level 1 at the leaves.
#
# Each clock gate clone takes its gate's scan enable, so after the cloning
# about 830 clones across the north-east quadrant hang on the 48 leaf nets of
# their gates; the rebuild in the tree step gives them leaves by location
# too. The old tree is every buffer between the port and the scan enable
# pins, including those that the placement stage's repair added.
source [file join [file dirname [info script]] placed_tree.tcl]

proc scan_enable_rebuild {block db} {
  set port_net [[$block findBTerm scan_en] getNet]
  set fanout $::env(SCAN_ENABLE_LEAF_LOADS)
  set span [ord::microns_to_dbu $::env(SCAN_ENABLE_LEAF_SPAN)]
  set master [$db findMaster $::env(SCAN_ENABLE_BUFFER)]
  if {$master eq "NULL"} { utl::error FLW 935 "no cell $::env(SCAN_ENABLE_BUFFER)" }

  # the old tree's buffers and its loads
  set old {}
  set loads {}
  set nets [list $port_net]
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[string match scan_enable_* [$inst getName]] || [string match BUF* [[$inst getMaster] getName]]} {
        lappend old $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  # the flops' and the clock gates' scan enables
  set flops 0
  set gates 0
  foreach iterm $loads {
    if {[[$iterm getMTerm] getName] ne "SE"} continue
    switch -glob [[[$iterm getInst] getMaster] getName] {
      SDF* { incr flops }
      ICG* { incr gates }
    }
  }
  if {$flops + $gates != [llength $loads]} {
    utl::error FLW 936 "the scan enable tree drives [expr {[llength $loads] - $flops - $gates}] pins that are no flop's or clock gate's SE"
  }
  foreach iterm $loads { $iterm disconnect }
  foreach inst $old {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  set items [lmap iterm $loads { concat [iterm_centre $iterm] $iterm }]
  set level 0
  set buffers 0
  while {$level == 0 || [llength $items] > $fanout} {
    incr level
    set index 0
    set inputs {}
    # the leaves' loads within the span; above them, by count alone
    foreach cluster [clusters $items $fanout [expr {$level == 1 ? $span : 1e18}]] {
      set name scan_enable_${level}_$index
      set inst [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$inst findITerm Y] connect $net
      place_centred $inst {*}[centroid $cluster]
      foreach item $cluster { [lindex $item 2] connect $net }
      lappend inputs [concat [iterm_centre [$inst findITerm A]] [$inst findITerm A]]
      incr index
    }
    incr buffers $index
    puts "Scan: scan enable level $level by location, $index buffers for [llength $items] loads"
    set items $inputs
  }
  foreach item $items { [lindex $item 2] connect $port_net }
  puts "Scan: scan enable tree rebuilt, [llength $old] buffers replaced by $buffers by location, $flops flops and $gates clock gates"
}
