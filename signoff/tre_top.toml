include = "signoff/tre_top.limits.toml"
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
