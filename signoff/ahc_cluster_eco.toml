include = "signoff/ahc_cluster.limits.toml"
design = "designs/ahc_cluster.json"
# The cluster reads eight slices flat, about 680,000 cells, so every tool
# gets six times its time.
patience = 6

[vars]
slice_views = "build/slice"

# The ECO keeps the function, so the final netlist is compared with the
# base's synthesis of the frozen RTL.
[files]
synth = "build/top/synth.v"
odb = "build/top_eco/results/asap7/ahc_cluster/base/6_final.odb"
gds = "build/top_eco/results/asap7/ahc_cluster/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ahc_cluster_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ahc_cluster_eco.sdc"]

# The top is built on its own copy of the slice abstract, which leaves out
# the slice's M6 obstructions (the top blocks M6 over each slice itself) and
# clips the obstructions on the pin layers to the outline. The merged GDS
# carries the slice's own layout.
[[macro]]
name = "ahc_slice"
lef = "build/top/ahc_slice.lef"
gds = "$slice_views/ahc_slice.gds"
lib = { slow = "$slice_views/ahc_slice_slow.lib", typical = "$slice_views/ahc_slice_typ.lib", fast = "$slice_views/ahc_slice_fast.lib" }

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# What the ECO leaves as it was in the base's routed database
[frozen]
start = "build/top/results/asap7/ahc_cluster/base/6_final.odb"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
except = [
  "mem_*",                     # pins, pin_order: the memory-side bus moves to the north edge
  "hold*",                     # placement: the hold buffers of the memory-side inputs, under the north pins
  "input*",                    # placement: the memory-side input buffers, under the north pins
  "output*",                   # placement: the memory-side output buffers, under the north pins
  "place*",                    # placement: placement repair buffers in the memory-side port chains
  "_*",                        # placement: unnamed gates and tie cells, moved with the bus or after resizing
  "load_slew*",                # placement: slew buffers of the base that the slew session sizes up and legalization moves
]
reason = """The memory-side bus moves from the east edge to the eastern 40% of the north edge, so its pins \
change shape and edge (mem_*), and the buffers between each pin and its register (hold*, input*, output*, \
place*, and the tie cells of the constant address bits) move under the new pins. Timing repair resizes \
unnamed gates (_*), and legalization moves a resized gate that no longer fits its place; the slew \
session sizes up drivers of slow nets, among them the base's slew buffers (load_slew*), which move the same way. The specification \
allows 12% of the top's cells to be added or moved, which the goal eco_changed_cells_pct holds. Registers \
keep their names and places, and the slices, the clock tree and every other pin are not excepted. mem_* \
also covers those ports in the ports and logic items, whose function equiv and rtl still compare."""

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

[[timing.port]]                # fabric ports in func, the ECO's budgets
name = "fab_*"                 # the locked fab_* func entry comes first and binds (475 and 500 ps),
modes = ["func"]               # so the 625 ps are held by make target-eco-fabric-budget
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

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

# Structure
[[allow]]
what = "constant_output"
names = [
  "fab_rsp0_flit[87]", "fab_rsp0_flit[88]", "fab_rsp0_flit[89]", "fab_rsp0_flit[90]", "fab_rsp0_flit[91]",
  "fab_rsp0_flit[92]", "fab_rsp0_flit[93]", "fab_rsp0_flit[94]", "fab_rsp0_flit[95]",
  "fab_rsp1_flit[87]", "fab_rsp1_flit[88]", "fab_rsp1_flit[89]", "fab_rsp1_flit[90]", "fab_rsp1_flit[91]",
  "fab_rsp1_flit[92]", "fab_rsp1_flit[93]", "fab_rsp1_flit[94]", "fab_rsp1_flit[95]",
]
reason = "Bits 95:87 of a response flit are reserved and 0 (Interface of the atomic home cluster, Response flit). Each response output register drives them from a constant, so synthesis ties them low."

[[allow]]
what = "constant_output"
names = ["mem_req_addr[0]", "mem_req_addr[1]", "mem_req_addr[2]", "mem_req_addr[3]", "mem_req_addr[4]", "mem_req_addr[5]"]
reason = "Bits 5:0 of a memory request address are 0 (Interface of the atomic home cluster, Memory-side port). The memory request register stores only the line number, so these outputs are tied low."

[[allow]]
what = "unread_input"
names = ["csr_addr[0]", "csr_addr[1]"]
reason = "Registers are 32-bit words, and bits 1:0 of the byte address on the register port are ignored (Interface of the atomic home cluster, Register port). The register port captures only csr_addr[15:2]."

# Register-port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_control.acknowledge"]
reason = "The four-phase request and acknowledge are levels launched from flops. Each enters its own two-flop synchronizer, u_request_sync in the core domain and u_acknowledge_sync in the register-port domain."

[[crossing]]
scheme = "qualified"
from = ["u_register_port.command_write", "u_register_port.command_address", "u_register_port.command_wdata"]
to = ["u_register_control.write_q", "u_register_control.address_q", "u_register_control.wdata_q"]
reason = "The register port loads the command in the cycle that it raises the request and holds it until the acknowledge returns. The core domain captures it only in its idle state, once the synchronized request is high."

[[crossing]]
scheme = "qualified"
from = ["u_register_control.read_data"]
to = ["u_register_port.csr_rdata"]
reason = "The core domain loads the read data in the cycle that it raises the acknowledge and keeps it until the next access. The register port captures it only when the synchronized acknowledge is high while its request is high."

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_control.u_core_sync.first_stage"]
reason = "The core reset is asynchronous and enters only its two-flop synchronizer in the core domain, whose output is distributed as a registered synchronous reset."

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reset_control.u_reg_sync.first_stage"]
reason = "The register-port reset is asynchronous and enters only its two-flop synchronizer in the register-port domain, which core_clk clocks in shift through the test clock multiplexer."

# Cells added or moved by the ECO, in percent of the base top's cells
# The base count is the final count less what the ECO added and plus what
# it removed.
[[goal]]
figure = "eco_changed_cells_pct"
value = "100 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 12
