source $::env(SCRIPTS_DIR)/load.tcl
set eco_start [clock seconds]

proc step {name body} {
  set start [clock seconds]
  uplevel 1 $body
  puts [format "ECO: %-24s %5d s" $name [expr {[clock seconds] - $start}]]
}

# extraction of the routed wires. The rules hold one corner, so its SPEF is
# read into the slow and the fast corner alike.
proc extract_routed {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc marker_count {report} {
  if {![file exists $report]} { return -1 }
  set count 0
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} { incr count }
  }
  close $channel
  return $count
}

proc report_figures {label} {
  set setup_wns [sta::worst_slack -corner slow -max]
  set setup_tns [sta::total_negative_slack -corner slow -max]
  set hold_wns [sta::worst_slack -corner fast -min]
  set hold_tns [sta::total_negative_slack -corner fast -min]
  puts [format "ECO %s: setup at slow WNS %.1f ps TNS %.1f ps, %d endpoints" \
    $label $setup_wns $setup_tns [sta::endpoint_violation_count max]]
  puts [format "ECO %s: hold at fast WNS %.1f ps TNS %.1f ps, %d endpoints" \
    $label $hold_wns $hold_tns [sta::endpoint_violation_count min]]
  # the fanout count crashes unless a fanout check has been reported first
  report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $::env(REPORTS_DIR)/5_4_eco_checks_$label.rpt
  puts [format "ECO %s: %d slew, %d capacitance, %d fanout violations" $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
}

# pins over the slew limit at the slow corner (name -> ps over)
proc slew_excess {} {
  set report $::env(REPORTS_DIR)/5_4_eco_slew.rpt
  report_check_types -max_slew -violators > $report
  set excess [dict create]
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[llength $line] == 5 && [lindex $line 4] eq "(VIOLATED)"} {
      dict set excess [lindex $line 0] [expr {-[lindex $line 3]}]
    }
  }
  close $channel
  return $excess
}

