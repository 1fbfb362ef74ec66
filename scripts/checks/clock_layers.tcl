# usage: openroad -exit -no_init scripts/checks/clock_layers.tcl
set check_name clock_layers
source [file join [file dirname [info script]] common.tcl]
set trunk_layers {M6 M7}
set access_layers {M1 M2 M3 M4 M5}
set access_reach 0.5
set leaf_limit 24

# wire length in um on each layer, and what lies off the trunk layers and away from every pin
proc wire_lengths {net} {
  global trunk_layers access_layers access_reach
  set block [ord::get_db_block]
  set reach [expr {round($access_reach * [$block getDbUnitsPerMicron])}]
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [$iterm getBBox] }
  foreach bterm [$net getBTerms] { lappend pins [$bterm getBBox] }

  set lengths {}
  set stray 0
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      set length [ord::dbu_to_microns [$shape getLength]]
      dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
      if {$layer in $trunk_layers} continue

      # a patch of a via stack lies within reach of one of the net's pins
      set access 0
      foreach box $pins {
        if {$layer in $access_layers && [$shape xMin] >= [$box xMin] - $reach && [$shape xMax] <= [$box xMax] + $reach &&
            [$shape yMin] >= [$box yMin] - $reach && [$shape yMax] <= [$box yMax] + $reach} {
          set access 1
          break
        }
      }
      if {!$access} { set stray [expr {$stray + $length}] }
    }
  }
  return [list $lengths $stray]
}

if {[catch {
  read_corner_liberty TT
  read_design [input CHECK_DB $results/6_final.odb]
  set block [ord::get_db_block]
  set clock_port [$block findBTerm [input CHECK_CLOCK_PORT clk]]
  if {$clock_port eq "NULL"} { cannot_run "no clock port [input CHECK_CLOCK_PORT clk]" }

  # clock nets and sinks, as the timer traces them from the port
  set nets [dict create [$clock_port getNet] 1]
  set sinks {}
  set port [get_ports [$clock_port getName]]
  foreach pin [get_fanout -from $port -flat] {
    if {[get_property $pin is_port]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {[$iterm getNet] ne "NULL"} { dict set nets [$iterm getNet] 1 }
  }
  foreach pin [get_fanout -from $port -flat -endpoints_only] {
    if {![get_property $pin is_port] && [get_property $pin is_clock]} { dict set sinks [sta::sta_to_db_pin $pin] 1 }
  }
  if {![dict size $sinks]} { cannot_run "the clock reaches no register" }

  # A net is a leaf when every load is a sink or a dummy load, whose outputs
  # drive nothing. Any load that passes the clock on makes it a trunk net.
  set leaves {}
  set trunks {}
  foreach net [dict keys $nets] {
    set sink_count 0
    set trunk 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      if {[dict exists $sinks $iterm]} { incr sink_count; continue }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} { set trunk 1 }
      }
    }
    if {$trunk} { lappend trunks $net } else { lappend leaves [list $net $sink_count] }
  }
} message]} {
  cannot_run $message
}

# trunk nets on M6 and M7
foreach net $trunks {
  set name $check_name/[$net getName]
  if {[$net getWire] eq "NULL"} {
    item 0 $name unrouted 0um
    continue
  }
  lassign [wire_lengths $net] lengths stray
  set by_layer [join [lmap {layer length} [lsort -stride 2 $lengths] { format "%s %.2f" $layer $length }] ", "]
  item [expr {$stray == 0}] $name [format %.2fum $stray] 0um "(um by layer: $by_layer)"
}

# leaf nets with at most 24 sinks, each one over the limit named
set leaves [lsort -integer -decreasing -index 1 $leaves]
foreach leaf $leaves {
  lassign $leaf net sink_count
  if {$sink_count <= $leaf_limit} break
  item 0 $check_name/leaf/[$net getName] $sink_count $leaf_limit
}
if {[llength $leaves] && [lindex $leaves 0 1] <= $leaf_limit} {
  item 1 $check_name/leaf_sinks [lindex $leaves 0 1] $leaf_limit \
    "(largest of [llength $leaves] leaf nets, [[lindex $leaves 0 0] getName])"
}
finish
