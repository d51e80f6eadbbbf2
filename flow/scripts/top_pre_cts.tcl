# SLICE CLOCK PINS
# The slices are taken off clk_core before the tree is built, because the tree builder would put
# them on one tree with the clock gates and pad the register tree to match. They get their own
# trunk after the register tree is built.
set block [ord::get_db_block]
set slice_clock [odb::dbNet_create $block slice_clock]
$slice_clock setSigType CLOCK

set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "tre_slice"} {
    continue
  }
  set pin [$inst findITerm clk_core]
  $pin disconnect
  $pin connect $slice_clock
  incr moved
}
if {$moved != 8} {
  utl::error FLW 961 "found $moved slice clock pins, expected 8"
}
puts "slice clock pins taken off clk_core: $moved"
