# The detailed route of an engineering change on a routed database, shared by
# the route-fix stage (route_fix.tcl) and the full mode of the ECO stage
# (eco.tcl). Nets that keep their wires are left as they are; nets without
# wires are routed from their guides.
#
# A detailed route on a routed block can stop with DRT-1231 on a pin of a net
# that the change never touched. That net's wires are destroyed as well and
# the route is run again, at most `retries` times.

proc eco_route_args {drc_report end_iteration} {
  set route_args [list -output_drc $drc_report -droute_end_iter $end_iteration -verbose 1]
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
  append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
  return $route_args
}

proc eco_detailed_route {route_args retries} {
  for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route {*}$route_args} message]} break
    if {![string match *DRT-1231* $message] || $attempt >= $retries} {
      error $message
    }
    set nets {}
    foreach {- name} [regexp -all -inline {net ([^ ,.]+)} $message] {
      lappend nets $name
    }
    foreach {- pin} [regexp -all -inline {[Pp]in ([^ ,]+/[^ ,.]+)} $message] {
      set iterm [[ord::get_db_block] findITerm $pin]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    if {$nets eq {}} { error $message }
    foreach name [lsort -unique $nets] {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "ECO: DRT-1231, wires of [join [lsort -unique $nets]] destroyed, route again"
  }
}
