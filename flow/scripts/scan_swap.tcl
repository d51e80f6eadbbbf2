source $::env(TRE_SCRIPTS)/flow_checks.tcl

# The new scan inputs stay open until the chains are stitched, so the constraints are checked first.
tre_check_constraints floorplan

# SCAN FLOPS
# Synthesis maps every register to DFFHQN. Each is swapped for the SDFH of the same drive and Vt,
# and its scan enable joins scan_en. The masters differ in their pins, so each flop is replaced by a
# new instance of the same name rather than swapped in place. Flops with an asynchronous reset belong to reset synchronizers
# and stay out of the chains, since the kit has no scan flop with an asynchronous reset.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The clk_ref divider also stays out. In a chain it made paths between the two clocks, which are
# asynchronous in the functional mode and whose trees differ by some 600 ps in the shift mode.
set reference {}
if {[llength [get_clocks -quiet clk_ref]]} {
  foreach cell [all_registers -clock clk_ref -cells] {
    lappend reference [[sta::sta_to_db_inst $cell] getName]
  }
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {[$inst getName] in $reference} {
    incr kept
  } elseif {[regexp {^DFFHQNx([123])_ASAP7_75t_(SL|L|R)$} $master_name -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan"]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_inst rename $name
    incr swapped
  } elseif {[string match DFFASRHQN* $master_name]} {
    incr kept
  } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* $master_name]} {
    utl::error FLW 931 "[$inst getName] is a $master_name, which has no scan twin"
  }
}
puts "scan swap: $swapped flops swapped, $kept reset synchronizer and clk_ref flops kept"
