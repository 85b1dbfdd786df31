include = "signoff/ahc_slice.limits.toml"
design = "designs/ahc_slice.json"
# The slice has about 76,000 cells, so every tool gets three times its time.
patience = 3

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

# Port budgets inside the cluster: inputs arrive at 40% of the period, and
# outputs are required at 50%, from the mean clock arrival
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.05, 0.5]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.05, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
against = "mean"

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
