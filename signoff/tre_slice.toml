include = ["signoff/tre_slice.limits.toml", "signoff/tre_slice.power.toml"]
design = "designs/tre_slice.json"

[files]
synth = "build/tre_slice/synth.v"
odb = "build/tre_slice/final.odb"
gds = "build/tre_slice/final.gds"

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

# ISSUE SLOT ECO
# The base slice is the frozen layout (build/tre_slice_frozen) with the issue slot change, an ECO that adds
# seven cells named slots_* and puts an AND3 (slots_issue_select) in place of the AND4 _34607_, the
# term that the expiry and FIFO selects share. Ports, pins, outline, macros, clock tree and placement
# stay as they are. The change reaches the eligibility terms of the eight issue entries, the issue fire
# (_51414_ drives it) and the staged operation's hold (_48133_ reads it), so the list below names the
# registers whose logic the new cells reach, as the check prints them: the issue queue, the heap
# engine's entry, capture registers and busy history, the check stage, the input FIFO's issue pointer,
# the aging scanner's request and scan, and the context bank behind its read gate. The routed repair after the stage resizes cells and adds
# hold buffers, which the logic item allows. A resized cell that no longer fits in its place moves, and
# the last four names are those cells, as eco/derive/moved_cells.tcl lists them for the final database.
[frozen]
start = "build/tre_slice_frozen/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic", "placement"]
except = ["_34607_", "u_issue_queue.*", "u_heap_engine.root_read_*", "u_heap_engine.stage_valid*",
          "u_heap_engine.u_busy.history_valid*", "u_heap_engine.capture_*", "u_context_pipeline.p1_*",
          "u_context_pipeline.config_write_address*", "u_context_pipeline.flow_check_flow*",
          "u_context_pipeline.u_context_bank.u_macro*", "u_input_fifo.issue_pointer*",
          "u_input_fifo.unissued*", "u_aging_scanner.*",
          "_40746_", "place7227", "place7230", "u_flow_registers.g_flow[42].stored_min_seq[1]$_DFF_P_"]
reason = "the issue slot change stages a pop while head match offers a commit, fires it only with a pop slot free, and gives an issue entry to a transaction selected in the cycle its insert issues, which changes the next state of the issue queue, the heap engine's entry, capture and busy registers, the check stage, the input FIFO's issue pointer, the aging scanner and the context bank's read; the shared select term's AND4 _34607_ is removed for an AND3; the routed repair after the stage resized cells on the changed paths in their places, and the four named last, which no longer fitted where they were, were placed again beside them (run slice54_slots of commit 1f81c58, listed by eco/derive/moved_cells.tcl), which the goal counts as moved"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 300
