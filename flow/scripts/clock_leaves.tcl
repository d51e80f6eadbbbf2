# CLOCK LEAVES
# Leaves the dict leaves (leaf net name to {net driver x y source}) of every buffer-driven net that
# clocks a register, with clock_source (the first driver above a leaf that is not a buffer, such as
# a clock gate) and clock_arrival. The caller has is_register defined and the clocks propagated.
proc clock_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUFx* [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc clock_arrival {iterm} {
  return [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![is_register $inst]} continue
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || ![string match BUFx* [[[$driver getInst] getMaster] getName]]} continue
  lassign [$driver getAvgXY] found x y
  dict set leaves [$net getName] [list $net $driver $x $y [clock_source $net]]
}
