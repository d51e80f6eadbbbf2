# CLOCK NET RULES
# The tree's nets carry a double-width rule, and the global router stopped on one of them with
# GRT-0183 (heap underflow) while the corner above the context bank was congested. The rule is
# taken off every net before global routing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "non-default rule taken off $cleared nets"
