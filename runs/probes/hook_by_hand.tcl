# Probe, not part of the flow: runs the global-route stage's hooks on a
# global-route database that the flow has written, as ORFS's make run
# RUN_SCRIPT=... with the project's configuration, and writes the result over
# it for a detailed route by hand (RUN_SCRIPT=$FLOW_HOME/scripts/detail_route.tcl).
# With PROBE_NO_GUIDES=1 the POST_GLOBAL_ROUTE_TCL hook runs without the line
# that sources clock_guides.tcl. Recorded in the run record, "Slew at the end of
# run Q's global route" and "Run R's hook without the trunk guides, on run Q's
# global route".
#
# usage: make -C $FLOW_HOME DESIGN_CONFIG=.../flow/config.mk WORK_HOME=<copy>/flow KIT_DIR=... \
#   SDC_FILE=... CLAPBOARD_SDC=... NUM_CORES=N DONT_USE_CELLS='...' [PROBE_NO_GUIDES=1] \
#   run RUN_SCRIPT=.../runs/probes/hook_by_hand.tcl RUN_LOG_NAME_STEM=5_1_hook_by_hand
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PRE_GLOBAL_ROUTE_TCL)
if {[info exists ::env(PROBE_NO_GUIDES)] && $::env(PROBE_NO_GUIDES) eq "1"} {
  set channel [open $::env(POST_GLOBAL_ROUTE_TCL)]
  set lines [split [read $channel] \n]
  close $channel
  set kept [lsearch -all -inline -not -regexp $lines {^source .*clock_guides\.tcl}]
  if {[llength $kept] != [llength $lines] - 1} {
    error "probe: expected one line sourcing clock_guides.tcl in $::env(POST_GLOBAL_ROUTE_TCL)"
  }
  set copy [file join $::env(RESULTS_DIR) route_post_no_guides.tcl]
  set channel [open $copy w]
  puts $channel [join $kept \n]
  close $channel
  source $copy
} else {
  source $::env(POST_GLOBAL_ROUTE_TCL)
}
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
