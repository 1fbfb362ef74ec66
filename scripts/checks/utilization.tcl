# usage: CHECK_LIMIT=70 openroad -exit -no_init scripts/checks/utilization.tcl
set check_name utilization
source [file join [file dirname [info script]] common.tcl]
set limit [input CHECK_LIMIT 70]
if {![string is double -strict $limit]} { cannot_run "limit $limit is no number" }

# standard cells and macros over the core, without fill, decap and taps
if {[catch {
  read_design [input CHECK_DB $results/3_place.odb]
  set block [ord::get_db_block]
  set areas [dict create cells 0.0 macros 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    set kind [expr {[$master isBlock] ? "macros" : "cells"}]
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
} message]} {
  cannot_run $message
}

if {$core_area <= 0} { cannot_run "the core has no area" }
set utilization [expr {100.0 * ([dict get $areas cells] + [dict get $areas macros]) / $core_area}]
item [expr {$utilization <= $limit}] $check_name [format %.2f%% $utilization] [format %g%% $limit] \
  [format "(cells %.1f um2 and macros %.1f um2 in a core of %.1f um2, where the specification starts at 54%%)" \
    [dict get $areas cells] [dict get $areas macros] $core_area]
finish
