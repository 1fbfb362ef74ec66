# Probe, not part of the flow: the slew at every pin of a placed database in
# one mode, on the placement estimate, written to PROBE_OUT as "pin slew"
# lines. Run once per mode on the same database and compare the files: the
# modes' SDCs differ only in the clock's name and period, the port budgets and
# the value held on scan_en, so equal files show that a slew miss in one mode
# is a miss in every mode. Recorded in the run record, "Slew by mode".
#
# usage: PROBE_IN=3_3_place_gp.odb PROBE_MODE=shift PROBE_CORNER=SS PROBE_OUT=shift.txt \
#   FLOW_HOME=... openroad -exit -no_init runs/probes/mode_slews.tcl   (from the project's root)
set check_name probe
source scripts/checks/common.tcl
read_corner_liberty $::env(PROBE_CORNER)
read_design $::env(PROBE_IN)
read_mode_sdc $::env(PROBE_MODE) $::env(PROBE_CORNER)
source [readable [kit]/setRC.tcl]
estimate_parasitics -placement
set out [open $::env(PROBE_OUT) w]
set count 0
foreach pin [get_pins -hierarchical *] {
  puts $out "[get_full_name $pin] [get_property $pin slew_max]"
  incr count
}
foreach port [get_ports *] {
  puts $out "[get_full_name $port] [get_property $port slew_max]"
  incr count
}
close $out
if {$count == 0} { cannot_run "no pin was read" }
puts "probe: $count pins and ports in mode $::env(PROBE_MODE) at $::env(PROBE_CORNER)"
