include = ["signoff/tre_slice.limits.toml", "signoff/tre_slice.power.toml"]
design = "designs/tre_slice_eco2.json"

# The physical ECO writes these from the routed base database.
[files]
synth = "build/tre_slice_eco2/synth.v"
odb = "build/tre_slice_eco2/final.odb"
gds = "build/tre_slice_eco2/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tre_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tre_slice.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Port budgets of the slice: half the period each side of the pin, and a minimum input delay equal to
# the spine register's clock-to-output at FF.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.024, 0.5333]
output_ns = [0.0, 0.5333]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.24, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[allow]]
what = "constant_output"
names = ["egr_data[75]", "egr_data[76]", "egr_data[77]"]
reason = "the output word's slice field is zero at the slice and filled in by the top's row merge"

# ECO
# ECO 2 is built on top of ECO 1 and is judged against the base database, so its figures count the cells of both.
# The cells it adds are named eco2_*, and the four watermark flops keep their RTL names, on the clock leaf of
# timeout bit 0 and ahead of it in its scan chain. The two flops of the forced pop's mark (forced_pending and
# p1_forced) keep theirs too, on the clock leaf of held_last and ahead of it in its scan chain. Ports, pins, outline, macros, clock tree and placement stay
# as they are. The base terms that ECO 2 splices have no names from the RTL (_51113_, _51102_, _51091_,
# _51083_, _41730_, _49579_, _41432_, _34568_, _34569_ and _34639_ drive them, and _34569_, _34639_ and _49588_
# read new inputs), so the list below names the registers whose logic the new cells reach, as the check prints
# them. The routed repair after each ECO stage resizes cells and adds hold buffers, which the logic item allows.
# A resized cell that no longer fits in its place moves, and the placement item names those cells of both
# ECOs, as eco/derive/moved_cells.tcl lists them for the final database.
[frozen]
start = "build/tre_slice/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
except = ["u_heap_engine.free_index*", "u_heap_engine.root_pending_valid", "u_heap_engine.pop_root*",
          "u_heap_engine.g_level*.u_level.pending_valid", "u_heap_engine.g_level*.u_level.read_address*",
          "u_heap_engine.g_level*.u_level.read_enable*", "u_heap_engine.g_level*.u_level.write_data*",
          "u_heap_engine.g_stage*.u_stage.out_index*", "u_heap_engine.g_stage*.u_stage.out_node*",
          "u_config.watermark*", "u_config.timeout*0*",
          "u_context_pipeline.forced_pending*", "u_context_pipeline.p1_forced*",
          "u_context_pipeline.count_full", "u_context_pipeline.egress_push", "u_context_pipeline.held_last",
          "u_context_pipeline.issue_pop", "u_context_pipeline.issue_push", "u_context_pipeline.release_push",
          "u_context_pipeline.flow_write_age_stamp*", "u_context_pipeline.flow_write_min_seq*",
          "u_context_pipeline.flow_write_min_valid", "u_context_pipeline.flow_write_stamp_count*",
          "u_context_pipeline.p2_count*", "u_context_pipeline.p2_egress_word*", "u_context_pipeline.p2_expect*",
          "u_context_pipeline.p2_pending", "u_egress_queue.u_fifo.g_entry*.stored*",
          "u_input_fifo.commit_pointer*", "u_input_fifo.credits_owed*", "u_input_fifo.issue_pointer*",
          "u_input_fifo.level*", "u_input_fifo.unissued*",
          "_34622_", "_40730_", "_40731_", "_41606_", "_41659_", "_42690_", "_43869_", "_43881_",
          "_43920_", "_44912_", "_54966_", "_55033_", "clone8259", "place5834", "place5844",
          "place5969", "place6156", "place6183", "place6230", "place6697", "place7289", "place7423",
          "place7913", "place7914", "rebuffer8248"]
reason = "ECO 1 inverts the stamp term of the key compare (the heap registers listed); ECO 2 adds the WATERMARK register (u_config.watermark*, on an existing clock leaf and scan chain, which moves timeout bit 0's scan input), its read on the response word, the hold of an arrival at the watermark, and the mark of its retry (forced_pending and p1_forced, on held_last's clock leaf and scan chain, which moves held_last's scan input), whose expiry action changes the next state of the check stage's context, count and output registers, the egress queue entries and the input FIFO's pointers listed; the routed repair's rounds after each stage resized cells on the changed paths, and the 25 cells named last, 4 of ECO 1 and 21 of ECO 2, no longer fitted where they were and were placed again beside them (run slice54_eco2 of commit 4c1bd43, four repair rounds, listed by eco/derive/moved_cells.tcl against the base slice), which the ECO's goal counts as moved"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
