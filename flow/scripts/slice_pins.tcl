# PIN GROUPS
# North to south along the west edge. Buses run MSB first.
set groups {
  {dsp_valid dsp_data dsp_credit}
  {age_time}
  {clk_core rst_n}
  {egr_valid egr_data egr_credit}
  {rls_valid rls_handle rls_credit}
  {scan_en scan_in scan_out}
}

proc port_bits {base} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {$name eq $base} {
      lappend bits [list 0 $name]
    } elseif {[regexp "^${base}\\\[(\\d+)\\\]$" $name -> index]} {
      lappend bits [list $index $name]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 920 "no port matches $base"
  }
  set names {}
  foreach bit [lsort -integer -decreasing -index 0 $bits] {
    lappend names [lindex $bit 1]
  }
  return $names
}

set ordered {}
set group_sizes {}
foreach group $groups {
  set count 0
  foreach base $group {
    foreach name [port_bits $base] {
      lappend ordered $name
      incr count
    }
  }
  lappend group_sizes $count
}

set block [ord::get_db_block]
if {[llength $ordered] != [llength [$block getBTerms]]} {
  utl::error FLW 921 "[llength $ordered] of [llength [$block getBTerms]] ports are in a pin group"
}

# SPACING
# Pins sit on M4 tracks. Groups are 4 um apart and the pitch fills the edge between 2 um margins.
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_north [expr {[$die yMax] / double($micron)}]
set die_south [expr {[$die yMin] / double($micron)}]
set track 0.048
set margin 2.0
set group_gap 4.0
set span [expr {$die_north - $die_south - 2 * $margin - ([llength $groups] - 1) * $group_gap}]
set pitch [expr {floor($span / [llength $ordered] / $track) * $track}]
if {$pitch < 2 * $track} {
  utl::error FLW 922 "pin pitch [format %.3f $pitch] um is below two M4 tracks"
}
puts [format "west edge: %d pins at %.3f um pitch" [llength $ordered] $pitch]

# PLACEMENT
set y [expr {$die_north - $margin}]
set index 0
foreach count $group_sizes {
  for {set bit 0} {$bit < $count} {incr bit} {
    set on_track [expr {0.012 + floor(($y - 0.012) / $track) * $track}]
    place_pin -pin_name [lindex $ordered $index] -layer M4 -location [list 0.120 $on_track] \
      -pin_size {0.240 0.024} -force_to_die_boundary
    set y [expr {$y - $pitch}]
    incr index
  }
  set y [expr {$y - $group_gap + $pitch}]
}
