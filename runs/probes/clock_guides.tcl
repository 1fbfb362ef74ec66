# Probe, not part of the flow: moves the global-route guides of the clock nets
# from the port to the groups onto M6 and M7, except the single-gcell guides at
# their pins, and adds a guide on every layer from M2 to M7 in each pin's gcell
# so that the via stack can reach the trunk layers. Horizontal M2 and M4 go to
# M6, vertical M3 and M5 to M7. Recorded in the run record, "Clock trunk
# guides on M6 and M7, on run P's global route".
#
# usage: PROBE_IN=5_1_grt.odb PROBE_OUT=out.odb openroad -exit -no_init runs/probes/clock_guides.tcl
read_db $::env(PROBE_IN)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set map {M2 M6 M3 M7 M4 M6 M5 M7}
set nets 0
set moved 0
set added 0
foreach net [$block getNets] {
  if {![regexp {^clock_(root|trunk_[0-9]+|centre_[0-9]+|node_[0-9]+|group_[0-9]+)_net$} [$net getName]]} continue
  incr nets
  # the pins' gcells are where the router put an M1 guide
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
puts "clock guides: $nets nets, $moved guides moved to M6 or M7, $added pin-stack guides added"
write_db $::env(PROBE_OUT)
