source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
source $::env(TRE_SCRIPTS)/route_changed_nets.tcl
source $::env(TRE_ECO_SCRIPTS)/eco_edit.tcl

set ::clock_tree_built 1
source $::env(TRE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# As in both ECOs, the timing before the change is taken in a session of its own.
set state [cell_state $block]
global_route -start_incremental

# POP SLOTS AND ISSUE ENTRIES
# A pop slot is free for the step slot being staged when its commit is taken in the staging cycle, and
# an issue entry is free for a transaction selected in the cycle in which its insert is issued. The
# pop count's top bit reaches the eligibility term of each of the eight entries through a new OR with
# the commit take, and the term that the expiry and FIFO selects share gains an AND of the issue fire,
# an insert, no commit offered and egress and release room. Every load that the ECO moves is checked
# against its old driver first.

# CELL LIST
# Written by eco/derive/eco_cells.py from the synthesized netlist.
set drivers {{_34607_} Y}
eco_splice {_34607_} Y slots_issue_select_base
eco_cell {slots_pop_free} OR2x2_ASAP7_75t_SL {A {pin {u_issue_queue.pops_outstanding[2]$_SDFF_PN0_} QN} B {pin {_35528_} Y} Y {net slots_pop_free_out}}
eco_cell {slots_issue_room} AND4x1_ASAP7_75t_SL {A {pin {_51414_} Y} B {pin {u_issue_queue.op_pop$_DFFE_PN_} QN} C {pin {_50655_} Y} D {pin {_34606_} Y} Y {net slots_issue_room_out}}
eco_cell {slots_issue_select} OR2x2_ASAP7_75t_SL {A {net slots_issue_select_base} B {net slots_issue_room_out} Y {spliced {_34607_} Y}}
eco_rewire {_37897_} A {net slots_pop_free_out} {pin {u_issue_queue.pops_outstanding[2]$_SDFF_PN0_} QN}
eco_rewire {_38078_} A {net slots_pop_free_out} {pin {u_issue_queue.pops_outstanding[2]$_SDFF_PN0_} QN}
eco_rewire {_38711_} A1 {net slots_pop_free_out} {pin {u_issue_queue.pops_outstanding[2]$_SDFF_PN0_} QN}
eco_rewire {_38622_} A {net slots_pop_free_out} {pin {u_issue_queue.pops_outstanding[2]$_SDFF_PN0_} QN}
eco_rewire {_38402_} A1 {net slots_pop_free_out} {pin {u_issue_queue.pops_outstanding[2]$_SDFF_PN0_} QN}
eco_rewire {_38514_} A1 {net slots_pop_free_out} {pin {u_issue_queue.pops_outstanding[2]$_SDFF_PN0_} QN}
eco_rewire {_38125_} A {net slots_pop_free_out} {pin {u_issue_queue.pops_outstanding[2]$_SDFF_PN0_} QN}
eco_rewire {_38222_} B {net slots_pop_free_out} {pin {u_issue_queue.pops_outstanding[2]$_SDFF_PN0_} QN}

# PLACEMENT AND ROUTING
eco_place_new_cells 3.0
eco_route_and_write $block $state $drivers
