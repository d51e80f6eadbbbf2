# MOVED CELLS
# Lists the cells of a start database that an ECO's final database holds in another place or
# orientation, as the names for the [frozen] section's except list of the ECO's sign-off
# configuration. The ECO stages keep every cell of the start database in place, except a cell that
# a repair round resized and that no longer fits where it was (place_changed_cells in
# flow/scripts/route_changed_nets.tcl).
#   TRE_START=build/tre_slice/final.odb TRE_FINAL=build/tre_slice_eco1/final.odb \
#     openroad -exit -no_init -no_splash eco/derive/moved_cells.tcl
# It ends with an error when it can read neither database.
foreach var {TRE_START TRE_FINAL} {
  if {![info exists ::env($var)] || ![file readable $::env($var)]} {
    error "$var is not set to a readable database"
  }
}

proc places {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
  }
  odb::dbDatabase_destroy $db
  return $places
}

set start [places $::env(TRE_START)]
set final [places $::env(TRE_FINAL)]
set moved {}
dict for {name place} $start {
  if {[dict exists $final $name] && [dict get $final $name] ne $place} {
    lappend moved $name
  }
}
puts "Cells of $::env(TRE_START) moved in $::env(TRE_FINAL): [llength $moved]"
# The except list takes a name as the check prints it, without the database's escapes.
puts "\[[join [lmap name [lsort $moved] {format {"%s"} [string map {"\\" ""} $name]}] {, }]\]"
