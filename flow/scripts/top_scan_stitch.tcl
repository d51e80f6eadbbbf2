# SCAN CHAIN 4
# Chains 0 to 3 pass through the eight slices in the netlist. Chain 4 takes the top's own flops,
# stitched by location after global placement: down the west half of the north band and spine in
# strips of ten rows, then back up the east half, so that it starts and ends near the west edge.
# The flops behind one clock gate are stitched as one run, because the tree builder balances the
# gated branches against each other only coarsely and a chain that hops between them needed a
# hold buffer on most scan inputs.
source $::env(TRE_SCRIPTS)/scan_chain.tcl

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chain 4
set strip [expr {10 * 0.270 * $micron}]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]

proc output_iterm_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A flop on clk_core itself is a unit of its own. The flops behind one clock gate form one unit at
# their centre, walked in order of y and then x.
set gated {}
set singles {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set clock_driver [output_iterm_of [[$inst findITerm CLK] getNet]]
  if {$clock_driver ne "NULL" && [string match ICG* [[[$clock_driver getInst] getMaster] getName]]} {
    set clock_net [$clock_driver getNet]
    dict lappend gated [$clock_net getName] [list $inst $x $y]
  } else {
    lappend singles [list [list $inst] $x $y]
  }
}

set units $singles
dict for {net flops} $gated {
  set sum_x 0
  set sum_y 0
  foreach flop $flops {
    incr sum_x [lindex $flop 1]
    incr sum_y [lindex $flop 2]
  }
  set members {}
  foreach flop [lsort -integer -index 2 [lsort -integer -index 1 $flops]] {
    lappend members [lindex $flop 0]
  }
  lappend units [list $members [expr {$sum_x / [llength $flops]}] [expr {$sum_y / [llength $flops]}]]
}

set west {}
set east {}
foreach unit $units {
  if {[lindex $unit 1] < $middle} {
    lappend west $unit
  } else {
    lappend east $unit
  }
}
if {![llength $west] || ![llength $east]} {
  utl::error FLW 941 "scan chain $chain has flops on one side of the spine only"
}
set order [concat [serpentine $west -decreasing $strip] [serpentine $east -increasing $strip]]

# STITCH
stitch_chain $chain $order
puts "scan chain $chain: [llength $order] flops in [llength $units] runs"
