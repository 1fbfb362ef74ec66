set block [ord::get_db_block]
set db [ord::get_db]

# synthesized area
# flops are counted at the size of their scan twins, because the swap follows in this stage.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_.*)$} [$master getName] -> edge drive vt]} {
    set twin [$db findMaster SDF${edge}${drive}_$vt]
    if {$twin ne "NULL"} { set master $twin }
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# outline
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set ratio $::env(FLOORPLAN_ASPECT_RATIO)
set margin $::env(FLOORPLAN_MARGIN)
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} { break }
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
if {[llength $::env(FIXED_CORE_SIZE)] == 2} {
  lassign $::env(FIXED_CORE_SIZE) core_width core_height
  set origin "frozen"
} else {
  # die height h solves (ratio*h - 2m) * (h - 2m) = core area
  set core_area [expr {($cell_area + $macro_area) / $utilization}]
  set b [expr {2.0 * $margin * ($ratio + 1)}]
  set c [expr {4.0 * $margin * $margin - $core_area}]
  set die_height [expr {($b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]
  set core_height [expr {round(($die_height - 2 * $margin) / $row_height) * $row_height}]
  set die_height [expr {$core_height + 2 * $margin}]
  set core_width [expr {round(($ratio * $die_height - 2 * $margin) / $site_width) * $site_width}]
  set origin "computed"
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Floorplan: cells %.1f um2 (flops as scan flops), macros %.1f um2" $cell_area $macro_area]
puts [format "Floorplan: %s core %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f, utilization %.1f%%" \
  $origin $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts [format "Floorplan: to freeze, set FIXED_CORE_SIZE = %.3f %.3f" $core_width $core_height]
