source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_start.odb 5_eco_start.sdc
source $::env(TRE_SCRIPTS)/route_changed_nets.tcl
source $::env(TRE_ECO_SCRIPTS)/eco_edit.tcl

set ::clock_tree_built 1
source $::env(TRE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# The gates whose outputs the ECO splices: the root compare, two terms of the level-1 insert compare
# (the one behind its result and the one its node mux reads), the pop compare of level 1, both compares
# of level 2, the insert compare of level 3, and the AND of the level-3 pop compare's two halves.
set drivers {{_58665_} Y {_54685_} Y {_54701_} Y {_55347_} Y {_55974_} Y {_56424_} Y {_57953_} Y {_57737_} Y}

# The stage extracts only after routing. Extraction rewrites the routed wires, after which the
# detailed router read the untouched nets with about 650,000 violations, so the timing before the
# ECO is taken in a session of its own.
set state [cell_state $block]
global_route -start_incremental

# STAMP TERM
# The base compare ranks the earlier stamp first on equal sequences. The patched term is the inverse of
# the base one, so each compare's result is inverted wherever the two sequences are equal. The
# equality is built from the compare's own span equalities where the mapped netlist has them, and
# from new exclusive ors of the sequence bits where it does not. The splices come first, so that every
# new cell finds the net that it drives.
eco_splice {_58665_} Y eco1_root_base
eco_splice {_54685_} Y eco1_l1_insert_base0
eco_splice {_54701_} Y eco1_l1_insert_base1
eco_splice {_55347_} Y eco1_l1_pop_base
eco_splice {_55974_} Y eco1_l2_insert_base
eco_splice {_56424_} Y eco1_l2_pop_base
eco_splice {_57953_} Y eco1_l3_insert_base
eco_splice {_57737_} Y eco1_l3_pop_base
eco_cell {eco1_root_ne0} XOR2x1_ASAP7_75t_SL {A {pin {_51694_} Y} B {pin {_52022_} Y} Y {net eco1_root_ne0_out}}
eco_cell {eco1_root_ne1} XOR2x1_ASAP7_75t_SL {A {pin {_51693_} Y} B {pin {_52020_} Y} Y {net eco1_root_ne1_out}}
eco_cell {eco1_root_eq_nand} NAND3x1_ASAP7_75t_SL {A {pin {_58611_} Y} B {pin {_58610_} Y} C {pin {_58606_} Y} Y {net eco1_root_eq_nand_out}}
eco_cell {eco1_root_differs_or00} OR3x1_ASAP7_75t_SL {A {net eco1_root_ne0_out} B {net eco1_root_ne1_out} C {net eco1_root_eq_nand_out} Y {net eco1_root_differs_or00_out}}
eco_cell {eco1_root_flip} XNOR2x2_ASAP7_75t_SL {A {net eco1_root_base} B {net eco1_root_differs_or00_out} Y {spliced {_58665_} Y}}
eco_cell {eco1_l1_insert_ne5} XOR2x1_ASAP7_75t_SL {A {pin {_52267_} Y} B {pin {_54761_} Y} Y {net eco1_l1_insert_ne5_out}}
eco_cell {eco1_l1_insert_ne6} XOR2x1_ASAP7_75t_SL {A {pin {_52266_} Y} B {pin {_54544_} Y} Y {net eco1_l1_insert_ne6_out}}
eco_cell {eco1_l1_insert_ne7} XOR2x1_ASAP7_75t_SL {A {pin {_52265_} Y} B {pin {_54546_} Y} Y {net eco1_l1_insert_ne7_out}}
eco_cell {eco1_l1_insert_eq_nand0} NAND3x1_ASAP7_75t_SL {A {pin {_54678_} Y} B {pin {_54676_} Y} C {pin {_54675_} Y} Y {net eco1_l1_insert_eq_nand0_out}}
eco_cell {eco1_l1_insert_eq_nand1} NAND3x1_ASAP7_75t_SL {A {pin {_54541_} Y} B {pin {_54616_} Y} C {pin {_54684_} Y} Y {net eco1_l1_insert_eq_nand1_out}}
eco_cell {eco1_l1_insert_differs_or00} OR5x1_ASAP7_75t_SL {A {net eco1_l1_insert_ne5_out} B {net eco1_l1_insert_ne6_out} C {net eco1_l1_insert_ne7_out} D {net eco1_l1_insert_eq_nand0_out} E {net eco1_l1_insert_eq_nand1_out} Y {net eco1_l1_insert_differs_or00_out}}
eco_cell {eco1_l1_insert_flip0} XNOR2x2_ASAP7_75t_SL {A {net eco1_l1_insert_base0} B {net eco1_l1_insert_differs_or00_out} Y {spliced {_54685_} Y}}
eco_cell {eco1_l1_insert_flip1} XNOR2x2_ASAP7_75t_SL {A {net eco1_l1_insert_base1} B {net eco1_l1_insert_differs_or00_out} Y {spliced {_54701_} Y}}
eco_cell {eco1_l1_pop_eq_inv} INVx1_ASAP7_75t_SL {A {pin {_55234_} Y} Y {net eco1_l1_pop_eq_inv_out}}
eco_cell {eco1_l1_pop_differs_or00} OR5x1_ASAP7_75t_SL {A {pin {_55330_} Y} B {pin {_55332_} Y} C {pin {_55338_} Y} D {pin {_55344_} Y} E {pin {_55273_} Y} Y {net eco1_l1_pop_differs_or00_out}}
eco_cell {eco1_l1_pop_differs_or10} OR2x2_ASAP7_75t_SL {A {net eco1_l1_pop_differs_or00_out} B {net eco1_l1_pop_eq_inv_out} Y {net eco1_l1_pop_differs_or10_out}}
eco_cell {eco1_l1_pop_flip} XNOR2x2_ASAP7_75t_SL {A {net eco1_l1_pop_base} B {net eco1_l1_pop_differs_or10_out} Y {spliced {_55347_} Y}}
eco_cell {eco1_l2_insert_ne1} XNOR2x1_ASAP7_75t_SL {A {pin {_52354_} Y} B {pin {_55848_} Y} Y {net eco1_l2_insert_ne1_out}}
eco_cell {eco1_l2_insert_differs_or00} OR4x1_ASAP7_75t_SL {A {pin {_55973_} Y} B {net eco1_l2_insert_ne1_out} C {pin {_55867_} Y} D {pin {_55859_} Y} Y {net eco1_l2_insert_differs_or00_out}}
eco_cell {eco1_l2_insert_flip} XNOR2x2_ASAP7_75t_SL {A {net eco1_l2_insert_base} B {net eco1_l2_insert_differs_or00_out} Y {spliced {_55974_} Y}}
eco_cell {eco1_l2_pop_differs_or00} OR4x1_ASAP7_75t_SL {A {pin {_56418_} Y} B {pin {_56405_} Y} C {pin {_56412_} Y} D {pin {_56370_} Y} Y {net eco1_l2_pop_differs_or00_out}}
eco_cell {eco1_l2_pop_flip} XNOR2x2_ASAP7_75t_SL {A {net eco1_l2_pop_base} B {net eco1_l2_pop_differs_or00_out} Y {spliced {_56424_} Y}}
eco_cell {eco1_l3_insert_ne5} XNOR2x1_ASAP7_75t_SL {A {pin {_52438_} Y} B {pin {_57888_} Y} Y {net eco1_l3_insert_ne5_out}}
eco_cell {eco1_l3_insert_ne7} XNOR2x1_ASAP7_75t_SL {A {pin {_52436_} Y} B {pin {_57875_} Y} Y {net eco1_l3_insert_ne7_out}}
eco_cell {eco1_l3_insert_ne15} XNOR2x1_ASAP7_75t_SL {A {pin {_52428_} Y} B {pin {_57857_} Y} Y {net eco1_l3_insert_ne15_out}}
eco_cell {eco1_l3_insert_eq_inv} INVx1_ASAP7_75t_SL {A {pin {_57942_} Y} Y {net eco1_l3_insert_eq_inv_out}}
eco_cell {eco1_l3_insert_differs_or00} OR5x1_ASAP7_75t_SL {A {pin {_57904_} Y} B {pin {_57892_} Y} C {pin {_57898_} Y} D {pin {_57887_} Y} E {pin {_57895_} Y} Y {net eco1_l3_insert_differs_or00_out}}
eco_cell {eco1_l3_insert_differs_or01} OR5x1_ASAP7_75t_SL {A {net eco1_l3_insert_ne5_out} B {pin {_57902_} Y} C {net eco1_l3_insert_ne7_out} D {pin {_57870_} Y} E {pin {_57865_} Y} Y {net eco1_l3_insert_differs_or01_out}}
eco_cell {eco1_l3_insert_differs_or02} OR5x1_ASAP7_75t_SL {A {pin {_57872_} Y} B {pin {_57868_} Y} C {pin {_57861_} Y} D {pin {_57881_} Y} E {pin {_57863_} Y} Y {net eco1_l3_insert_differs_or02_out}}
eco_cell {eco1_l3_insert_differs_or03} OR3x1_ASAP7_75t_SL {A {net eco1_l3_insert_ne15_out} B {pin {_57856_} Y} C {net eco1_l3_insert_eq_inv_out} Y {net eco1_l3_insert_differs_or03_out}}
eco_cell {eco1_l3_insert_differs_or10} OR4x1_ASAP7_75t_SL {A {net eco1_l3_insert_differs_or00_out} B {net eco1_l3_insert_differs_or01_out} C {net eco1_l3_insert_differs_or02_out} D {net eco1_l3_insert_differs_or03_out} Y {net eco1_l3_insert_differs_or10_out}}
eco_cell {eco1_l3_insert_flip} XNOR2x2_ASAP7_75t_SL {A {net eco1_l3_insert_base} B {net eco1_l3_insert_differs_or10_out} Y {spliced {_57953_} Y}}
eco_cell {eco1_l3_pop_left0} AO22x1_ASAP7_75t_SL {A1 {pin {_57125_} Y} A2 {pin {place6347} Y} B1 {pin {_57130_} Y} B2 {pin {_57504_} Y} Y {net eco1_l3_pop_left0_out}}
eco_cell {eco1_l3_pop_right0} AO22x1_ASAP7_75t_SL {A1 {pin {_57144_} Y} A2 {pin {place6347} Y} B1 {pin {_57082_} Y} B2 {pin {_57718_} Y} Y {net eco1_l3_pop_right0_out}}
eco_cell {eco1_l3_pop_ne0} XOR2x1_ASAP7_75t_SL {A {net eco1_l3_pop_left0_out} B {net eco1_l3_pop_right0_out} Y {net eco1_l3_pop_ne0_out}}
eco_cell {eco1_l3_pop_left2} AO22x1_ASAP7_75t_SL {A1 {pin {_57125_} Y} A2 {pin {place6344} Y} B1 {pin {_57130_} Y} B2 {pin {_57509_} Y} Y {net eco1_l3_pop_left2_out}}
eco_cell {eco1_l3_pop_right2} AO22x1_ASAP7_75t_SL {A1 {pin {_57144_} Y} A2 {pin {u_heap_engine.g_level[3].u_level.write_data[44]$_DFF_P_} QN} B1 {pin {_57082_} Y} B2 {pin {_57511_} Y} Y {net eco1_l3_pop_right2_out}}
eco_cell {eco1_l3_pop_ne2} XNOR2x1_ASAP7_75t_SL {A {net eco1_l3_pop_left2_out} B {net eco1_l3_pop_right2_out} Y {net eco1_l3_pop_ne2_out}}
eco_cell {eco1_l3_pop_left3} AO22x1_ASAP7_75t_SL {A1 {pin {_57125_} Y} A2 {pin {place6342} Y} B1 {pin {_57130_} Y} B2 {pin {_57519_} Y} Y {net eco1_l3_pop_left3_out}}
eco_cell {eco1_l3_pop_right3} AO22x1_ASAP7_75t_SL {A1 {pin {_57144_} Y} A2 {pin {place6342} Y} B1 {pin {_57082_} Y} B2 {pin {_57550_} Y} Y {net eco1_l3_pop_right3_out}}
eco_cell {eco1_l3_pop_ne3} XOR2x1_ASAP7_75t_SL {A {net eco1_l3_pop_left3_out} B {net eco1_l3_pop_right3_out} Y {net eco1_l3_pop_ne3_out}}
eco_cell {eco1_l3_pop_eq_nand0} NAND3x1_ASAP7_75t_SL {A {pin {_57730_} Y} B {pin {_57480_} Y} C {pin {_57735_} Y} Y {net eco1_l3_pop_eq_nand0_out}}
eco_cell {eco1_l3_pop_eq_inv1} INVx1_ASAP7_75t_SL {A {pin {_57646_} Y} Y {net eco1_l3_pop_eq_inv1_out}}
eco_cell {eco1_l3_pop_differs_or00} OR5x1_ASAP7_75t_SL {A {net eco1_l3_pop_ne0_out} B {net eco1_l3_pop_ne2_out} C {net eco1_l3_pop_ne3_out} D {pin {_57655_} Y} E {net eco1_l3_pop_eq_inv1_out} Y {net eco1_l3_pop_differs_or00_out}}
eco_cell {eco1_l3_pop_differs_or10} OR2x2_ASAP7_75t_SL {A {net eco1_l3_pop_differs_or00_out} B {net eco1_l3_pop_eq_nand0_out} Y {net eco1_l3_pop_differs_or10_out}}
eco_cell {eco1_l3_pop_flip} XNOR2x2_ASAP7_75t_SL {A {net eco1_l3_pop_base} B {net eco1_l3_pop_differs_or10_out} Y {spliced {_57737_} Y}}
eco_rewire {_57747_} A {spliced {_57737_} Y}
eco_rewire {_57747_} B {spliced {_57737_} Y}
eco_rewire {_57955_} B {spliced {_57737_} Y}
eco_rewire {_57955_} C {spliced {_57737_} Y}
eco_rewire {_57957_} B {spliced {_57737_} Y}
eco_rewire {_57957_} C {spliced {_57737_} Y}
eco_rewire {_58554_} A1 {spliced {_57737_} Y}
eco_rewire {_58554_} A2 {spliced {_57737_} Y}

# The level-3 pop compare's equality ends in the sequence-equal AND of the base netlist, its latest
# signal, so that term enters the last OR, and every flip, which drives the compare's loads, is of
# double drive. With the term at the first OR and single-drive flips, the path from the compare
# through the flip missed setup by 76.8 ps at SS after routing (ECO 1 on slice48i).

# PLACEMENT AND ROUTING
eco_place_new_cells 3.0
eco_route_and_write $block $state $drivers