# the instance that drives a pin's net, or "" for a net driven by a port
proc pin_driver {name} {
  set block [ord::get_db_block]
  set slash [string last / $name]
  if {$slash < 0} {
    set net [[$block findBTerm $name] getNet]
  } else {
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { return "" }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {[$iterm isOutputSignal]} { return $inst }
    set net [$iterm getNet]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# connectivity of every signal net, to find the nets that the repairs touch
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc inst_places {} {
  set places [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}

# design and constraints, with the clock tree built and scan_en held as
# sign-off holds it in the functional mode
step load {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/5_route.odb
  set ::clock_tree_built 1
  set ::env(SDC_SCAN_EN_FREE) 0
  read_sdc $::env(CLAPBOARD_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]
  set_dont_use $::env(DONT_USE_CELLS)
}

# The placement estimate is loaded first so that the repairs estimate the
# nets they change from their Steiner trees. The extracted SPEF then replaces
# it on every other net. The global-route estimate is not used, because
# repair_design stopped with RSZ-0074 on a net that it had just buffered.
step "extract before" {
  estimate_parasitics -placement
  report_figures "estimated"
  extract_routed $::env(OBJECTS_DIR)/5_4_eco_before.spef
}
# the markers that the route-fix stage left on the routed database
set markers_before [marker_count $::env(REPORTS_DIR)/5_3_route_fix_drc.rpt]
report_figures before
puts "ECO before: $markers_before router markers"

# metal-free mode: setup is repaired by threshold-voltage swaps alone. A
# swap between the LVT and SLVT flavours of a cell keeps its outline and its
# pins, so the routed wires can stand as they are and no route is run. Every
# other change is refused. This session finds the swaps; eco_apply.tcl makes
# them on the routed database and checks every wire.
if {$::env(ECO_METAL_FREE)} {
  source [file join [file dirname [info script]] eco_guard.tcl]
  proc master_outline {name} {
    set master [[ord::get_db] findMaster $name]
    return [list [$master getWidth] [$master getHeight]]
  }
  set places_before [inst_places]
  set pins_before [net_pins]
  # the global router follows every swap, and without its incremental state
  # it stopped the swaps with a segmentation fault; its routes are not used
  step "start incremental" {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock [join $::env(CTS_TRUNK_LAYERS) -]
    global_route -start_incremental
  }
  step "repair setup by threshold voltage" {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
      -repair_tns $::env(ECO_REPAIR_TNS) -sequence vt_swap -skip_pin_swap \
      -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal \
      -skip_last_gasp -verbose
  }

  # slew by threshold voltage: the driver of each pin over the limit is
  # swapped to its SLVT flavour. A swap stays only where the pin's excess
  # falls, no other pin goes over and neither setup nor hold loses slack.
  # A pin still over after that gets the same trial on the cells that drive
  # its driver's inputs, whose sharper edge shortens the driver's own: in
  # run P the five drivers tried were all kept, and eight pins stayed over by
  # 0.05 to 3.5 ps behind drivers that were already SLVT, among them a BUFx5
  # fed by an LVT scan flop.
  proc try_slew_swap {inst pin} {
    upvar #0 slew_state state
    set old [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(L|R)$} $old {_ASAP7_75t_SL} new]} { return 0 }
    if {[[ord::get_db] findMaster $new] eq "NULL"} { return 0 }
    set excess [dict get $state excess]
    set over [dict get $excess $pin]
    dict incr state tried
    replace_cell [$inst getName] $new
    set after [slew_excess]
    set better [expr {![dict exists $after $pin] || [dict get $after $pin] < $over}]
    foreach other [dict keys $after] {
      if {![dict exists $excess $other]} { set better 0 }
    }
    if {$better && [sta::worst_slack -corner slow -max] >= [dict get $state setup_floor] \
        && [sta::worst_slack -corner fast -min] >= [dict get $state hold_floor]} {
      dict set state excess $after
      dict incr state kept
      puts "ECO: slew at $pin from [format %.1f $over] ps over, [$inst getName] $old to $new kept"
      return 1
    }
    replace_cell [$inst getName] $old
    return 0
  }

  step "repair slew by threshold voltage" {
    set slew_state [dict create excess [slew_excess] tried 0 kept 0 \
      setup_floor [sta::worst_slack -corner slow -max] \
      hold_floor [sta::worst_slack -corner fast -min]]
    set drivers {}
    foreach pin [dict keys [dict get $slew_state excess]] {
      if {![dict exists [dict get $slew_state excess] $pin]} continue
      set driver [pin_driver $pin]
      if {$driver eq "" || $driver in $drivers} continue
      lappend drivers $driver
      try_slew_swap $driver $pin
    }
    set first [dict get $slew_state kept]
    puts "ECO: $first of [dict get $slew_state tried] slew swaps of drivers kept"
    set upstream {}
    foreach pin [dict keys [dict get $slew_state excess]] {
      if {![dict exists [dict get $slew_state excess] $pin]} continue
      set driver [pin_driver $pin]
      if {$driver eq ""} continue
      foreach iterm [$driver getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach source [[$iterm getNet] getITerms] {
          if {![$source isOutputSignal]} continue
          set inst [$source getInst]
          if {$inst in $upstream || $inst in $drivers} continue
          lappend upstream $inst
          if {![dict exists [dict get $slew_state excess] $pin]} continue
          try_slew_swap $inst $pin
        }
      }
    }
    puts "ECO: [expr {[dict get $slew_state kept] - $first}] slew swaps of the drivers' drivers kept"
    puts "ECO: [dict get $slew_state kept] of [dict get $slew_state tried] slew swaps kept"
  }

  set places_after [inst_places]
  set swapped [metal_free_swaps $places_before $places_after $pins_before [net_pins] master_outline]
  puts "ECO: $swapped cells to swap to another threshold voltage, none moved"
  report_figures after
  # This session's database is not written: with the incremental global
  # route on, every net on a swapped cell lost its wire here. The swaps are
  # listed instead, and eco_apply.tcl makes them on the routed database in a
  # session of its own, where a swap keeps the wires.
  step "write swaps" {
    set channel [open $::env(RESULTS_DIR)/5_4_eco.swaps w]
    dict for {name place} $places_after {
      if {[lindex $place 0] ne [lindex [dict get $places_before $name] 0]} {
        puts $channel "$name [lindex $place 0]"
      }
    }
    close $channel
  }
  puts "ECO: [expr {[clock seconds] - $eco_start}] s in all"
} else {

  step "remove fillers" {
    remove_fillers
    set pins_before [net_pins]
    set places_before [inst_places]
  }

  # layers as the route stage sets them. Its hook is not sourced here, because
  # it turns the incremental global route off.
  step "start incremental" {
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
      -clock [join $::env(CTS_TRUNK_LAYERS) -]
    global_route -start_incremental
  }

  # scan_en is released for the design rules, because the resizer leaves a
  # constant net alone while sign-off still checks the slew at its loads, and
  # for hold, so that the shift paths get their buffers as after the clock tree
  step "repair design" {
    unset_case_analysis [get_ports scan_en]
    repair_design -verbose
    set_case_analysis 0 [get_ports scan_en]
  }

  set setup_args {}
  if {$::env(ECO_SETUP_MAX_ITERATIONS) ne ""} {
    lappend setup_args -max_iterations $::env(ECO_SETUP_MAX_ITERATIONS)
  }
  # setup repair keeps the existing buffers. Removing one merges the routes of
  # two nets, which fails with GRT-0703 on the routes read from the database.
  step "repair setup" {
    repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) \
      -repair_tns $::env(ECO_REPAIR_TNS) -skip_buffer_removal {*}$setup_args -verbose
  }

  step "repair hold" {
    unset_case_analysis [get_ports scan_en]
    repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) \
      -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    set_case_analysis 0 [get_ports scan_en]
  }
  report_figures repaired

  # only new and resized cells may move: every other placed cell is locked
  # through the legalisation and released after it
  step "detailed placement" {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[$inst getPlacementStatus] ne "PLACED"} continue
      set name [$inst getName]
      if {![dict exists $places_before $name]} continue
      if {[lindex [dict get $places_before $name] 0] ne [[$inst getMaster] getName]} continue
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
    set_placement_padding -global \
      -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
      -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    puts "ECO: [llength $locked] cells held in place"
  }

  # wires of every net whose pins changed, or whose cells were resized or moved
  step "destroy wires" {
    set places_after [inst_places]
    set changed_insts [dict create]
    dict for {name place} $places_after {
      if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
        dict set changed_insts $name 1
      }
    }
    set pins_after [net_pins]
    set touched 0
    set destroyed 0
    set block [ord::get_db_block]
    dict for {name pins} $pins_after {
      set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins}]
      if {!$changed} {
        foreach pin $pins {
          if {[dict exists $changed_insts [file dirname $pin]]} { set changed 1; break }
        }
      }
      if {!$changed} continue
      incr touched
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    puts "ECO: [dict size $changed_insts] cells new, resized or moved, $touched nets touched, wires of $destroyed destroyed"
  }

  step "global route" {
    global_route -end_incremental -allow_congestion -verbose
  }

  # the route, with the DRT-1231 retry of eco_route.tcl
  source [file join [file dirname [info script]] eco_route.tcl]
  set route_args [eco_route_args $::env(REPORTS_DIR)/5_4_eco_drc.rpt $::env(ECO_ROUTE_END_ITERATION)]
  step "detailed route" {
    eco_detailed_route $route_args $::env(ECO_ROUTE_RETRIES)
  }

  step fill {
    filler_placement $::env(FILL_CELLS)
    check_placement
    global_connect
  }

  step write {
    write_db $::env(RESULTS_DIR)/5_4_eco.odb
  }

  step "extract after" {
    extract_routed $::env(OBJECTS_DIR)/5_4_eco_after.spef
  }
  set markers_after [marker_count $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
  report_figures after
  puts "ECO after: $markers_after router markers"
  puts "ECO: [expr {[clock seconds] - $eco_start}] s in all"

  if {![design_is_routed]} {
    error "ECO: nets left unrouted"
  }
  if {$markers_before >= 0 && $markers_after > $markers_before} {
    error "ECO: the route left $markers_after markers, more than the $markers_before before"
  }
}
