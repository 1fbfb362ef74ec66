# orders each scan chain by clock group once the tree is built, sourced by
# cts_pre.tcl after clock_tree.tcl.
#
# The chains are stitched after global placement (scan_stitch.tcl), before
# any clock buffer exists, in bands of rows across their part of the core. A
# band crosses the clusters of many clock group buffers, and in the pool,
# where the entries' clock gate clones interleave, most shift hops run from a
# flop under one group buffer to a flop under another. Such a hop shares the
# tree only down to a node or a centre buffer and is timed with the hold
# margin of that whole part of the tree: in run L the global-route stage's
# second hold pass put 1,469 hold buffers on them and other paths, and in the
# pool's densest spot 236 of the 390 hold buffers drove the scan input at the
# end of a hop between groups, and 137 drove another hold buffer.
#
# Each chain keeps its flops, its first net and its last flop (a register that
# reset clears, so that scan_out is known). The flops before the last are
# regrouped by their clock group buffer; the groups follow one another from
# the nearest to the chain's start onwards, and inside a group the chain runs
# in bands of eight rows, west to east and back. A chain then crosses from one
# group to the next only once per group. Chain lengths and the inversion at
# every stage are unchanged, so scan_chains.txt stands; scan_order.txt is
# written again.
source [file join [file dirname [info script]] scan_hops.tcl]

set block [ord::get_db_block]
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# the flop whose SI the net reaches, directly or through the buffers that the
# repairs of the placement stage put on a flop's output, or "" at the end
proc next_stage {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {[llength $nets] && $depth < 16} {incr depth} {
    set further {}
    foreach n $nets {
      foreach iterm [$n getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]} {
          lappend found $inst
        } elseif {[string match BUF* $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} { lappend further $output }
        }
      }
    }
    set nets $further
  }
  if {[llength $found] > 1} {
    utl::error FLW 970 "scan restitch: net [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# buffers left driving nothing once their scan input has moved away
proc remove_idle_buffers {block} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
      if {[string match clock_* [$inst getName]]} continue
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL" || [llength [$output getBTerms]]} continue
      if {[llength [$output getITerms]] > 1} continue
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set again 1
    }
  }
  return $removed
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc hop_length {a b} {
  lassign [location $a] ax ay
  lassign [location $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# bands of rows, alternately west to east and east to west
proc band_order {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [location $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list [expr {$row % 2 ? -$x : $x}] $row $inst]
  }
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item [lsort -integer -index 1 $keyed] { lindex $item 2 }]
}

proc chain_figures {stages} {
  set crossings 0
  set length 0
  foreach a [lrange $stages 0 end-1] b [lrange $stages 1 end] {
    if {[clock_group_of $a] ne [clock_group_of $b]} { incr crossings }
    set length [expr {$length + [hop_length $a $b]}]
  }
  return [list $crossings $length]
}

set order [list "# chain stage flop" "# ordered by clock group after the clock tree (scan_restitch.tcl)"]
set totals {0 0 0 0}
for {set chain 0} {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {incr chain} {
  # the port may reach its first flop through the port buffer
  set first_net [$port getNet]
  for {set depth 0} {$first_net ne "NULL" && [next_stage $first_net] eq "" && $depth < 4} {incr depth} {
    set loads {}
    foreach iterm [$first_net getITerms] {
      if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} break
    set output ""
    foreach iterm [[[lindex $loads 0] getInst] getITerms] {
      if {[$iterm isOutputSignal]} { set output $iterm }
    }
    if {$output eq ""} break
    set first_net [$output getNet]
  }
  set stages {}
  set net $first_net
  while {$net ne "NULL" && [set inst [next_stage $net]] ne ""} {
    if {[llength $stages] > 100000} { utl::error FLW 971 "scan restitch: chain $chain does not end" }
    lappend stages $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $stages] < 2} {
    utl::error FLW 972 "scan restitch: chain $chain has [llength $stages] flops"
  }
  set last [lindex $stages end]
  set body [lrange $stages 0 end-1]

  set members [dict create]
  foreach inst $body { dict lappend members [clock_group_of $inst] $inst }
  # groups from the one nearest the chain's start onwards, each time to the
  # nearest group centre left
  set centres [dict create]
  dict for {group insts} $members {
    set sx 0
    set sy 0
    foreach inst $insts {
      lassign [location $inst] x y
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    dict set centres $group [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
  }
  lassign [location [lindex $body 0]] px py
  set ordered {}
  while {[dict size $centres]} {
    set best ""
    dict for {group centre} $centres {
      lassign $centre x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $group
        set best_distance $distance
      }
    }
    lappend ordered {*}[band_order [dict get $members $best] $band]
    lassign [dict get $centres $best] px py
    dict unset centres $best
  }
  lappend ordered $last

  lassign [chain_figures $stages] crossings_before length_before
  set from_net $first_net
  set stage 0
  foreach inst $ordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $from_net
    set from_net [[$inst findITerm QN] getNet]
    lappend order "$chain $stage [$inst getName]"
    incr stage
  }
  lassign [chain_figures $ordered] crossings_after length_after
  puts [format "Scan: chain %d, %d flops in %d clock groups: %d hops between groups, from %d; %.0f um of hops, from %.0f" \
    $chain [llength $ordered] [dict size $members] $crossings_after $crossings_before \
    [expr {$length_after / 1000.0}] [expr {$length_before / 1000.0}]]
  lset totals 0 [expr {[lindex $totals 0] + $crossings_before}]
  lset totals 1 [expr {[lindex $totals 1] + $crossings_after}]
  lset totals 2 [expr {[lindex $totals 2] + $length_before}]
  lset totals 3 [expr {[lindex $totals 3] + $length_after}]
}
if {$chain == 0} { utl::error FLW 973 "scan restitch: no port scan_in\[0\]" }
puts "Scan: [remove_idle_buffers $block] buffers removed that drove only a moved scan input"
puts [format "Scan: %d chains ordered by clock group: %d hops between groups, from %d; %.0f um of hops, from %.0f" \
  $chain [lindex $totals 1] [lindex $totals 0] [expr {[lindex $totals 3] / 1000.0}] [expr {[lindex $totals 2] / 1000.0}]]

set channel [open $::env(RESULTS_DIR)/scan_order.txt w]
puts $channel [join $order \n]
close $channel
