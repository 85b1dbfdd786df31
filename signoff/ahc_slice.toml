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

# Structure
[[allow]]
what = "constant_output"
names = ["mreq_addr[0]", "mreq_addr[1]", "mreq_addr[2]", "mreq_addr[3]", "mreq_addr[4]", "mreq_addr[5]"]
reason = "Memory requests carry the address of a 64-byte line. Both values that the request register loads, the victim's line and the missed line, end in six zero bits, so synthesis ties bits 5:0 low."

[[allow]]
what = "constant_output"
names = [
  "rsp_flit[87]", "rsp_flit[88]", "rsp_flit[89]", "rsp_flit[90]", "rsp_flit[91]",
  "rsp_flit[92]", "rsp_flit[93]", "rsp_flit[94]", "rsp_flit[95]",
]
reason = "Bits 95:87 of a response flit are reserved and 0 (Interface of the atomic home cluster, Response flit). The response register loads them from a constant, so synthesis ties them low."

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "The slice runs on core_clk alone and has no test clock multiplexer, and its clock gates open on scan_en. No slice logic depends on test_mode, which the top uses only to select the register-port clock."
