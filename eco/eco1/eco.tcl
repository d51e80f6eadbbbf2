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

# STAMP TERM
# The base compare ranks the earlier stamp first on equal sequences. The patched term is the inverse of
# the base one, so each compare's result is inverted wherever the two sequences are equal. The
# equality is built from the compare's own span equalities where the mapped netlist has them, and
# from new exclusive ors of the sequence bits where it does not. The gates spliced are the root
# compare, two terms of the level-1 insert compare (its node mux reads both, and neither passes
# the other), the pop compare of level 1, both compares of level 2 and both of level 3. Sequence
# bits 2 and 3 of the level-3 pair exist on no net, so they are rebuilt from the bank words and the
# bypass, and the insert compare's stored bit 2 from those by the pair select.
#
# Every compare's span equalities enter its last OR, since they arrive last, and every flip is of
# double drive. With the equality at the first OR and single-drive flips, the path through the
# level-3 pop flip missed setup by 76.8 ps at SS after routing (ECO 1 on slice48i).

# CELL LIST
# Written by eco/derive/eco_cells.py from the synthesized netlist.
set drivers {{_59363_} Y {_55222_} Y {_55206_} Y {_55867_} Y {_56494_} Y {_56944_} Y {_58534_} Y {_58046_} Y}
eco_splice {_59363_} Y eco1_root_base
eco_splice {_55222_} Y eco1_l1_insert_base0
eco_splice {_55206_} Y eco1_l1_insert_base1
eco_splice {_55867_} Y eco1_l1_pop_base
eco_splice {_56494_} Y eco1_l2_insert_base
eco_splice {_56944_} Y eco1_l2_pop_base
eco_splice {_58534_} Y eco1_l3_insert_base
eco_splice {_58046_} Y eco1_l3_pop_base
eco_cell {eco1_root_ne0} XOR2x1_ASAP7_75t_SL {A {pin {_52606_} Y} B {pin {_52934_} Y} Y {net eco1_root_ne0_out}}
eco_cell {eco1_root_ne1} XOR2x1_ASAP7_75t_SL {A {pin {_52605_} Y} B {pin {_52932_} Y} Y {net eco1_root_ne1_out}}
eco_cell {eco1_root_eq_nand} NAND3x1_ASAP7_75t_SL {A {pin {_59309_} Y} B {pin {_59308_} Y} C {pin {_59304_} Y} Y {net eco1_root_eq_nand_out}}
eco_cell {eco1_root_differs_or00} OR2x2_ASAP7_75t_SL {A {net eco1_root_ne0_out} B {net eco1_root_ne1_out} Y {net eco1_root_differs_or00_out}}
eco_cell {eco1_root_differs_last_or00} OR2x2_ASAP7_75t_SL {A {net eco1_root_differs_or00_out} B {net eco1_root_eq_nand_out} Y {net eco1_root_differs_last_or00_out}}
eco_cell {eco1_root_flip} XNOR2x2_ASAP7_75t_SL {A {net eco1_root_base} B {net eco1_root_differs_last_or00_out} Y {spliced {_59363_} Y}}
eco_cell {eco1_l1_insert_ne5} XOR2x1_ASAP7_75t_SL {A {pin {_53223_} Y} B {pin {_55281_} Y} Y {net eco1_l1_insert_ne5_out}}
eco_cell {eco1_l1_insert_ne6} XOR2x1_ASAP7_75t_SL {A {pin {_53222_} Y} B {pin {_55064_} Y} Y {net eco1_l1_insert_ne6_out}}
eco_cell {eco1_l1_insert_ne7} XOR2x1_ASAP7_75t_SL {A {pin {_53221_} Y} B {pin {_55066_} Y} Y {net eco1_l1_insert_ne7_out}}
eco_cell {eco1_l1_insert_eq_nand0} NAND3x1_ASAP7_75t_SL {A {pin {_55198_} Y} B {pin {_55196_} Y} C {pin {_55195_} Y} Y {net eco1_l1_insert_eq_nand0_out}}
eco_cell {eco1_l1_insert_eq_nand1} NAND3x1_ASAP7_75t_SL {A {pin {_55061_} Y} B {pin {_55136_} Y} C {pin {_55204_} Y} Y {net eco1_l1_insert_eq_nand1_out}}
eco_cell {eco1_l1_insert_differs_or00} OR3x1_ASAP7_75t_SL {A {net eco1_l1_insert_ne5_out} B {net eco1_l1_insert_ne6_out} C {net eco1_l1_insert_ne7_out} Y {net eco1_l1_insert_differs_or00_out}}
eco_cell {eco1_l1_insert_differs_last_or00} OR3x1_ASAP7_75t_SL {A {net eco1_l1_insert_differs_or00_out} B {net eco1_l1_insert_eq_nand0_out} C {net eco1_l1_insert_eq_nand1_out} Y {net eco1_l1_insert_differs_last_or00_out}}
eco_cell {eco1_l1_insert_flip0} XNOR2x2_ASAP7_75t_SL {A {net eco1_l1_insert_base0} B {net eco1_l1_insert_differs_last_or00_out} Y {spliced {_55222_} Y}}
eco_cell {eco1_l1_insert_flip1} XNOR2x2_ASAP7_75t_SL {A {net eco1_l1_insert_base1} B {net eco1_l1_insert_differs_last_or00_out} Y {spliced {_55206_} Y}}
eco_cell {eco1_l1_pop_eq_inv} INVx1_ASAP7_75t_SL {A {pin {_55754_} Y} Y {net eco1_l1_pop_eq_inv_out}}
eco_cell {eco1_l1_pop_differs_or00} OR5x1_ASAP7_75t_SL {A {pin {_55850_} Y} B {pin {_55852_} Y} C {pin {_55858_} Y} D {pin {_55864_} Y} E {pin {_55793_} Y} Y {net eco1_l1_pop_differs_or00_out}}
eco_cell {eco1_l1_pop_differs_last_or00} OR2x2_ASAP7_75t_SL {A {net eco1_l1_pop_differs_or00_out} B {net eco1_l1_pop_eq_inv_out} Y {net eco1_l1_pop_differs_last_or00_out}}
eco_cell {eco1_l1_pop_flip} XNOR2x2_ASAP7_75t_SL {A {net eco1_l1_pop_base} B {net eco1_l1_pop_differs_last_or00_out} Y {spliced {_55867_} Y}}
eco_cell {eco1_l2_insert_ne1} XNOR2x1_ASAP7_75t_SL {A {pin {_53310_} Y} B {pin {_56368_} Y} Y {net eco1_l2_insert_ne1_out}}
eco_cell {eco1_l2_insert_differs_or00} OR4x1_ASAP7_75t_SL {A {pin {_56493_} Y} B {net eco1_l2_insert_ne1_out} C {pin {_56387_} Y} D {pin {_56379_} Y} Y {net eco1_l2_insert_differs_or00_out}}
eco_cell {eco1_l2_insert_flip} XNOR2x2_ASAP7_75t_SL {A {net eco1_l2_insert_base} B {net eco1_l2_insert_differs_or00_out} Y {spliced {_56494_} Y}}
eco_cell {eco1_l2_pop_differs_or00} OR4x1_ASAP7_75t_SL {A {pin {_56938_} Y} B {pin {_56925_} Y} C {pin {_56932_} Y} D {pin {_56890_} Y} Y {net eco1_l2_pop_differs_or00_out}}
eco_cell {eco1_l2_pop_flip} XNOR2x2_ASAP7_75t_SL {A {net eco1_l2_pop_base} B {net eco1_l2_pop_differs_or00_out} Y {spliced {_56944_} Y}}
eco_cell {eco1_l3_insert_ne1} XOR2x1_ASAP7_75t_SL {A {pin {_53398_} Y} B {pin {_58527_} Y} Y {net eco1_l3_insert_ne1_out}}
eco_cell {eco1_l3_right2} AO22x1_ASAP7_75t_SL {A1 {pin {_57601_} Y} A2 {pin {u_heap_engine.g_level[3].u_level.write_data[44]$_DFF_P_} QN} B1 {pin {_57711_} Y} B2 {pin {_57855_} Y} Y {net eco1_l3_right2_out}}
eco_cell {eco1_l3_left2} AO22x1_ASAP7_75t_SL {A1 {pin {_57620_} Y} A2 {pin {u_heap_engine.g_level[3].u_level.write_data[44]$_DFF_P_} QN} B1 {pin {_57638_} Y} B2 {pin {_57879_} Y} Y {net eco1_l3_left2_out}}
eco_cell {eco1_l3_insert_stored2} AO22x1_ASAP7_75t_SL {A1 {pin {_57545_} Y} A2 {net eco1_l3_right2_out} B1 {pin {_57544_} Y} B2 {net eco1_l3_left2_out} Y {net eco1_l3_insert_stored2_out}}
eco_cell {eco1_l3_insert_ne2} XNOR2x1_ASAP7_75t_SL {A {pin {_53397_} Y} B {net eco1_l3_insert_stored2_out} Y {net eco1_l3_insert_ne2_out}}
eco_cell {eco1_l3_insert_ne5} XOR2x1_ASAP7_75t_SL {A {pin {_53394_} Y} B {pin {_58381_} Y} Y {net eco1_l3_insert_ne5_out}}
eco_cell {eco1_l3_insert_eq_nand} NAND3x1_ASAP7_75t_SL {A {pin {_58531_} Y} B {pin {_58530_} Y} C {pin {_58476_} Y} Y {net eco1_l3_insert_eq_nand_out}}
eco_cell {eco1_l3_insert_differs_or00} OR5x1_ASAP7_75t_SL {A {net eco1_l3_insert_ne1_out} B {net eco1_l3_insert_ne2_out} C {pin {_58342_} Y} D {net eco1_l3_insert_ne5_out} E {pin {_58385_} Y} Y {net eco1_l3_insert_differs_or00_out}}
eco_cell {eco1_l3_insert_differs_or10} OR2x2_ASAP7_75t_SL {A {net eco1_l3_insert_differs_or00_out} B {pin {_58374_} Y} Y {net eco1_l3_insert_differs_or10_out}}
eco_cell {eco1_l3_insert_differs_last_or00} OR2x2_ASAP7_75t_SL {A {net eco1_l3_insert_differs_or10_out} B {net eco1_l3_insert_eq_nand_out} Y {net eco1_l3_insert_differs_last_or00_out}}
eco_cell {eco1_l3_insert_flip} XNOR2x2_ASAP7_75t_SL {A {net eco1_l3_insert_base} B {net eco1_l3_insert_differs_last_or00_out} Y {spliced {_58534_} Y}}
eco_cell {eco1_l3_pop_ne2} XOR2x1_ASAP7_75t_SL {A {net eco1_l3_left2_out} B {net eco1_l3_right2_out} Y {net eco1_l3_pop_ne2_out}}
eco_cell {eco1_l3_left3} AO22x1_ASAP7_75t_SL {A1 {pin {_57620_} Y} A2 {pin {_57865_} Y} B1 {pin {_57638_} Y} B2 {pin {_57868_} Y} Y {net eco1_l3_left3_out}}
eco_cell {eco1_l3_right3} AO22x1_ASAP7_75t_SL {A1 {pin {_57601_} Y} A2 {pin {u_heap_engine.g_level[3].u_level.write_data[45]$_DFF_P_} QN} B1 {pin {_57711_} Y} B2 {pin {_57876_} Y} Y {net eco1_l3_right3_out}}
eco_cell {eco1_l3_pop_ne3} XNOR2x1_ASAP7_75t_SL {A {net eco1_l3_left3_out} B {net eco1_l3_right3_out} Y {net eco1_l3_pop_ne3_out}}
eco_cell {eco1_l3_pop_eq_inv} INVx1_ASAP7_75t_SL {A {pin {_58014_} Y} Y {net eco1_l3_pop_eq_inv_out}}
eco_cell {eco1_l3_pop_differs_or00} OR4x1_ASAP7_75t_SL {A {pin {_58029_} Y} B {pin {_58038_} Y} C {net eco1_l3_pop_ne2_out} D {net eco1_l3_pop_ne3_out} Y {net eco1_l3_pop_differs_or00_out}}
eco_cell {eco1_l3_pop_differs_last_or00} OR2x2_ASAP7_75t_SL {A {net eco1_l3_pop_differs_or00_out} B {net eco1_l3_pop_eq_inv_out} Y {net eco1_l3_pop_differs_last_or00_out}}
eco_cell {eco1_l3_pop_flip} XNOR2x2_ASAP7_75t_SL {A {net eco1_l3_pop_base} B {net eco1_l3_pop_differs_last_or00_out} Y {spliced {_58046_} Y}}

# PLACEMENT AND ROUTING
eco_place_new_cells 3.0
eco_route_and_write $block $state $drivers
