suppress_msg 1212

set verdict "FLAT TIMING"

proc mean_arrival {pins} {
  if {![llength $pins]} {
    error "no register clock pins found"
  }
  set sum 0.0
  set unclocked 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      incr unclocked
      continue
    }
    set sum [expr {$sum + $arrival}]
  }
  # A register that no clock reaches would drop out of every check, so it fails the run.
  if {$unclocked} {
    error "$unclocked of [llength $pins] register clock pins have no clock arrival"
  }
  return [expr {$sum / [llength $pins]}]
}

if {[catch {
  set verdict "FLAT TIMING $::env(SIGNOFF_MODE) $::env(FLAT_CORNER)"
  set top_dir $::env(FLAT_TOP_DIR)
  set block_dir $::env(FLAT_BLOCK_DIR)
  set corner $::env(FLAT_CORNER)
  foreach path [list $top_dir/layout/final.v $block_dir/layout/final.v \
                  $top_dir/parasitics/$corner.spef $block_dir/parasitics/$corner.spef $::env(FLAT_SDC)] {
    if {![file isfile $path]} {
      error "$path not found"
    }
  }

  # netlists
  source [file join [file dirname [info script]] corner_libs.tcl]
  read_corner_libs $corner
  read_verilog $block_dir/layout/final.v
  read_verilog $top_dir/layout/final.v
  link_design tre_top

  # parasitics
  # The slice is read once and its parasitics are annotated under each of its instances.
  read_spef $top_dir/parasitics/$corner.spef
  set slices [get_cells -filter "ref_name==tre_slice"]
  if {[llength $slices] != 8} {
    error "[llength $slices] slice instances linked, 8 expected"
  }
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $block_dir/parasitics/$corner.spef
  }

  # constraints
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]

  # A constant 1 on an ICGx1's SE pin stops the clock at the gate in this timer, which left most
  # registers unclocked in the shift mode. There the enable is held on the scan flops' SE pins
  # alone, and the clock gates see it as a free input.
  if {$::env(SIGNOFF_MODE) eq "shift"} {
    unset_case_analysis [get_ports scan_en]
    set scan_flops [get_cells -hierarchical -filter "ref_name=~SDF*"]
    set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name==SE"]
  }

  # results
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set setup_total [total_negative_slack -max]
  set hold_total [total_negative_slack -min]
  puts [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $setup $setup_total $hold $hold_total]
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end

  # clock arrivals at the level crossing
  set top_registers [concat [get_cells -filter "ref_name=~SDF*"] [get_cells -filter "ref_name=~DFF*"]]
  set top_mean [mean_arrival [get_pins -of_objects $top_registers -filter "is_clock"]]
  puts [format "top registers: mean clock arrival %.1f ps" $top_mean]
  # Instance names hold brackets, so the slices' registers are sorted by name rather than found by pattern.
  foreach cell [concat [get_cells -hierarchical -filter "ref_name=~SDF*"] [get_cells -hierarchical -filter "ref_name=~DFF*"]] {
    set name [get_full_name $cell]
    set slash [string first / $name]
    if {$slash > 0} {
      dict lappend slice_registers [string range $name 0 [expr {$slash - 1}]] $cell
    }
  }
  foreach slice $slices {
    set name [get_full_name $slice]
    set slice_mean [mean_arrival [get_pins -of_objects [dict get $slice_registers $name] -filter "is_clock"]]
    puts [format "%s registers: mean clock arrival %.1f ps, %+.1f ps from the top's" $name $slice_mean [expr {$slice_mean - $top_mean}]]
  }
  if {$setup < 0.0 || $hold < 0.0} {
    error [format "negative slack across the hierarchy (setup %.1f ps, hold %.1f ps)" $setup $hold]
  }
} message]} {
  puts "FAIL $message"
  puts "$verdict FAIL"
  exit 1
}
puts "$verdict PASS"
exit 0
