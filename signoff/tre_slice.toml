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
