source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
source $::env(TRE_SCRIPTS)/route_changed_nets.tcl
source $::env(TRE_ECO_SCRIPTS)/eco_edit.tcl

set ::clock_tree_built 1
source $::env(TRE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The gates whose outputs the ECO splices: the response word's low four sequence bits, the inverted
# ahead-arrival term, the insert and heap-full terms, the expiry action and its inverse, and the
# partial hold term that the input FIFO reads.
set drivers {{_50131_} Y {_50121_} Y {_50111_} Y {_50101_} Y {_41313_} Y {_41223_} Y {_41221_} Y {_40409_} Y {_42852_} Y {_33573_} Y {_43718_} Y {_33600_} Y}

# The stage extracts only after routing. Extraction rewrites the routed wires, after which the
# detailed router read the untouched nets with about 650,000 violations, so the timing before the
# ECO is taken in a session of its own.
set state [cell_state $block]
global_route -start_incremental

# WATERMARK REGISTER AND ARRIVAL DECISION
# Four scan flops are placed on the clock leaf of the timeout register and spliced into its scan chain
# ahead of timeout bit 0. The write decode of address 2 reuses the decode of the timeout and window
# writes, and a read of address 2 puts the watermark on the response word, where the base gives zeros.
# An ahead arrival that finds the count at or above a non-zero watermark neither inserts nor counts as
# full, and takes the expiry action and the hold instead. The splices come first, so that every new
# cell finds the net that it drives.
eco_splice {_50131_} Y eco2_egress0_base
eco_splice {_50121_} Y eco2_egress1_base
eco_splice {_50111_} Y eco2_egress2_base
eco_splice {_50101_} Y eco2_egress3_base
eco_splice {_41313_} Y eco2_ahead_inv_base
eco_splice {_41223_} Y eco2_insert_base
eco_splice {_41221_} Y eco2_full_base
eco_splice {_40409_} Y eco2_expiry_base
eco_splice {_42852_} Y eco2_expiry_inv_base
eco_splice {_33573_} Y eco2_hold_inv_base
eco_cell {eco2_write_low} AND4x1_ASAP7_75t_L {A {pin {_34921_} Y} B {pin {u_context_pipeline.config_write_address[2]$_DFFE_PP_} QN} C {pin {_33593_} Y} D {pin {u_context_pipeline.config_write_address[0]$_DFFE_PP_} QN} Y {net eco2_write_low_out}}
eco_cell {eco2_write} AND4x1_ASAP7_75t_L {A {pin {place7367} Y} B {pin {_33560_} Y} C {pin {_33596_} Y} D {net eco2_write_low_out} Y {net eco2_write_out}}
eco_cell {eco2_load} OR2x2_ASAP7_75t_L {A {net eco2_write_out} B {pin {reset_n$_DFF_P_} QN} Y {net eco2_load_out}}
eco_cell {eco2_data0} AND2x2_ASAP7_75t_L {A {pin {_36396_} Y} B {pin {_53522_} Y} Y {net eco2_data0_out}}
eco_cell {eco2_keep0} NOR2x1_ASAP7_75t_L {A {net eco2_load_out} B {net eco2_watermark_qn0} Y {net eco2_keep0_out}}
eco_cell {eco2_next0} AO21x1_ASAP7_75t_L {A1 {net eco2_load_out} A2 {net eco2_data0_out} B {net eco2_keep0_out} Y {net eco2_next0_out}}
eco_cell {u_config.watermark\[0\]$_SDFFE_PN0P_} SDFHx1_ASAP7_75t_L {CLK {pin {clkbuf_leaf_33_clk_core_regs} Y} D {net eco2_next0_out} SE {pin {place7485} Y} SI {pin {u_config.timeout[2]$_SDFFE_PN0P_} QN} QN {net eco2_watermark_qn0}}
eco_cell {eco2_data1} AND2x2_ASAP7_75t_L {A {pin {_36392_} Y} B {pin {_53522_} Y} Y {net eco2_data1_out}}
eco_cell {eco2_keep1} NOR2x1_ASAP7_75t_L {A {net eco2_load_out} B {net eco2_watermark_qn1} Y {net eco2_keep1_out}}
eco_cell {eco2_next1} AO21x1_ASAP7_75t_L {A1 {net eco2_load_out} A2 {net eco2_data1_out} B {net eco2_keep1_out} Y {net eco2_next1_out}}
eco_cell {u_config.watermark\[1\]$_SDFFE_PN0P_} SDFHx1_ASAP7_75t_L {CLK {pin {clkbuf_leaf_33_clk_core_regs} Y} D {net eco2_next1_out} SE {pin {place7485} Y} SI {net eco2_watermark_qn0} QN {net eco2_watermark_qn1}}
eco_cell {eco2_data2} AND2x2_ASAP7_75t_L {A {pin {_36376_} Y} B {pin {_53522_} Y} Y {net eco2_data2_out}}
eco_cell {eco2_keep2} NOR2x1_ASAP7_75t_L {A {net eco2_load_out} B {net eco2_watermark_qn2} Y {net eco2_keep2_out}}
eco_cell {eco2_next2} AO21x1_ASAP7_75t_L {A1 {net eco2_load_out} A2 {net eco2_data2_out} B {net eco2_keep2_out} Y {net eco2_next2_out}}
eco_cell {u_config.watermark\[2\]$_SDFFE_PN0P_} SDFHx1_ASAP7_75t_L {CLK {pin {clkbuf_leaf_33_clk_core_regs} Y} D {net eco2_next2_out} SE {pin {place7485} Y} SI {net eco2_watermark_qn1} QN {net eco2_watermark_qn2}}
eco_cell {eco2_data3} AND2x2_ASAP7_75t_L {A {pin {_36367_} Y} B {pin {_53522_} Y} Y {net eco2_data3_out}}
eco_cell {eco2_keep3} NOR2x1_ASAP7_75t_L {A {net eco2_load_out} B {net eco2_watermark_qn3} Y {net eco2_keep3_out}}
eco_cell {eco2_next3} AO21x1_ASAP7_75t_L {A1 {net eco2_load_out} A2 {net eco2_data3_out} B {net eco2_keep3_out} Y {net eco2_next3_out}}
eco_cell {u_config.watermark\[3\]$_SDFFE_PN0P_} SDFHx1_ASAP7_75t_L {CLK {pin {clkbuf_leaf_33_clk_core_regs} Y} D {net eco2_next3_out} SE {pin {place7485} Y} SI {net eco2_watermark_qn2} QN {net eco2_watermark_qn3}}
eco_cell {eco2_read_select} AND5x1_ASAP7_75t_L {A {pin {_49871_} Y} B {pin {u_context_pipeline.p2_egress_word[25]$_DFFE_PP_} QN} C {pin {_49257_} Y} D {pin {u_context_pipeline.p2_egress_word[23]$_DFFE_PP_} QN} E {pin {_49867_} Y} Y {net eco2_read_select_out}}
eco_cell {eco2_value0} INVx1_ASAP7_75t_L {A {net eco2_watermark_qn0} Y {net eco2_value0_out}}
eco_cell {eco2_egress0} AO21x1_ASAP7_75t_L {A1 {net eco2_read_select_out} A2 {net eco2_value0_out} B {net eco2_egress0_base} Y {spliced {_50131_} Y}}
eco_cell {eco2_value1} INVx1_ASAP7_75t_L {A {net eco2_watermark_qn1} Y {net eco2_value1_out}}
eco_cell {eco2_egress1} AO21x1_ASAP7_75t_L {A1 {net eco2_read_select_out} A2 {net eco2_value1_out} B {net eco2_egress1_base} Y {spliced {_50121_} Y}}
eco_cell {eco2_value2} INVx1_ASAP7_75t_L {A {net eco2_watermark_qn2} Y {net eco2_value2_out}}
eco_cell {eco2_egress2} AO21x1_ASAP7_75t_L {A1 {net eco2_read_select_out} A2 {net eco2_value2_out} B {net eco2_egress2_base} Y {spliced {_50111_} Y}}
eco_cell {eco2_value3} INVx1_ASAP7_75t_L {A {net eco2_watermark_qn3} Y {net eco2_value3_out}}
eco_cell {eco2_egress3} AO21x1_ASAP7_75t_L {A1 {net eco2_read_select_out} A2 {net eco2_value3_out} B {net eco2_egress3_base} Y {spliced {_50101_} Y}}
eco_cell {eco2_ge0} OR2x2_ASAP7_75t_L {A {pin {_33577_} Y} B {net eco2_watermark_qn0} Y {net eco2_ge0_out}}
eco_cell {eco2_above1} AND2x2_ASAP7_75t_L {A {pin {_33588_} Y} B {net eco2_watermark_qn1} Y {net eco2_above1_out}}
eco_cell {eco2_same1} XOR2x1_ASAP7_75t_L {A {pin {_33588_} Y} B {net eco2_watermark_qn1} Y {net eco2_same1_out}}
eco_cell {eco2_ge1} AO21x1_ASAP7_75t_L {A1 {net eco2_same1_out} A2 {net eco2_ge0_out} B {net eco2_above1_out} Y {net eco2_ge1_out}}
eco_cell {eco2_above2} AND2x2_ASAP7_75t_L {A {pin {_33584_} Y} B {net eco2_watermark_qn2} Y {net eco2_above2_out}}
eco_cell {eco2_same2} XOR2x1_ASAP7_75t_L {A {pin {_33584_} Y} B {net eco2_watermark_qn2} Y {net eco2_same2_out}}
eco_cell {eco2_ge2} AO21x1_ASAP7_75t_L {A1 {net eco2_same2_out} A2 {net eco2_ge1_out} B {net eco2_above2_out} Y {net eco2_ge2_out}}
eco_cell {eco2_above3} AND2x2_ASAP7_75t_L {A {pin {_33580_} Y} B {net eco2_watermark_qn3} Y {net eco2_above3_out}}
eco_cell {eco2_same3} XOR2x1_ASAP7_75t_L {A {pin {_33580_} Y} B {net eco2_watermark_qn3} Y {net eco2_same3_out}}
eco_cell {eco2_below} AOI21x1_ASAP7_75t_L {A1 {net eco2_same3_out} A2 {net eco2_ge2_out} B {net eco2_above3_out} Y {net eco2_below_out}}
eco_cell {eco2_zero} AND4x1_ASAP7_75t_SL {A {net eco2_watermark_qn0} B {net eco2_watermark_qn1} C {net eco2_watermark_qn2} D {net eco2_watermark_qn3} Y {net eco2_zero_out}}
eco_cell {eco2_reached} NOR2x1_ASAP7_75t_SL {A {net eco2_below_out} B {net eco2_zero_out} Y {net eco2_reached_out}}
eco_cell {eco2_clear} OR2x2_ASAP7_75t_SL {A {net eco2_below_out} B {net eco2_zero_out} Y {net eco2_clear_out}}
eco_cell {eco2_ahead_inv} OR2x2_ASAP7_75t_SL {A {net eco2_ahead_late_out} B {net eco2_reached_out} Y {spliced {_41313_} Y}}
eco_cell {eco2_insert} AND2x2_ASAP7_75t_SL {A {net eco2_insert_base} B {net eco2_clear_out} Y {spliced {_41223_} Y}}
eco_cell {eco2_full} AND2x2_ASAP7_75t_SL {A {net eco2_full_base} B {net eco2_clear_out} Y {spliced {_41221_} Y}}
eco_cell {eco2_action} NOR2x1_ASAP7_75t_SL {A {net eco2_ahead_inv_base} B {net eco2_clear_out} Y {net eco2_action_out}}
eco_cell {eco2_expiry} OR2x2_ASAP7_75t_SL {A {net eco2_expiry_base} B {net eco2_action_out} Y {spliced {_40409_} Y}}
eco_cell {eco2_expiry_inv} OA21x2_ASAP7_75t_SL {A1 {net eco2_ahead_late_out} A2 {net eco2_clear_out} B {net eco2_expiry_inv_base} Y {spliced {_42852_} Y}}
eco_cell {eco2_hold_inv} OA21x2_ASAP7_75t_SL {A1 {net eco2_ahead_late_out} A2 {net eco2_clear_out} B {net eco2_hold_inv_base} Y {spliced {_33573_} Y}}
eco_rewire {u_config.timeout[0]$_SDFFE_PN0P_} SI {net eco2_watermark_qn3}

# FAST COPIES OF THE ACTION
# The ahead-arrival term is the latest signal of the decision (about 1,200 ps at SS), and the action
# added two gates behind it on the expiry term and one on the hold term, on paths that the base closed
# with little margin (-176.2 ps at SS after routing, slice48j). Where a late path reads them, the term
# enters the last gate instead, by the identities below, and the early inputs are taken before it:
#   expiry = base | (ahead & !clear), so !(t | expiry) = (x | clear) & !(t | base) with x = !ahead;
#   expiry = !((x | clear) & !base);  !(hold & y) = !((x | clear) & hold_base & y).
# The expiry inverse's base gate reads the base expiry term, which gives the same result, since the
# gate after it is forced to 0 whenever the action is taken. The slower loads of the term share a
# buffer, so that the fast copies see a lighter net.
eco_rewire {_43718_} C {net eco2_expiry_base}
eco_splice {_43718_} Y eco2_head_keep
eco_cell {eco2_expiry_head} OA21x2_ASAP7_75t_SL {A1 {net eco2_ahead_inv_base} A2 {net eco2_clear_out} B {net eco2_head_keep} Y {spliced {_43718_} Y}}
eco_rewire {_42852_} A {net eco2_expiry_base}
eco_cell {eco2_expiry_base_inv} INVx1_ASAP7_75t_SL {A {net eco2_expiry_base} Y {net eco2_expiry_base_n}}
eco_cell {eco2_expiry_fast} OAI21x1_ASAP7_75t_SL {A1 {net eco2_ahead_inv_base} A2 {net eco2_clear_out} B {net eco2_expiry_base_n} Y {net eco2_expiry_fast_out}}
eco_rewire {place5582} A {net eco2_expiry_fast_out}
eco_rewire {_33600_} A {net eco2_hold_inv_base}
eco_splice {_33600_} Y eco2_hold_n
eco_cell {eco2_hold_keep} INVx1_ASAP7_75t_SL {A {net eco2_hold_n} Y {net eco2_hold_keep_out}}
eco_cell {eco2_hold_fast} OAI21x1_ASAP7_75t_SL {A1 {net eco2_ahead_inv_base} A2 {net eco2_clear_out} B {net eco2_hold_keep_out} Y {spliced {_33600_} Y}}
eco_cell {eco2_hold_fast_copy} OAI21x1_ASAP7_75t_SL {A1 {net eco2_ahead_inv_base} A2 {net eco2_clear_out} B {net eco2_hold_keep_out} Y {net eco2_hold_fast_copy_out}}
eco_rewire {place5845} A {net eco2_hold_fast_copy_out}
eco_cell {eco2_ahead_late} BUFx2_ASAP7_75t_SL {A {net eco2_ahead_inv_base} Y {net eco2_ahead_late_out}}

# PLACEMENT AND ROUTING
eco_place_new_cells 3.0
eco_route_and_write $block $state $drivers
