# SCAN CHAINS
# Four chains, stitched by location after global placement. The flops are cut into four bands of equal
# count from north to south, and each band is walked in strips of ten rows, alternating west to east
# and east to west. The kit's SDFH has only QN, so every chain inverts at each flop.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chains 4
set strip [expr {10 * 0.270 * $micron}]

proc is_buffer {inst} {
  return [string match BUFx* [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Port buffers from buffer_ports stand between a scan port and its chain, so both ends look through them.
proc chain_source {port_name} {
  set net [[[ord::get_db_block] findBTerm $port_name] getNet]
  while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![is_buffer $inst]} {
      break
    }
    set net [[output_iterm $inst] getNet]
  }
  return $net
}

proc chain_sink {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set net [$bterm getNet]
  set load $bterm
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set load [input_iterm [$driver getInst]]
    set net [$load getNet]
  }
  return $load
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -integer -decreasing -index 2 $flops]
set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]

for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  if {![llength $band]} {
    utl::error FLW 940 "scan chain $chain has no flops"
  }

  # order within the band
  set strips {}
  foreach flop $band {
    dict lappend strips [expr {int([lindex $flop 2] / $strip)}] $flop
  }
  set order {}
  set eastward 1
  foreach key [lsort -integer -decreasing [dict keys $strips]] {
    if {$eastward} {
      lappend order {*}[lsort -integer -increasing -index 1 [dict get $strips $key]]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 1 [dict get $strips $key]]
    }
    set eastward [expr {!$eastward}]
  }

  # stitch
  set previous [chain_source scan_in\[$chain\]]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[$inst getId]"]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low. The tie is cut off and removed once nothing else uses it.
  set load [chain_sink scan_out\[$chain\]]
  set tie_net [$load getNet]
  $load disconnect
  $load connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set drivers [$tie_net getITerms]
    if {[llength $drivers] == 1} {
      set tie [[lindex $drivers 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
  }
  puts "scan chain $chain: [llength $order] flops"
}
