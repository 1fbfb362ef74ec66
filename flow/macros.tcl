set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# scoreboard and descriptor banks, each in bank order
set records {}
set descriptors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set name [$inst getName]
  if {![regexp {([0-9]+)\D*$} [regsub {\.u_macro$} $name ""] -> bank]} {
    utl::error FLW 910 "no bank number in macro $name"
  }
  if {[string match *record* $name]} {
    lappend records [list $bank $inst]
  } elseif {[string match *descriptor* $name]} {
    lappend descriptors [list $bank $inst]
  } else {
    utl::error FLW 911 "macro $name is neither a record nor a descriptor bank"
  }
}
if {[llength $records] != 4 || [llength $descriptors] != 4} {
  utl::error FLW 912 "expected four record and four descriptor banks, found [llength $records] and [llength $descriptors]"
}
set records [lmap item [lsort -integer -index 0 $records] { lindex $item 1 }]
set descriptors [lmap item [lsort -integer -index 0 $descriptors] { lindex $item 1 }]

set master [[lindex $records 0] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]

# the lower-left corner goes on the row grid and on a multiple of the M4 pitch,
# so that the macro's M4 pins stay on the router's tracks.
set site [[lindex [$block getRows] 0] getSite]
set site_width [ord::dbu_to_microns [$site getWidth]]
set m4_pitch [[[[ord::get_db] getTech] findLayer M4] getPitch]
set rows 1
while {($rows * [$site getHeight]) % $m4_pitch} { incr rows }
set grid_y [ord::dbu_to_microns [expr {$rows * [$site getHeight]}]]

# pins are on the macro's west edge, MY turns them to the east. The macro
# width is no multiple of the site, so x is rounded up onto the site grid.
proc put_macro {inst x y orientation site_width} {
  set x [expr {ceil($x / $site_width - 1e-6) * $site_width}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return [ord::dbu_to_microns [[$inst getBBox] xMax]]
}

# descriptor banks stand on the south core edge in the east half with their
# pins to the east. The channels between them are too narrow for rows with
# taps, so they carry wires only; the release logic lies east of the last bank.
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set release_width 20.0
set west_x [expr {$core_x0 + $core_width / 2.0}]
set east_x [expr {$core_x1 - $release_width}]
set spacing [expr {($east_x - $west_x - 4 * ($macro_width + $site_width)) / 3.0}]
if {$spacing < 4.0} {
  utl::error FLW 913 "descriptor banks do not fit between $west_x and $east_x um"
}
set x $west_x
foreach inst $descriptors {
  set east [put_macro $inst $x $core_y0 MY $site_width]
  set x [expr {$east + $spacing}]
  if {$inst ne [lindex $descriptors end]} {
    odb::dbBlockage_create $block [ord::microns_to_dbu $east] [$core yMin] [ord::microns_to_dbu $x] \
      [ord::microns_to_dbu [expr {$core_y0 + $macro_height + $halo_y}]]
  }
}

# scoreboard banks stand in a row across the west half, flush with the west
# core edge and clear of the descriptor rows, as two pairs whose pin edges
# face a logic channel: banks 0 and 1, banks 2 and 3.
set channel [expr {($core_width / 2.0 - 4 * ($macro_width + $site_width)) / 2.0}]
set channel [expr {max(14.0 + 2 * $halo_x, floor($channel / $site_width) * $site_width)}]
set row_y [expr {max($core_y0 + 0.45 * $core_height - $macro_height / 2.0,
                     $core_y0 + $macro_height + 2 * $halo_y + $grid_y)}]
set row_y [expr {$core_y0 + ceil(($row_y - $core_y0) / $grid_y) * $grid_y}]
set x $core_x0
foreach inst $records orientation {MY R0 MY R0} {
  set x [put_macro $inst $x $row_y $orientation $site_width]
  if {$orientation eq "MY"} { set x [expr {$x + $channel}] }
}

foreach inst [concat $records $descriptors] {
  set box [$inst getBBox]
  puts [format "Macro %-40s %-3s at %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
