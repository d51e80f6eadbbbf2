include = ["signoff/tre_top.limits.toml", "signoff/tre_top.power.toml"]
design = "design.json"

[files]
synth = "build/tre_top/synth.v"
odb = "build/tre_top/final.odb"
gds = "build/tre_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tre_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tre_top.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "tre_slice"
lef = "build/tre_slice/views/tre_slice.lef"
gds = "build/tre_slice/final.gds"
lib = { slow = "build/tre_slice/views/tre_slice_slow.lib", fast = "build/tre_slice/views/tre_slice_fast.lib", typical = "build/tre_slice/views/tre_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ref_n"]
reason = "each reset asserts asynchronously and is released through its own two-stage synchronizer (tre_reset_sync)"

[[crossing]]
scheme = "synchroniser"
from = ["u_timebase.ref_toggle"]
to = ["u_timebase.u_toggle_sync.meta"]
reason = "clk_ref divided by two, a level that changes once every two clk_ref periods and is edge-detected after the two-flop synchronizer"
