# Probe, not part of the flow: for every net with a driver and a load, its
# load count, its driver's slew and its worst load's slew, at one corner in
# the func mode, written to PROBE_OUT. With PROBE_SPEF set, the design is
# timed on that extraction; without it, on the global-route estimate of the
# routes stored in the database (a global-route database), with no new
# global route. Nets whose worst load is under 40 ps are left out. Recorded in
# the run record, "Slew at the end of run Q's global route".
#
# usage: PROBE_IN=5_1_grt.odb PROBE_CORNER=SS_aged PROBE_OUT=nets.txt [PROBE_SPEF=SS_aged.spef] \
#   FLOW_HOME=... openroad -exit -no_init runs/probes/net_slews.tcl   (from the project's root)
set check_name probe
source scripts/checks/common.tcl
set_thread_count 4
read_corner_liberty $::env(PROBE_CORNER)
read_design $::env(PROBE_IN)
read_mode_sdc func $::env(PROBE_CORNER)
if {[info exists ::env(PROBE_SPEF)]} {
  read_spef $::env(PROBE_SPEF)
} else {
  set ::env(PLATFORM_DIR) [kit]
  set ::env(RC_CAPACITANCE_SCALE) 1.2
  source flow/rc_correlation.tcl
  set_routing_layers -signal M2-M7 -clock M6-M7
  if {![grt::have_routes]} { cannot_run "$::env(PROBE_IN) holds no global routes" }
  estimate_parasitics -global_routing
}
puts "probe: [sta::max_slew_violation_count] pins over the slew limit, worst setup slack [sta::worst_slack -max]"
set out [open $::env(PROBE_OUT) w]
set count 0
foreach net [get_nets -hierarchical *] {
  set driver ""
  set worst 0
  set loads 0
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    set direction [get_property $pin direction]
    if {$direction eq "output"} {
      set driver $slew
    } elseif {$direction eq "input"} {
      incr loads
      if {$slew > $worst} { set worst $slew }
    }
  }
  if {$driver eq "" || $loads == 0 || $worst < 40} continue
  puts $out "[get_full_name $net] $loads [format %.2f $driver] [format %.2f $worst]"
  incr count
}
close $out
puts "probe: $count nets written to $::env(PROBE_OUT)"
