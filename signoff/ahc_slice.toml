include = "signoff/ahc_slice.limits.toml"
design = "designs/ahc_slice.json"

[files]
synth = "build/slice/results/asap7/ahc_slice/base/1_2_yosys.v"
odb = "build/slice/results/asap7/ahc_slice/base/6_final.odb"
gds = "build/slice/results/asap7/ahc_slice/base/6_final.gds"

# Modes: one SDC, switched by SIGNOFF_MODE
[[mode]]
name = "func"
sdc = ["constraints/ahc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ahc_slice.sdc"]

# SRAM macros: the kit's views, the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for scan flops before placement and stitched into 8 chains after global placement"
