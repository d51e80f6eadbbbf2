source $::env(TRE_SCRIPTS)/flow_checks.tcl

# SLICE COLUMNS
# Slices 0 to 3 form the west column and 4 to 7 the east column, north to south, as the row merges
# pair them. Both columns face their pins into the spine, so the west column is mirrored.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($micron)}]
set core_east [expr {[$core xMax] / double($micron)}]
set core_north [expr {[$core yMax] / double($micron)}]

# place_macro moves each slice by up to half an M4 pitch to put its pins on tracks, so the channels
# are asked one pitch under the specification's 12 um and measured after placement.
set north_band 24.0
set row_channel [expr {12.0 - 0.048}]
set channel_limit 12.0
set rows 4

proc find_slice {index} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "tre_slice"} {
      continue
    }
    if {[regexp "^slices\\\[$index\\\]\\." [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 950 "slice $index matches [llength $found] instances"
  }
  return [lindex $found 0]
}

set top [expr {$core_north - $north_band}]
for {set row 0} {$row < $rows} {incr row} {
  set west [find_slice $row]
  set east [find_slice [expr {$row + $rows}]]
  set width [expr {[[$west getMaster] getWidth] / double($micron)}]
  set height [expr {[[$west getMaster] getHeight] / double($micron)}]
  set bottom [expr {$top - $height}]
  place_macro -macro_name [$west getName] -location [list $core_west $bottom] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$core_east - $width}] $bottom] -orientation R0
  set top [expr {$bottom - $row_channel}]
}

# CHANNELS
for {set row 1} {$row < $rows} {incr row} {
  foreach column {0 4} {
    set upper [[find_slice [expr {$column + $row - 1}]] getBBox]
    set lower [[find_slice [expr {$column + $row}]] getBBox]
    set channel [expr {([$upper yMin] - [$lower yMax]) / double($micron)}]
    if {$channel > $channel_limit} {
      utl::error FLW 951 "channel above slice [expr {$column + $row}] is $channel um, over $channel_limit um"
    }
    puts "channel above slice [expr {$column + $row}]: $channel um"
  }
}

tre_check_macros macro_placement
