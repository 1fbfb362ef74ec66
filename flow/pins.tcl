set block [ord::get_db_block]
set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]
set mid_x [expr {($die_x0 + $die_x1) / 2.0}]
set mid_y [expr {($die_y0 + $die_y1) / 2.0}]
set vertical_layer $::env(PIN_LAYER_VERTICAL)
set horizontal_layer $::env(PIN_LAYER_HORIZONTAL)
set gap 4.0

proc lane_pins {valid data ready width} {
  set names {}
  for {set lane 0} {$lane < 4} {incr lane} {
    lappend names "$valid\[$lane\]"
    for {set bit [expr {$width * $lane}]} {$bit < $width * ($lane + 1)} {incr bit} {
      lappend names "$data\[$bit\]"
    }
    if {$ready ne ""} { lappend names "$ready\[$lane\]" }
  }
  return $names
}

proc bus_pins {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend names "$name\[$bit\]" }
  return $names
}

# puts the pins in order from start to end (end may lie below start) along
# one edge, each on a routing track of the layer and evenly spread.
proc spread_pins {names layer_name edge start end} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  set width [ord::dbu_to_microns [$layer getWidth]]
  set depth 0.4
  if {$edge in {north south}} {
    set tracks [$grid getGridX]
    set size [list $width $depth]
  } else {
    set tracks [$grid getGridY]
    set size [list $depth $width]
  }
  set count [llength $names]
  set step [expr {$count > 1 ? ($end - $start) / ($count - 1.0) : 0.0}]
  set last ""
  set index 0
  foreach name $names {
    set target [ord::microns_to_dbu [expr {$start + $index * $step}]]
    set track [lsearch -sorted -integer -bisect $tracks $target]
    if {$track < 0} { set track 0 }
    if {$track + 1 < [llength $tracks] &&
        abs([lindex $tracks [expr {$track + 1}]] - $target) < abs([lindex $tracks $track] - $target)} {
      incr track
    }
    if {$last ne "" && abs($track - $last) < 1} {
      utl::error FLW 901 "pins on the $edge edge do not fit between $start and $end um"
    }
    set last $track
    set position [ord::dbu_to_microns [lindex $tracks $track]]
    switch $edge {
      north { set location [list $position [ord::dbu_to_microns [$die yMax]]] }
      south { set location [list $position [ord::dbu_to_microns [$die yMin]]] }
      east  { set location [list [ord::dbu_to_microns [$die xMax]] $position] }
      west  { set location [list [ord::dbu_to_microns [$die xMin]] $position] }
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# north, west to east: request lanes over the west half, dispatch lanes over the east half
spread_pins [lane_pins req_valid req_data req_ready 72] $vertical_layer north \
  [expr {$die_x0 + $gap}] [expr {$mid_x - $gap}]
spread_pins [lane_pins dsp_valid dsp_data dsp_ready 48] $vertical_layer north \
  [expr {$mid_x + $gap}] [expr {$die_x1 - $gap}]

# east, north to south: completion lanes over the north half, release lanes over the south half
spread_pins [lane_pins cpl_valid cpl_tag "" 8] $horizontal_layer east \
  [expr {$die_y1 - $gap}] [expr {$mid_y + $gap}]
spread_pins [lane_pins rel_valid rel_data "" 32] $horizontal_layer east \
  [expr {$mid_y - $gap}] [expr {$die_y0 + $gap}]

# south and west: scan, reset, and the clock at the south-west corner
spread_pins [concat scan_en [bus_pins scan_in 16] [bus_pins scan_out 16]] $vertical_layer south \
  [expr {$die_x0 + 3 * $gap}] [expr {$mid_x - $gap}]
spread_pins rst_n $horizontal_layer west [expr {$die_y1 - 3 * $gap}] [expr {$die_y1 - 3 * $gap}]
spread_pins clk $::env(CLOCK_PIN_LAYER) west [expr {$die_y0 + $gap}] [expr {$die_y0 + $gap}]
