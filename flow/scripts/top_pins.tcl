# NORTH EDGE
# The inspection cluster's bus order, west to east, with every MSB to the west. Pins sit on M5 tracks.
proc bus {base msb} {
  set names {}
  for {set bit $msb} {$bit >= 0} {incr bit -1} {
    lappend names "$base\[$bit\]"
  }
  return $names
}

set north [concat [bus in_data 79] in_valid in_ready clk_core [bus out_data 79] out_valid out_credit \
  [bus rel_handle 16] rel_valid]

# WEST EDGE
# Resets, the reference clock and scan enter beside the north band, north to south.
set west [concat rst_core_n rst_ref_n clk_ref scan_en [bus scan_in 4] [bus scan_out 4]]

set block [ord::get_db_block]
set placed [concat $north $west]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ni $placed} {
    utl::error FLW 960 "port [$bterm getName] has no place on the edge"
  }
}

set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_west [expr {[$die xMin] / double($micron)}]
set die_east [expr {[$die xMax] / double($micron)}]
set die_north [expr {[$die yMax] / double($micron)}]

set track 0.048
set margin 2.0
set pitch [expr {floor(($die_east - $die_west - 2 * $margin) / [llength $north] / $track) * $track}]
set x [expr {$die_west + $margin}]
foreach name $north {
  set on_track [expr {0.012 + floor(($x - 0.012) / $track) * $track}]
  place_pin -pin_name $name -layer M5 -location [list $on_track [expr {$die_north - 0.120}]] \
    -pin_size {0.024 0.240} -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

set y [expr {$die_north - $margin}]
foreach name $west {
  set on_track [expr {0.012 + floor(($y - 0.012) / $track) * $track}]
  place_pin -pin_name $name -layer M4 -location [list 0.120 $on_track] \
    -pin_size {0.240 0.024} -force_to_die_boundary
  set y [expr {$y - 1.0}]
}
