# SETTINGS
set database $::env(TRE_DATABASE)
set margin_ps 80.0
set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform

# LIBRARIES AT SS
foreach library [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_*.lib*]] {
  read_liberty $library
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $database

# CONSTRAINTS AND PARASITICS
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
source constraints/tre_slice.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
source flow/scripts/parasitics.tcl
if {[info exists ::env(TRE_SPEF)]} {
  read_spef $::env(TRE_SPEF)
} else {
  estimate_parasitics -placement
}

# SIFT COMPARE
# Every path that starts at a heap bank's read data and ends in a heap register is a sift step.
set banks [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*" *u_heap_engine*]
if {[llength $banks] != 9} {
  puts "SIFT MARGIN FAIL: found [llength $banks] heap banks, expected 9"
  exit 1
}
set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
set paths [find_timing_paths -from $banks -path_delay max -group_path_count 1]
if {[llength $paths] == 0} {
  puts "SIFT MARGIN FAIL: no timed path from the heap banks"
  exit 1
}
set slack_ps [expr {[get_property [lindex $paths 0] slack]}]
report_checks -from $banks -path_delay max -format full -digits 1
puts [format "sift compare from the banks: slack %.1f ps" $slack_ps]

# ECO 1 FLIP POINTS
# ECO 1 inverts each compare's result at the cell outputs that its script splices, and most sift
# paths start at a level's read address register rather than at a bank. On slice50 the paths
# through those outputs had 29.2 to 269.7 ps where the paths from the banks had 140.4 ps, so each
# spliced output is timed as well.
set handle [open eco/eco1/eco.tcl]
set flips {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^eco_splice \{([^\}]+)\} (\S+) } $line -> cell pin]} {
    lappend flips $cell/$pin
  }
}
close $handle
if {[llength $flips] == 0} {
  puts "SIFT MARGIN FAIL: no eco_splice line in eco/eco1/eco.tcl"
  exit 1
}
foreach flip $flips {
  set pin [get_pins -quiet $flip]
  if {$pin eq ""} {
    puts "SIFT MARGIN FAIL: ECO 1 flip point $flip is not in the database"
    exit 1
  }
  set flip_paths [find_timing_paths -through $pin -path_delay max -group_path_count 1]
  if {[llength $flip_paths] == 0} {
    puts "SIFT MARGIN FAIL: no timed path through $flip"
    exit 1
  }
  set path [lindex $flip_paths 0]
  set flip_slack [get_property $path slack]
  puts [format "ECO 1 flip point %s: slack %.1f ps, %s to %s" $flip $flip_slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  set slack_ps [expr {min($slack_ps, $flip_slack)}]
}

puts [format "sift compare slack %.1f ps, worst slack of the slice %.1f ps, margin required %.1f ps" $slack_ps $worst $margin_ps]
if {$slack_ps < $margin_ps} {
  puts "SIFT MARGIN FAIL"
  exit 1
}
puts "SIFT MARGIN PASS"
