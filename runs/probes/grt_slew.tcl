# Probe, not part of the flow: a fresh global route of a global-route database,
# the estimate's slew at the pins named in PROBE_PINS, then repair_design with
# PROBE_SLEW_MARGIN and a setup repair, with the counts and worst slack after
# each. Recorded in the run record, "Slew after the setup repair at global
# route, on run P's databases".
#
# usage: PROBE_IN=5_1_grt.odb PROBE_CORNER=SS_aged PROBE_SLEW_MARGIN=20 PROBE_PINS="a/A b/B" \
#   FLOW_HOME=... openroad -exit -no_init runs/probes/grt_slew.tcl   (from the project's root)
set check_name probe
source scripts/checks/common.tcl
set_thread_count 4
read_corner_liberty $::env(PROBE_CORNER)
read_design $::env(PROBE_IN)
read_mode_sdc func $::env(PROBE_CORNER)
set ::env(PLATFORM_DIR) [kit]
set ::env(RC_CAPACITANCE_SCALE) 1.2
source flow/rc_correlation.tcl
set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 -allow_congestion
estimate_parasitics -global_routing
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* *_ASAP7_75t_R}

proc figures {label} {
  set over80 0
  set over90 0
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    if {$slew > 80} { incr over80 }
    if {$slew > 90} { incr over90 }
  }
  puts [format "%s: %d pins over the limit, %d input pins over 80 ps, %d over 90 ps, setup %.1f ps, hold %.1f ps" \
    $label [sta::max_slew_violation_count] $over80 $over90 [sta::worst_slack -max] [sta::worst_slack -min]]
  foreach name $::env(PROBE_PINS) {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} { puts [format "  %-30s %6.1f ps" $name [get_property $pin slew_max]] }
  }
}
figures before
repair_design -slew_margin $::env(PROBE_SLEW_MARGIN) -verbose
estimate_parasitics -global_routing
figures "after repair_design"
repair_timing -setup -setup_margin 25 -repair_tns 100 -verbose
estimate_parasitics -global_routing
figures "after repair_timing"
