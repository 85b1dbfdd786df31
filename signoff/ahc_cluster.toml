include = "signoff/ahc_cluster.limits.toml"
design = "designs/ahc_cluster.json"
# The cluster reads eight slices flat, about 680,000 cells, so every tool
# gets six times its time.
patience = 6

[vars]
slice_views = "build/slice"

[files]
synth = "build/top/synth.v"
odb = "build/top/results/asap7/ahc_cluster/base/6_final.odb"
gds = "build/top/results/asap7/ahc_cluster/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ahc_cluster.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ahc_cluster.sdc"]

[[macro]]
name = "ahc_slice"
lef = "$slice_views/ahc_slice.lef"
gds = "$slice_views/ahc_slice.gds"
lib = { slow = "$slice_views/ahc_slice_slow.lib", typical = "$slice_views/ahc_slice_typ.lib", fast = "$slice_views/ahc_slice_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = [
  "scan_in[64]", "scan_in[65]", "scan_in[66]", "scan_in[67]",
  "scan_in[68]", "scan_in[69]", "scan_in[70]", "scan_in[71]",
  "scan_out[64]", "scan_out[65]", "scan_out[66]", "scan_out[67]",
  "scan_out[68]", "scan_out[69]", "scan_out[70]", "scan_out[71]",
]
stage = "layout"
reason = "the top's eight chains are stitched after global placement, and each chain end is gated by scan_en"

[[timing.port]]                # scan ports in func, where the chains are idle
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]

[[timing.port]]                # fabric ports in shift, against core_clk
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.5]

[[timing.port]]                # memory-side ports in shift, against core_clk
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]                # register port in shift, where core_clk clocks its domain
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]                # register-port clock pin in shift, where it is deselected
name = "reg_clk"
modes = ["shift"]
input_ns = [0.0, 0.1]
