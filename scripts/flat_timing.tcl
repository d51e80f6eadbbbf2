suppress_msg 1212

set verdict "FLAT TIMING"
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

  # results
  set setup [worst_slack -max]
  set hold [worst_slack -min]
  set setup_total [total_negative_slack -max]
  set hold_total [total_negative_slack -min]
  puts [format "setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $setup $setup_total $hold $hold_total]
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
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
