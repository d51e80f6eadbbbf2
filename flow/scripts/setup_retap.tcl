# SETUP BY CLOCK LEAF
# Registers that end a failing setup path by at most 40 ps move, leaf by leaf, onto a twin of their
# leaf that hangs behind delay buffers on the same branch net, as long as every path that they
# start keeps 10 ps of slack after the move. Port registers stay, since the port budgets hold them
# near the mean. In
# run slice49 the context bank's reads ended at p2_egress_word 30.4 ps short at SS, where sizing
# won nothing back, while the paths from those registers had 747 ps to spare; the leaves within
# 30 um of them all lay within 7 ps of their own, so a later leaf had to be made.
# The caller has the extracted parasitics loaded and the clocks propagated. Hold paths into a moved
# register lose what it gains, and the hold repair that follows takes them up.
source $::env(TRE_SCRIPTS)/port_registers.tcl
source $::env(TRE_SCRIPTS)/clock_leaves.tcl
set delay_cell BUFx4_ASAP7_75t_L
set delay_step_ps 20.0  ;# one delay buffer at SS, light load
set skew_limit_ps 40.0

# The failing endpoints and the slack of the paths that each one starts are read before any
# change, because an edit of the netlist frees the timing paths found.
set ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0.0] {
  lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}
set groups {}
foreach end $ends {
  lassign $end endpoint slack
  set cell [get_cells -of_objects [get_pins $endpoint]]
  set inst [sta::sta_to_db_inst $cell]
  if {$inst eq "NULL" || ![is_register $inst] || [dict exists $port_registers [$inst getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || ![dict exists $leaves [$clock_net getName]]} continue
  set given 1e9
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    set output_slack [get_property $output slack_max]
    if {$output_slack ne "" && $output_slack < $given} {
      set given $output_slack
    }
  }
  # A larger miss is not a matter of skew, and sizing takes it.
  if {-$slack > $skew_limit_ps} continue
  dict lappend groups [$clock_net getName] [list $inst [expr {-$slack + 5.0}] $given]
}

# Late twins
# Names carry the repair round, since a later round may add twins beside those of an earlier one.
set block [ord::get_db_block]
set twin_prefix setup_twin_[expr {[info exists ::env(TRE_REPAIR_ROUND)] ? $::env(TRE_REPAIR_ROUND) : 0}]
set setup_twins 0
set setup_retapped 0
dict for {leaf_name members} $groups {
  set need 0.0
  set given 1e9
  foreach member $members {
    lassign $member inst member_need member_given
    set need [expr {max($need, $member_need)}]
    set given [expr {min($given, $member_given)}]
  }
  set steps [expr {int(ceil($need / $delay_step_ps))}]
  set steps [expr {min($steps, int(floor(($given - 10.0) / $delay_step_ps)))}]
  if {$steps < 1} continue

  lassign [dict get $leaves $leaf_name] net driver x y
  set leaf [$driver getInst]
  set upstream [[$leaf findITerm A] getNet]
  for {set step 0} {$step < $steps} {incr step} {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] ${twin_prefix}_${setup_twins}_delay_$step]
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $upstream
    set upstream [odb::dbNet_create $block ${twin_prefix}_${setup_twins}_delay_${step}_clk]
    $upstream setSigType CLOCK
    [$delay findITerm Y] connect $upstream
  }
  set twin [odb::dbInst_create $block [$leaf getMaster] ${twin_prefix}_$setup_twins]
  $twin setLocation $x $y
  $twin setPlacementStatus PLACED
  [$twin findITerm A] connect $upstream
  set twin_net [odb::dbNet_create $block ${twin_prefix}_${setup_twins}_clk]
  $twin_net setSigType CLOCK
  [$twin findITerm Y] connect $twin_net
  foreach member $members {
    set clock_pin [[lindex $member 0] findITerm CLK]
    $clock_pin disconnect
    $clock_pin connect $twin_net
    incr setup_retapped
  }
  incr setup_twins
}
puts "Registers moved to late leaf twins for setup: $setup_retapped on $setup_twins twins"
