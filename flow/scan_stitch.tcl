# stitches the scan flops into sixteen balanced chains by their location after
# global placement, and writes the chain list that the scan shift check reads.
#
# The flops are split into four strips by x of equal count, and each strip
# into four groups by y, so that chain lengths differ by one flop at most.
# Inside a group the chain runs in bands of eight rows, west to east and back.
# Each chain then ends on the flop of a reset-cleared register nearest to its
# last stage, so that scan_out is known in functional mode after reset.
# Each SDFH stage has only QN, so a chain inverts at every stage.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set strips 4
set band [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    utl::error FLW 930 "scan flop [$inst getName] is clocked on the falling edge; the chains assume one edge"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
if {[llength $flops] < $chain_count} {
  utl::error FLW 931 "[llength $flops] scan flops cannot fill $chain_count chains"
}

# splits a list into parts whose sizes differ by one at most
proc split_even {items parts} {
  set result {}
  set first 0
  for {set part 0} {$part < $parts} {incr part} {
    set last [expr {(($part + 1) * [llength $items]) / $parts - 1}]
    lappend result [lrange $items $first $last]
    set first [expr {$last + 1}]
  }
  return $result
}

set groups {}
foreach strip [split_even [lsort -integer -index 1 $flops] $strips] {
  foreach group [split_even [lsort -integer -index 2 $strip] [expr {$chain_count / $strips}]] {
    lappend groups $group
  }
}

# serpentine order: bands by y, alternately rising and falling in x
proc serpentine {group band} {
  set keyed {}
  foreach flop $group {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend keyed [list [expr {$row % 2 ? -$x : $x}] $row $inst]
  }
  # lsort is a stable merge sort: x order survives the sort by band
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap item [lsort -integer -index 1 $keyed] { lindex $item 2 }]
}

# the net that a port already carries, or a new one of the port's name
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { utl::error FLW 932 "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# the output port keeps its net, whose tie cell (or the port buffer behind
# it) gives way to a buffer from the chain's last stage
proc drive_port {block db name from_net near} {
  set net [port_net $block $name]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    foreach other [$driver getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
        set tie_net [$other getNet]
        $other disconnect
        foreach tie [$tie_net getITerms] {
          if {[$tie isOutputSignal] && [llength [$tie_net getITerms]] == 1} {
            odb::dbInst_destroy [$tie getInst]
          }
        }
        if {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} { odb::dbNet_destroy $tie_net }
      }
    }
    odb::dbInst_destroy $driver
  }
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] \
    [string map {[ _ ] _} $name]scan_buffer]
  lassign [$near getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $from_net
  [$buffer findITerm Y] connect $net
}

set chains [lmap group $groups { serpentine $group $band }]

# chain ends: registers that reset clears, and whose later inputs are gated
# by reset-cleared valid bits, so they stay known in functional mode.
# u_reset.reset and u_ingress.ready sample rst_n itself and are left out,
# because a synchronizer's first stage may feed only its next stage.
set end_registers {
  u_scoreboard.u_valid_owner.valid
  u_scoreboard.u_valid_owner.owner
  u_dispatch.u_wait_pool.valid
  u_dispatch.u_wait_pool.u_age_matrix.older
  u_ingress.u_slot_state.slot_youngest_valid
  u_ingress.u_slot_state.slot_barrier_valid
  u_retire.done
  u_retire.dispatched
  u_ingress.pending
  u_ingress.skid_valid
  u_ingress.i2_valid
  u_scoreboard.d_valid
  u_dispatch.dsp_valid
  u_retire.completion_valid
  u_retire.clear_valid
  u_retire.head_done
  u_retire.rel_valid
  u_ingress.allocation
  u_ingress.tag_credit
  u_ingress.pool_credit
  u_ingress.plane_enable
  u_retire.retire_pointer
  u_retire.bank_word
  u_dispatch.refusal_count
}

# register of a flop: its name without bit indices and the synthesis suffix
proc register_name {inst} {
  regsub -all {\\\[[0-9]+\\\]} [$inst getName] "" name
  regsub {\$_[A-Z0-9_]+_$} $name "" name
  return $name
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc nearest {insts to} {
  set best ""
  foreach inst $insts {
    set length [distance $inst $to]
    if {$best eq "" || $length < $best_length} {
      set best $inst
      set best_length $length
    }
  }
  return $best
}

set candidates {}
foreach flop $flops {
  set inst [lindex $flop 0]
  if {[register_name $inst] in $end_registers} { lappend candidates $inst }
}

# a flop taken from another chain trades places with the taking chain's flop
# nearest to it, so that every chain keeps its length
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set stages [lindex $chains $chain]
  set end [nearest $candidates [lindex $stages end]]
  if {$end eq ""} {
    utl::error FLW 933 "scan chain $chain finds no flop of a reset-cleared register to end on; check the register names in end_registers against the netlist"
  }
  set candidates [lsearch -all -inline -exact -not $candidates $end]

  for {set donor 0} {[set place [lsearch -exact [lindex $chains $donor] $end]] < 0} {incr donor} {}
  if {$donor == $chain} {
    set stages [lreplace $stages $place $place]
  } else {
    set partner [nearest $stages $end]
    set stages [lsearch -all -inline -exact -not $stages $partner]
    lset chains $donor $place $partner
  }
  lappend stages $end
  lset chains $chain $stages
  puts "Scan: chain $chain ends on [$end getName], [format %.2f [expr {[distance $end [lindex $stages end-1]] / 1000.0}]] um from stage [expr {[llength $stages] - 2}]"
}

set lines [list "# scan chains, written by flow/scan_stitch.tcl after global placement" \
  "# chain K runs from scan_in\[K\] to scan_out\[K\]"]
set order [list "# chain stage flop"]
set chain 0
foreach stages $chains {
  set from_net [port_net $block "scan_in\[$chain\]"]
  set stage 0
  foreach inst $stages {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $from_net
    set qn [$inst findITerm QN]
    set from_net [$qn getNet]
    if {$from_net eq "NULL"} {
      set from_net [odb::dbNet_create $block [$inst getName]_scan_net]
      $qn connect $from_net
    }
    lappend order "$chain $stage [$inst getName]"
    incr stage
  }
  drive_port $block $db "scan_out\[$chain\]" $from_net [lindex $stages end]
  lappend lines "chain $chain length [llength $stages]"
  puts "Scan: chain $chain, [llength $stages] flops"
  incr chain
}

foreach {file text} [list scan_chains.txt $lines scan_order.txt $order] {
  set channel [open $::env(RESULTS_DIR)/$file w]
  puts $channel [join $text \n]
  close $channel
}

# the scan enable tree was kept whole through global placement and may be
# sized and buffered from here on. It is rebuilt by location
# (scan_enable_tree.tcl), and the scan buffers, the tree and the buffers that
# timing-driven placement added take their supplies here.
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[string match scan_enable_* [$object getName]] || [$object getName] eq "scan_en"} {
    $object setDoNotTouch 0
  }
}
source [file join [file dirname [info script]] scan_enable_tree.tcl]
scan_enable_rebuild $block $db
global_connect
