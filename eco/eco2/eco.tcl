source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
source $::env(TRE_SCRIPTS)/route_changed_nets.tcl
source $::env(TRE_ECO_SCRIPTS)/eco_edit.tcl

set ::clock_tree_built 1
source $::env(TRE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The stage extracts only after routing. Extraction rewrites the routed wires, after which the
# detailed router read the untouched nets with about 650,000 violations, so the timing before the
# ECO is taken in a session of its own.
set state [cell_state $block]
global_route -start_incremental

# WATERMARK REGISTER AND ARRIVAL DECISION
# Four scan flops join the clock leaf of timeout bit 0 and its scan chain, ahead of that bit. Both
# nets are taken from the register in the routed database. The write decode of address 2 reuses the
# decode of address bits 13 to 3 that the timeout and window writes share, and a read of address 2
# puts the watermark on the response word's sequence bits 0 to 3, where the base gives zeros.
#
# An ahead arrival that finds the count at or above a non-zero watermark neither inserts nor counts
# as full (the room and full terms are cleared), and is held. The hold marks its retry in a new
# register, forced_pending, which the retry carries into the check stage as p1_forced, and there
# the retry takes the expiry action (gap marker and forced pop) and is held again. Both registers
# join the clock leaf and scan chain of held_last, ahead of it. The gates
# spliced are the response bits, the room, full and hold terms, the expiry's inverted due term, and
# both polarities of the input FIFO's commit. The release decision reads the room term through an
# inverter, which is given the base room term with the watermark case added.
#
# The ahead and window terms arrive last, about 1,130 ps at SS. They enter a NOR3 of their own, which
# feeds only the hold, the FIFO commit and the mark. The commit's OR3 keeps the base hold with the
# action entering behind it in both polarities. The forced pop reads the mark and the terms that the
# base's own expiry reads (check stage active, count not 0, flow open and neither pending nor
# flushing), which settle early. Taken in the arrival's own cycle instead, the forced pop put the
# ahead compare in front of the due term's broadcast, and three forms of it missed setup at SS by
# 148.4, 31.7 and 44.6 ps (runs/eco_1_2.rst).

# CELL LIST
# Written by eco/derive/eco_cells.py from the synthesized netlist.
set drivers {{_51113_} Y {_51102_} Y {_51091_} Y {_51083_} Y {_41730_} Y {_49579_} Y {_41432_} Y {_34568_} Y {_34569_} Y {_34639_} Y}
eco_splice {_51113_} Y eco2_egress0_base
eco_splice {_51102_} Y eco2_egress1_base
eco_splice {_51091_} Y eco2_egress2_base
eco_splice {_51083_} Y eco2_egress3_base
eco_splice {_41730_} Y eco2_room_base
eco_splice {_49579_} Y eco2_full_base
eco_splice {_41432_} Y eco2_expiry_due_base
eco_splice {_34568_} Y eco2_hold_base
eco_splice {_34569_} Y eco2_commit_n_base
eco_splice {_34639_} Y eco2_commit_base
eco_cell {eco2_address1} INVx1_ASAP7_75t_L {A {pin {u_context_pipeline.config_write_address[1]$_DFFE_PP_} QN} Y {net eco2_address1_out}}
eco_cell {eco2_write} AND4x1_ASAP7_75t_L {A {pin {_40023_} Y} B {pin {u_context_pipeline.config_write_address[2]$_DFFE_PP_} QN} C {net eco2_address1_out} D {pin {u_context_pipeline.config_write_address[0]$_DFFE_PP_} QN} Y {net eco2_write_out}}
eco_cell {eco2_load} OR2x2_ASAP7_75t_L {A {net eco2_write_out} B {pin {reset_n$_DFF_P_} QN} Y {net eco2_load_out}}
eco_cell {eco2_data0} AND2x2_ASAP7_75t_L {A {pin {_37388_} Y} B {pin {_54588_} Y} Y {net eco2_data0_out}}
eco_cell {eco2_keep0} NOR2x1_ASAP7_75t_L {A {net eco2_load_out} B {net eco2_watermark_qn0} Y {net eco2_keep0_out}}
eco_cell {eco2_next0} AO21x1_ASAP7_75t_L {A1 {net eco2_load_out} A2 {net eco2_data0_out} B {net eco2_keep0_out} Y {net eco2_next0_out}}
eco_cell {u_config.watermark\[0\]$_SDFFE_PN0P_} SDFHx1_ASAP7_75t_L {CLK {net_of {u_config.timeout[0]$_SDFFE_PN0P_} CLK} D {net eco2_next0_out} SE {net_of {u_config.timeout[0]$_SDFFE_PN0P_} SE} SI {net_of {u_config.timeout[0]$_SDFFE_PN0P_} SI} QN {net eco2_watermark_qn0}}
eco_cell {eco2_data1} AND2x2_ASAP7_75t_L {A {pin {_37384_} Y} B {pin {_54588_} Y} Y {net eco2_data1_out}}
eco_cell {eco2_keep1} NOR2x1_ASAP7_75t_L {A {net eco2_load_out} B {net eco2_watermark_qn1} Y {net eco2_keep1_out}}
eco_cell {eco2_next1} AO21x1_ASAP7_75t_L {A1 {net eco2_load_out} A2 {net eco2_data1_out} B {net eco2_keep1_out} Y {net eco2_next1_out}}
eco_cell {u_config.watermark\[1\]$_SDFFE_PN0P_} SDFHx1_ASAP7_75t_L {CLK {net_of {u_config.timeout[0]$_SDFFE_PN0P_} CLK} D {net eco2_next1_out} SE {net_of {u_config.timeout[0]$_SDFFE_PN0P_} SE} SI {net eco2_watermark_qn0} QN {net eco2_watermark_qn1}}
eco_cell {eco2_data2} AND2x2_ASAP7_75t_L {A {pin {_37369_} Y} B {pin {_54588_} Y} Y {net eco2_data2_out}}
eco_cell {eco2_keep2} NOR2x1_ASAP7_75t_L {A {net eco2_load_out} B {net eco2_watermark_qn2} Y {net eco2_keep2_out}}
eco_cell {eco2_next2} AO21x1_ASAP7_75t_L {A1 {net eco2_load_out} A2 {net eco2_data2_out} B {net eco2_keep2_out} Y {net eco2_next2_out}}
eco_cell {u_config.watermark\[2\]$_SDFFE_PN0P_} SDFHx1_ASAP7_75t_L {CLK {net_of {u_config.timeout[0]$_SDFFE_PN0P_} CLK} D {net eco2_next2_out} SE {net_of {u_config.timeout[0]$_SDFFE_PN0P_} SE} SI {net eco2_watermark_qn1} QN {net eco2_watermark_qn2}}
eco_cell {eco2_data3} AND2x2_ASAP7_75t_L {A {pin {_37360_} Y} B {pin {_54588_} Y} Y {net eco2_data3_out}}
eco_cell {eco2_keep3} NOR2x1_ASAP7_75t_L {A {net eco2_load_out} B {net eco2_watermark_qn3} Y {net eco2_keep3_out}}
eco_cell {eco2_next3} AO21x1_ASAP7_75t_L {A1 {net eco2_load_out} A2 {net eco2_data3_out} B {net eco2_keep3_out} Y {net eco2_next3_out}}
eco_cell {u_config.watermark\[3\]$_SDFFE_PN0P_} SDFHx1_ASAP7_75t_L {CLK {net_of {u_config.timeout[0]$_SDFFE_PN0P_} CLK} D {net eco2_next3_out} SE {net_of {u_config.timeout[0]$_SDFFE_PN0P_} SE} SI {net eco2_watermark_qn2} QN {net eco2_watermark_qn3}}
eco_cell {eco2_read_select} AND5x1_ASAP7_75t_L {A {pin {_50858_} Y} B {pin {u_context_pipeline.p2_egress_word[25]$_DFFE_PP_} QN} C {pin {_50193_} Y} D {pin {u_context_pipeline.p2_egress_word[23]$_DFFE_PP_} QN} E {pin {_50853_} Y} Y {net eco2_read_select_out}}
eco_cell {eco2_value0} INVx1_ASAP7_75t_L {A {net eco2_watermark_qn0} Y {net eco2_value0_out}}
eco_cell {eco2_egress0} AO21x1_ASAP7_75t_L {A1 {net eco2_read_select_out} A2 {net eco2_value0_out} B {net eco2_egress0_base} Y {spliced {_51113_} Y}}
eco_cell {eco2_value1} INVx1_ASAP7_75t_L {A {net eco2_watermark_qn1} Y {net eco2_value1_out}}
eco_cell {eco2_egress1} AO21x1_ASAP7_75t_L {A1 {net eco2_read_select_out} A2 {net eco2_value1_out} B {net eco2_egress1_base} Y {spliced {_51102_} Y}}
eco_cell {eco2_value2} INVx1_ASAP7_75t_L {A {net eco2_watermark_qn2} Y {net eco2_value2_out}}
eco_cell {eco2_egress2} AO21x1_ASAP7_75t_L {A1 {net eco2_read_select_out} A2 {net eco2_value2_out} B {net eco2_egress2_base} Y {spliced {_51091_} Y}}
eco_cell {eco2_value3} INVx1_ASAP7_75t_L {A {net eco2_watermark_qn3} Y {net eco2_value3_out}}
eco_cell {eco2_egress3} AO21x1_ASAP7_75t_L {A1 {net eco2_read_select_out} A2 {net eco2_value3_out} B {net eco2_egress3_base} Y {spliced {_51083_} Y}}
eco_cell {eco2_ge0} OR2x2_ASAP7_75t_L {A {pin {_34553_} Y} B {net eco2_watermark_qn0} Y {net eco2_ge0_out}}
eco_cell {eco2_above1} AND2x2_ASAP7_75t_L {A {pin {_42347_} Y} B {net eco2_watermark_qn1} Y {net eco2_above1_out}}
eco_cell {eco2_same1} XOR2x1_ASAP7_75t_L {A {pin {_42347_} Y} B {net eco2_watermark_qn1} Y {net eco2_same1_out}}
eco_cell {eco2_ge1} AO21x1_ASAP7_75t_L {A1 {net eco2_same1_out} A2 {net eco2_ge0_out} B {net eco2_above1_out} Y {net eco2_ge1_out}}
eco_cell {eco2_above2} AND2x2_ASAP7_75t_L {A {pin {_44773_} Y} B {net eco2_watermark_qn2} Y {net eco2_above2_out}}
eco_cell {eco2_same2} XOR2x1_ASAP7_75t_L {A {pin {_44773_} Y} B {net eco2_watermark_qn2} Y {net eco2_same2_out}}
eco_cell {eco2_ge2} AO21x1_ASAP7_75t_L {A1 {net eco2_same2_out} A2 {net eco2_ge1_out} B {net eco2_above2_out} Y {net eco2_ge2_out}}
eco_cell {eco2_above3} AND2x2_ASAP7_75t_L {A {pin {_44768_} Y} B {net eco2_watermark_qn3} Y {net eco2_above3_out}}
eco_cell {eco2_same3} XOR2x1_ASAP7_75t_L {A {pin {_44768_} Y} B {net eco2_watermark_qn3} Y {net eco2_same3_out}}
eco_cell {eco2_below} AOI21x1_ASAP7_75t_L {A1 {net eco2_same3_out} A2 {net eco2_ge2_out} B {net eco2_above3_out} Y {net eco2_below_out}}
eco_cell {eco2_zero} AND4x1_ASAP7_75t_SL {A {net eco2_watermark_qn0} B {net eco2_watermark_qn1} C {net eco2_watermark_qn2} D {net eco2_watermark_qn3} Y {net eco2_zero_out}}
eco_cell {eco2_clear} OR2x2_ASAP7_75t_SL {A {net eco2_below_out} B {net eco2_zero_out} Y {net eco2_clear_out}}
eco_cell {eco2_reached} NOR2x1_ASAP7_75t_SL {A {net eco2_below_out} B {net eco2_zero_out} Y {net eco2_reached_out}}
eco_cell {eco2_room} AND2x2_ASAP7_75t_SL {A {net eco2_room_base} B {net eco2_clear_out} Y {spliced {_41730_} Y}}
eco_cell {eco2_full} AND2x2_ASAP7_75t_SL {A {net eco2_full_base} B {net eco2_clear_out} Y {spliced {_49579_} Y}}
eco_cell {eco2_reached_here} AND2x2_ASAP7_75t_SL {A {net eco2_reached_out} B {pin {_49578_} Y} Y {net eco2_reached_here_out}}
eco_cell {eco2_ahead_here} NOR3x2_ASAP7_75t_SL {A {pin {_41988_} Y} B {pin {_41729_} Y} C {pin {_41838_} Y} Y {net eco2_ahead_here_out}}
eco_cell {eco2_open_reached} NOR2x1_ASAP7_75t_SL {A {net eco2_clear_out} B {pin {_41732_} Y} Y {net eco2_open_reached_out}}
eco_cell {eco2_action_inv} NAND2x2_ASAP7_75t_SL {A {net eco2_ahead_here_out} B {net eco2_open_reached_out} Y {net eco2_action_inv_out}}
eco_cell {eco2_select} INVx1_ASAP7_75t_SL {A {pin {_34713_} Y} Y {net eco2_select_out}}
eco_cell {eco2_keep_n} OR2x2_ASAP7_75t_SL {A {net eco2_forced_pending_qn} B {net eco2_select_out} Y {net eco2_keep_n_out}}
eco_cell {eco2_forced_next} AOI21x1_ASAP7_75t_SL {A1 {net eco2_action_inv_out} A2 {net eco2_keep_n_out} B {pin {reset_n$_DFF_P_} QN} Y {net eco2_forced_next_out}}
eco_cell {u_context_pipeline.forced_pending$_SDFF_PN0_} SDFHx1_ASAP7_75t_L {CLK {net_of {u_context_pipeline.held_last$_SDFF_PN0_} CLK} D {net eco2_forced_next_out} SE {net_of {u_context_pipeline.held_last$_SDFF_PN0_} SE} SI {net_of {u_context_pipeline.held_last$_SDFF_PN0_} SI} QN {net eco2_forced_pending_qn}}
eco_cell {eco2_fifo_n} INVx1_ASAP7_75t_SL {A {pin {_34611_} Y} Y {net eco2_fifo_n_out}}
eco_cell {eco2_retry} NOR2x1_ASAP7_75t_SL {A {net eco2_forced_pending_qn} B {net eco2_fifo_n_out} Y {net eco2_retry_out}}
eco_cell {u_context_pipeline.p1_forced$_DFF_P_} SDFHx1_ASAP7_75t_L {CLK {net_of {u_context_pipeline.held_last$_SDFF_PN0_} CLK} D {net eco2_retry_out} SE {net_of {u_context_pipeline.held_last$_SDFF_PN0_} SE} SI {net eco2_forced_pending_qn} QN {net eco2_p1_forced_qn}}
eco_cell {eco2_forced_n} OR4x1_ASAP7_75t_SL {A {net eco2_p1_forced_qn} B {pin {_34493_} Y} C {pin {_34566_} Y} D {pin {_41236_} Y} Y {net eco2_forced_n_out}}
eco_cell {eco2_expiry_due} AND2x2_ASAP7_75t_SL {A {net eco2_expiry_due_base} B {net eco2_forced_n_out} Y {spliced {_41432_} Y}}
eco_cell {eco2_hold} AO21x2_ASAP7_75t_SL {A1 {net eco2_ahead_here_out} A2 {net eco2_open_reached_out} B {net eco2_hold_base} Y {spliced {_34568_} Y}}
eco_cell {eco2_commit} AND2x2_ASAP7_75t_SL {A {net eco2_commit_base} B {net eco2_action_inv_out} Y {spliced {_34639_} Y}}
eco_cell {eco2_commit_n} NAND2x2_ASAP7_75t_SL {A {net eco2_commit_base} B {net eco2_action_inv_out} Y {spliced {_34569_} Y}}
eco_cell {eco2_release_room} OR2x2_ASAP7_75t_SL {A {net eco2_reached_here_out} B {net eco2_room_base} Y {net eco2_release_room_out}}
eco_rewire {u_config.timeout[0]$_SDFFE_PN0P_} SI {net eco2_watermark_qn3}
eco_rewire {u_context_pipeline.held_last$_SDFF_PN0_} SI {net eco2_p1_forced_qn}
eco_rewire {_34569_} C {net eco2_hold_base}
eco_rewire {_34639_} A {net eco2_commit_n_base}
eco_rewire {_49588_} A {net eco2_release_room_out}

# PLACEMENT AND ROUTING
eco_place_new_cells 3.0
eco_route_and_write $block $state $drivers
