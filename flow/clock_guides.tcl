# POST_GLOBAL_ROUTE_TCL: the clock nets from the port to the group buffers
# keep their global routes on the trunk layers, M6 and M7.
#
# The global router gives a clock net that drives clock gates the signal
# layer range, and its incremental routes after the repairs move some trunk
# nets below M6 as well; in run P clock_group_12_net had 87.9 um of wire on
# M2 to M5 and clock_group_4_net 77.1 um. On a copy of run P's global route,
# these guides routed without a marker and took both to 0 and 18.0 um (the run
# record, "Clock trunk guides on M6 and M7, on run P's global route").
#
# Each guide on M2 to M5 that is not in a pin's own gcell moves to the trunk
# layer of the same direction: horizontal M2 and M4 to M6, vertical M3 and M5
# to M7. Each pin's gcell, where the router put the net's M1 guide, gets a
# guide on every layer from M2 to M7, so that the via stack can climb from
# the pin to the trunk layers there.

proc clock_trunk_guides {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set map {M2 M6 M3 M7 M4 M6 M5 M7}
  set nets 0
  set moved 0
  set added 0
  foreach net [$block getNets] {
    if {![regexp {^clock_(root|trunk_[0-9]+|centre_[0-9]+|node_[0-9]+|group_[0-9]+)_net$} [$net getName]]} continue
    incr nets
    set pins {}
    set specs {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set layer [[$guide getLayer] getName]
      set via [expr {[$guide getViaLayer] eq "NULL" ? "" : [[$guide getViaLayer] getName]}]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {$layer eq "M1"} { lappend pins $rect }
      lappend specs [list $layer $via $rect [$guide isConnectedToTerm]]
    }
    if {![llength $pins]} {
      utl::error FLW 975 "clock guides: [$net getName] has no guide on M1 at a pin"
    }
    set guides [dict create]
    foreach spec $specs {
      lassign $spec layer via rect connected
      if {[dict exists $map $layer] && $rect ni $pins} {
        set layer [dict get $map $layer]
        if {[dict exists $map $via]} { set via [dict get $map $via] }
        incr moved
      }
      dict set guides [list $layer $via $rect] $connected
    }
    foreach rect $pins {
      foreach {layer via} {M2 M3 M3 M4 M4 M5 M5 M6 M6 M7 M7 M7} {
        if {![dict exists $guides [list $layer $via $rect]]} {
          dict set guides [list $layer $via $rect] 0
          incr added
        }
      }
    }
    foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
    dict for {key connected} $guides {
      lassign $key layer via rect
      set box [odb::Rect]
      $box init {*}$rect
      set via_layer [expr {$via eq "" ? "NULL" : [$tech findLayer $via]}]
      set guide [odb::dbGuide_create $net [$tech findLayer $layer] $via_layer $box 0]
      if {$connected} { $guide setIsConnectedToTerm 1 }
    }
  }
  if {$nets < 90} {
    utl::error FLW 976 "clock guides: $nets clock trunk nets found, the tree has about 100"
  }
  puts [format "Clock guides: %d trunk nets, %d guides moved to M6 or M7, %d pin-stack guides added" $nets $moved $added]
}

clock_trunk_guides
