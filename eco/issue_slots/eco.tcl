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
set drivers {{_51414_} Y}
eco_splice {_51414_} Y slots_fire_base
eco_cell {slots_commit_offered} NAND3x1_ASAP7_75t_SL {A {pin {u_head_match.u_fifo.level[0]$_SDFFE_PN0P_} QN} B {pin {u_head_match.u_fifo.level[1]$_SDFFE_PN0P_} QN} C {pin {u_head_match.u_fifo.level[2]$_SDFFE_PN0P_} QN} Y {net slots_commit_offered_out}}
eco_cell {slots_pop_free} OR2x2_ASAP7_75t_SL {A {pin {u_issue_queue.pops_outstanding[2]$_SDFF_PN0_} QN} B {net slots_commit_offered_out} Y {net slots_pop_free_out}}
eco_cell {slots_fire} OA21x2_ASAP7_75t_SL {A1 {pin {u_issue_queue.op_pop$_DFFE_PN_} QN} A2 {pin {u_issue_queue.pops_outstanding[2]$_SDFF_PN0_} QN} B {net slots_fire_base} Y {spliced {_51414_} Y}}
eco_cell {slots_staged_kept} INVx1_ASAP7_75t_SL {A {spliced {_51414_} Y} Y {net slots_staged_kept_out}}
eco_cell {slots_insert_issued} NOR3x1_ASAP7_75t_SL {A {pin {u_issue_queue.staged_valid$_SDFFE_PN0P_} QN} B {pin {u_heap_engine.issue_slot$_SDFF_PN0_} QN} C {pin {_50076_} Y} Y {net slots_insert_issued_out}}
eco_cell {slots_issue_claim} AO21x2_ASAP7_75t_SL {A1 {pin {u_issue_queue.level[3]$_SDFF_PN0_} QN} A2 {pin {_34598_} Y} B {net slots_insert_issued_out} Y {net slots_issue_claim_out}}
eco_substitute {_34607_} Y {slots_issue_select} AND3x2_ASAP7_75t_SL {A {net slots_issue_claim_out} B {pin {_50655_} Y} C {pin {_34606_} Y}}
eco_rewire {_37897_} A {net slots_pop_free_out} {pin {u_issue_queue.pops_outstanding[2]$_SDFF_PN0_} QN}
eco_rewire {_38078_} A {net slots_pop_free_out} {pin {u_issue_queue.pops_outstanding[2]$_SDFF_PN0_} QN}
eco_rewire {_38711_} A1 {net slots_pop_free_out} {pin {u_issue_queue.pops_outstanding[2]$_SDFF_PN0_} QN}
eco_rewire {_38622_} A {net slots_pop_free_out} {pin {u_issue_queue.pops_outstanding[2]$_SDFF_PN0_} QN}
eco_rewire {_38402_} A1 {net slots_pop_free_out} {pin {u_issue_queue.pops_outstanding[2]$_SDFF_PN0_} QN}
eco_rewire {_38514_} A1 {net slots_pop_free_out} {pin {u_issue_queue.pops_outstanding[2]$_SDFF_PN0_} QN}
eco_rewire {_38125_} A {net slots_pop_free_out} {pin {u_issue_queue.pops_outstanding[2]$_SDFF_PN0_} QN}
eco_rewire {_38222_} B {net slots_pop_free_out} {pin {u_issue_queue.pops_outstanding[2]$_SDFF_PN0_} QN}
eco_rewire {_48133_} A2 {net slots_staged_kept_out} {pin {_51413_} Y}

# PLACEMENT AND ROUTING
eco_place_new_cells 3.0
eco_route_and_write $block $state $drivers
