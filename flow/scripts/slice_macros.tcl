source $::env(TRE_SCRIPTS)/flow_checks.tcl

# BANK ROWS
# North to south, west bank then east bank. Banks are found by master and by the
# hierarchy that the heap engine and context pipeline give them.
set rows {
  {{fakeregfile_64x64  {u_context_pipeline\.u_context_bank\.}}
   {fakeregfile_64x64  {u_heap_engine\.u_root_bank\.}}}
  {{fakeregfile_64x64  {u_heap_engine\.g_level\[1\]\..*g_bank\[0\]\.}}
   {fakeregfile_64x64  {u_heap_engine\.g_level\[1\]\..*g_bank\[1\]\.}}}
  {{fakeregfile_128x64 {u_heap_engine\.g_level\[2\]\..*g_bank\[0\]\.}}
   {fakeregfile_128x64 {u_heap_engine\.g_level\[2\]\..*g_bank\[1\]\.}}}
  {{fakeregfile_128x64 {u_heap_engine\.g_level\[3\]\..*g_bank\[0\]\.}}
   {fakeregfile_128x64 {u_heap_engine\.g_level\[3\]\..*g_bank\[1\]\.}}}
  {{fakeregfile_128x64 {u_heap_engine\.g_level\[3\]\..*g_bank\[2\]\.}}
   {fakeregfile_128x64 {u_heap_engine\.g_level\[3\]\..*g_bank\[3\]\.}}}
}

proc find_bank {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp -- $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 910 "bank pattern $pattern on $master matches [llength $found] instances"
  }
  return [lindex $found 0]
}

# OUTLINE OF THE ALLEY
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($micron)}]
set core_east [expr {[$core xMax] / double($micron)}]
set core_north [expr {[$core yMax] / double($micron)}]
set core_south [expr {[$core yMin] / double($micron)}]

set west_zone 28.0
set north_band 12.0
set south_band 6.0
set bank_width 8.36

# The east column sits on the core's east edge and the channel takes what is left.
set west_column [expr {$core_west + $west_zone}]
set east_column [expr {$core_east - $bank_width}]
set channel [expr {$east_column - $west_column - $bank_width}]
if {$channel < 20.0} {
  utl::error FLW 911 "channel between the bank columns is [format %.2f $channel] um"
}
puts [format "macro alley: west column at %.3f um, east column at %.3f um, channel %.2f um" $west_column $east_column $channel]

# ROW GAPS
# The banks block M1 to M4, so every net between the west zone and the channel crosses the west
# column in the gaps between rows, on M4 and what M2 the rails leave. The height that the banks
# leave is shared out between the gaps, with the north band and a south band kept.
set bank_height 0.0
foreach row $rows {
  set bank_height [expr {$bank_height + [[[find_bank {*}[lindex $row 0]] getMaster] getHeight] / double($micron)}]
}
set row_gap [expr {($core_north - $core_south - $north_band - $south_band - $bank_height) / ([llength $rows] - 1)}]
if {$row_gap < 3.0} {
  utl::error FLW 913 "gaps between bank rows are [format %.2f $row_gap] um"
}
puts [format "bank rows: %.2f um of banks, gaps of %.2f um" $bank_height $row_gap]

# PLACEMENT
# The banks have every pin on their west edge, so the west column is mirrored to face the channel.
set top [expr {$core_north - $north_band}]
foreach row $rows {
  lassign $row west east
  set west_inst [find_bank {*}$west]
  set east_inst [find_bank {*}$east]
  set height [expr {[[$west_inst getMaster] getHeight] / double($micron)}]
  set bottom [expr {$top - $height}]
  if {$bottom < $core_south} {
    utl::error FLW 912 "bank rows run past the south edge of the core"
  }
  place_macro -macro_name [$west_inst getName] -location [list $west_column $bottom] -orientation MY
  place_macro -macro_name [$east_inst getName] -location [list $east_column $bottom] -orientation R0
  set top [expr {$bottom - $row_gap}]
}

tre_check_macros macro_placement
