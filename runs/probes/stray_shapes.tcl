# Probe, not part of the flow: on a routed database, counts the shapes of the
# clock group nets that lie off M6 and M7 and end more than 0.5 um from every
# pin of their net, by layer and by that distance. Recorded in the run
# record, "Clock trunk guides on M6 and M7, on run P's global route".
#
# usage: DB=5_2_route.odb openroad -exit -no_init runs/probes/stray_shapes.tcl
read_db $::env(DB)
set b [ord::get_db_block]
set hist [dict create]
set total 0
foreach inst [$b getInsts] {
  if {![string match clock_group_* [$inst getName]]} continue
  set net [[$inst findITerm Y] getNet]
  set pins {}
  foreach it [$net getITerms] { lappend pins [$it getBBox] }
  set paths [odb::dbWirePathItr]; set path [odb::dbWirePath]; set item [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} { while {[$paths getNextShape $item]} {
    set sh [$item cget -shape]
    if {[$sh isVia]} continue
    set l [[$sh getTechLayer] getName]
    if {$l in {M6 M7}} continue
    set d 1e9
    foreach bx $pins {
      set dx [expr {max(0, max([$bx xMin] - [$sh xMin], [$sh xMax] - [$bx xMax]))}]
      set dy [expr {max(0, max([$bx yMin] - [$sh yMin], [$sh yMax] - [$bx yMax]))}]
      set d [expr {min($d, max($dx, $dy))}]
    }
    set len [expr {[$sh getLength]/1000.0}]
    if {$d <= 500} continue
    set bin [expr {$d < 1000 ? "0.5-1" : ($d < 2000 ? "1-2" : ($d < 5000 ? "2-5" : ">5"))}]
    dict incr hist "$l $bin"
    set total [expr {$total + $len}]
  } }
}
dict for {k v} $hist { puts "$k: $v shapes" }
puts "stray total $total um"
