# The tree builder keeps clock slew under Liberty's limit, far above the sharp edges that the
# registers need (60 ps at TT). A leaf net that is too slow at SS has its farther half of loads
# moved behind a buffer of their own, placed at their centre. The caller sets slew_limit_ps.
set block [ord::get_db_block]
set leaf_buffer BUFx12_ASAP7_75t_L
set split 0
foreach net [get_nets -hierarchical *] {
  set odb_net [sta::sta_to_db_net $net]
  if {$odb_net eq "NULL" || [$odb_net getSigType] ne "CLOCK"} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $loads] < 4 || [llength $driver] != 1} {
    continue
  }
  set worst 0.0
  foreach pin $loads {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  if {$worst <= $slew_limit_ps} {
    continue
  }
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] driver_x driver_y
  set ranked {}
  foreach pin $loads {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $pin $x $y]
  }
  set ranked [lsort -real -index 0 $ranked]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]
  set sum_x 0
  set sum_y 0
  set far_pins {}
  foreach entry $far {
    lappend far_pins [lindex $entry 1]
    set sum_x [expr {$sum_x + [lindex $entry 2]}]
    set sum_y [expr {$sum_y + [lindex $entry 3]}]
  }
  set micron [$block getDbUnitsPerMicron]
  set centre [list [expr {$sum_x / [llength $far] / double($micron)}] [expr {$sum_y / [llength $far] / double($micron)}]]
  insert_buffer -buffer_cell $leaf_buffer -net [get_name $net] -load_pins $far_pins -location $centre \
    -buffer_name repair_clock_split_$split -net_name repair_clock_split_$split
  puts [format "Clock net %s: %.1f ps at SS, %d of %d loads moved" [get_name $net] $worst [llength $far] \
    [llength $loads]]
  incr split
}
puts "Clock leaf nets split: $split"
