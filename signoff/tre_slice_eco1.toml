include = ["signoff/tre_slice.limits.toml", "signoff/tre_slice.power.toml"]
design = "designs/tre_slice_eco1.json"

# The physical ECO writes these from the routed base database.
[files]
synth = "build/tre_slice_eco1/synth.v"
odb = "build/tre_slice_eco1/final.odb"
gds = "build/tre_slice_eco1/final.gds"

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
# The ECO edits the routed base database and adds cells and nets named eco1_*. Ports, pins, outline,
# macros, clock tree and placement stay as they are. The compare terms that it splices have no names
# from the RTL (_59363_, _55222_, _55206_, _55867_, _56494_, _56944_, _58534_ and _58046_ drive them),
# so the list below names the registers whose logic the new cells reach, as the check prints them: the
# heap's sift and pop results. The routed repair after the ECO stage resizes cells and adds hold buffers,
# which the logic item allows. A resized cell that no longer fits in its place moves, and the placement
# item names those cells, as eco/derive/moved_cells.tcl lists them for the final database.
[frozen]
start = "build/tre_slice/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
except = ["u_heap_engine.free_index*", "u_heap_engine.root_pending_valid", "u_heap_engine.pop_root*",
          "u_heap_engine.g_level*.u_level.pending_valid", "u_heap_engine.g_level*.u_level.read_address*",
          "u_heap_engine.g_level*.u_level.read_enable*", "u_heap_engine.g_level*.u_level.write_data*",
          "u_heap_engine.g_stage*.u_stage.out_index*", "u_heap_engine.g_stage*.u_stage.out_node*",
          "_43920_", "_54966_", "_55033_", "place6183"]
reason = "ECO 1 inverts the stamp term of the key compare, so that on one sequence the later arrival ranks first; each compare's result is inverted by eco1_* cells where the two sequences are equal, which changes the next state of the heap's stage, pending, write, read and root registers listed; the routed repair after the stage resized cells on the compares' paths in their places, and the four named last, which no longer fitted where they were, were placed again beside them (run slice54_eco1 of commit 40ed857, listed by eco/derive/moved_cells.tcl), which the ECO's goal counts as moved"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
