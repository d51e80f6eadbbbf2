# SLICE TRUNK
# The slices' clock pins, taken off clk_core before the tree was built, get a trunk of their own. A
# buffer beside the clk_core pin feeds the middle of the spine, which splits to a point between rows
# 0 and 1 and one between rows 2 and 3, and each of those feeds a tap between its row's two slice
# pins, so every slice sits behind the same four buffers.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm clk_core] getNet]
set slice_clock [$block findNet slice_clock]

proc trunk_buffer {name x y loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  return [$buffer findITerm A]
}

set core [$block getCoreArea]
set spine_x [expr {([$core xMin] + [$core xMax]) / 2}]
set clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "tre_slice" && [regexp {^slices\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> index]} {
    dict set clock_pins $index [$inst findITerm clk_core]
  }
}
set taps {}
for {set row 0} {$row < 4} {incr row} {
  set pins {}
  set total_y 0
  foreach slice [list $row [expr {$row + 4}]] {
    if {[dict exists $clock_pins $slice]} {
      set pin [dict get $clock_pins $slice]
      lassign [$pin getAvgXY] found x y
      lappend pins $pin
      incr total_y $y
    }
  }
  if {[llength $pins] != 2} {
    utl::error FLW 962 "row $row has [llength $pins] slice clock pins, expected 2"
  }
  set tap_y [expr {$total_y / 2}]
  lappend taps [trunk_buffer slice_clock_row$row $spine_x $tap_y $pins] $tap_y
}
lassign $taps tap0 y0 tap1 y1 tap2 y2 tap3 y3
set upper_y [expr {($y0 + $y1) / 2}]
set lower_y [expr {($y2 + $y3) / 2}]
set upper [trunk_buffer slice_clock_upper $spine_x $upper_y [list $tap0 $tap1]]
set lower [trunk_buffer slice_clock_lower $spine_x $lower_y [list $tap2 $tap3]]
set middle [trunk_buffer slice_clock_middle $spine_x [expr {($upper_y + $lower_y) / 2}] [list $upper $lower]]
set root [trunk_buffer slice_clock_root $spine_x [expr {[$core yMax] - 2 * $micron}] [list $middle]]
$root connect $port_net
odb::dbNet_destroy $slice_clock

estimate_parasitics -placement
repair_clock_nets
estimate_parasitics -placement

# BALANCE
# A slice's registers sit behind its own tree, whose delay its timing view gives as the spread from
# min_clock_tree_path to max_clock_tree_path. The middle of that spread at SS is taken as the
# slice's insertion. Whichever branch is early is delayed at its root, one buffer at a time, until
# the slices' registers and the top's registers are within 10 ps on average.
set view [open [lindex [lsearch -all -inline $::env(SLOW_LIB_FILES) */tre_slice_slow.lib] 0]]
set text [read $view]
close $view
regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> insertion_min
regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"} $text -> insertion_max
set insertion [expr {($insertion_min + $insertion_max) / 2}]
set tolerance 10.0
set step_limit 40

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc delay_before {iterm name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set upstream [$iterm getNet]
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  return [$buffer findITerm A]
}

set_propagated_clock [all_clocks]
set register_pins {}
foreach cell [all_registers -clock clk_core -edge_triggered -cells] {
  if {[get_property $cell ref_name] ne "tre_slice"} {
    lappend register_pins [sta::find_pin [get_full_name $cell]/CLK]
  }
}
set slice_pins [get_pins slices*/clk_core]
set register_root {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && $iterm ne $root} {
    lappend register_root $iterm
  }
}
if {[llength $register_root] != 1} {
  utl::error FLW 964 "clk_core drives [llength $register_root] tree roots besides the slice trunk, expected 1"
}
set register_root [lindex $register_root 0]
set slice_root $root

set skew [expr {[mean_arrival $register_pins] - [mean_arrival $slice_pins] - $insertion}]
puts [format "slice insertion %.1f ps, top registers against slice registers before balance %+.1f ps" $insertion $skew]
set steps 0
while {abs($skew) > $tolerance && $steps < $step_limit} {
  if {$skew > 0} {
    set slice_root [delay_before $slice_root slice_clock_delay_$steps]
  } else {
    set register_root [delay_before $register_root core_clock_delay_$steps]
  }
  incr steps
  estimate_parasitics -placement
  set skew [expr {[mean_arrival $register_pins] - [mean_arrival $slice_pins] - $insertion}]
}
puts [format "top registers against slice registers after %d delay buffers %+.1f ps" $steps $skew]
if {abs($skew) > $tolerance} {
  utl::error FLW 963 "clock balance stopped at $skew ps after $steps buffers"
}

# REPAIR
# Port budgets count from the built tree's mean arrival, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(TRE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
