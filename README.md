# Atomic home cluster

The atomic home cluster executes far atomic operations (add, signed and
unsigned minimum and maximum, and, or, xor, swap and compare-and-swap, on 32-
and 64-bit words) for one quarter of a training accelerator's coherent
address space. Two fabric request ports at the west edge feed eight slices
through an address hash. Each slice holds 40 lines in flop tags and two
64x256 SRAMs, queues up to 8 operations and executes one per cycle, and links
rejected requests into retry chains in a 128x64 two-port register file. Lines
come from and go back to the L2 neighbor over the memory-side bus at the east
edge. The design is built in ASAP7 at 800 MHz and implemented at two levels,
the slice `ahc_slice`, hardened once and placed eight times, and the top
`ahc_cluster` in the spine between the two rows of slices.

![Routed top-6 after its second ECO round (balance stage): the eight slices in pink, the spine's cells in blue (registers dark), clock cells in green, the clock trunk's wires in orange and the M9 power straps hatched in grey](runs/pictures/top_layout_top6_eco2.png)

The picture is drawn by `make top-layout-view` from the top's final
database of the run named in each caption. The slice's own picture is
`runs/pictures/slice_layout_slice10.png`.

## Targets and measured results

Every figure names the run that made it; the runs are listed in
`runs/README.md` with their records. The slice figures come from slice-11
and its whole sign-off run signoff-5 (slice RTL of commit cc7d401, flow of
commit bc148b0). The top figures come from top-6 (top RTL of commit 9a13c41)
after its second ECO round (top-6-eco2) and its sign-off runs: signoff-7
judged the database of the round's clock balance stage, and signoff-8 the
final database after the round's last hold stage (flow of commit dbc933d,
except that the database was made before the slew session's fix of commit
e1875d4; see runs/top_route.rst). The flat clock figures (flat-3) were
measured on signoff-7's parasitics. The ECO revision has no measured figures
yet, so the table has no column for it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.25 ns | slice setup +10.2 ps, hold +8.1 ps; cluster setup +24.3 ps (func, SS), hold +7.8 ps (shift, FF) and +9.3 ps (func, FF) | signoff-5, signoff-8 |
| hit latency, pin to pin | at most 10 cycles | 9 cycles | signoff-5 |
| atomics across the block | at least 1,950 per 1,000 cycles | 1,999 | signoff-5, signoff-6a |
| atomics per slice | at least 980 per 1,000 cycles | 1,000 | signoff-5 |
| slice outline | at most 25,000 um2 | 193.48 x 129.06 um = 24,971 um2 | signoff-5 |
| top outline | at most 327,000 um2, 2:1 | 808.22 x 404.19 um = 326,674 um2 | signoff-6a |
| cells per slice (synthesis) | 68,000 | 71,875 in sign-off's count, within the size check | signoff-5 |
| cells of the top's own (synthesis) | 52,000 | 54,931 in sign-off's count, within the size check | signoff-6a |
| clock insertion, slice share | 230 ps at SS | 244.5 / 198.1 / 173.8 ps at SS / TT / FF, routed (best slice-10, 236.3 ps) | slice-11 |
| clock skew, slice share | 40 ps | 52.9 / 45.1 / 40.8 ps at SS / TT / FF (best slice-10, 44.2 ps) | slice-11 |
| flat clock insertion from core_clk | 595 ps | 593.1 ps at SS, 481.4 ps at TT, 424.6 ps at FF | flat-3 |
| flat clock skew | 100 ps | 93.3 ps at SS, 85.8 ps at TT, 84.8 ps at FF | flat-3 |
| clock slew at TT | at most 60 ps | slice 26.6 ps; cluster clocks check passed | signoff-5, signoff-8 |
| transition at SS | at most 320 ps | slice 0 pins over; cluster 0 pins over | signoff-5, signoff-8 |
| channels between slices | at most 12 um | 9.99 um | top-6 |
| slice detailed route | no violation | 0 violations (30.2 min) | slice-11 |
| top global and detailed route | no overflow or violation | 0 overflow, 0 violations (30.2 min), and 0 after each of the ECO stages of both rounds | top-6, top-6-eco2 |
| moved memory bus, global and detailed route | no overflow, no violation | 0 overflow (M7 at 3.95%), 0 violations in 23.3 min, on top-6-eco2's final database | top-eco-rev-2 |
| line and branch coverage | at least 90% | slice 99.72% and 99.03%, cluster 99.48% and 98.89% | signoff-4, rtl-top-1 |
| mutants caught, all and control | 26 of 30, 14 of 20 | slice 27 and 19, cluster 26 and 17 | mutants-4, rtl-top-1 |
| static IR drop | 1% in a slice, 3% in all | slice VDD 0.569%, VSS 0.620%; cluster ir check passed | signoff-5, signoff-6a |
| equivalence and RTL check | pass | pass at both levels | signoff-5, signoff-8 |
| DRC and LVS | stock block's classes only | pass at both levels (cluster: 665 of 3,321 windows drawn by sign-off) | signoff-5, signoff-8 |

## Status

The figures here come from the flow of commit dbc933d (top-6 and both of
its ECO rounds) and bc148b0 (slice-11); `make signoff` end to end has not
been run on it, and release 1.0 has not been made.

The slice is signed off. slice-11 ends in SIGNOFF PASS in a whole run of
`signoff run signoff/ahc_slice.toml` (signoff-5): setup +10.2 ps and hold
+8.1 ps at the worst corners, 0 pins over the transition limit, IR drop
0.569% on VDD and 0.620% on VSS against 1%, DRC and LVS clean. Its clock
tree share (244.5 ps and 52.9 ps at SS against 230 and 40) is open, while
the flat limits that the share serves are met.

The base revision of the cluster: top-6 went through a second ECO round
(top-6-eco2, runs/top_route.rst). Its hold sessions now load the fast corner
alone and read the parasitics before the constraints, as sign-off does, and
on signoff-6's database such a session read sign-off's -7.8 ps exactly,
where the earlier three-corner session read +7.1 ps. The round split six
wide clock nets, routed 102 register clock nets again on M4 to M7, moved
port buffers to the channel mouths and buffered two long nets, delayed the
west column node's clock by four buffers, gave the far register
`mem_rsp_ready` its own clock driver, and repaired hold in func and shift at
FF. Every detailed route ended with 0 violations, and the final report reads
setup +24.28 ps with no violation. signoff-7, on the database before the
last stage, passed electrical (0 pins over, from 6), port skew and every
other check that reported, and missed shift hold by 1.0 ps at FF and clock
slew on one pin (66.4 ps); the last stage was written from those two.
signoff-8, the whole run on the final database (`signoff run
signoff/ahc_cluster.toml -j 14 --record`, excerpt in
runs/signoff_8_excerpt.txt), passed every check: slack (setup +24.3 ps at
SS, hold +7.8 ps in shift and +9.3 ps in func at FF), electrical, clocks
(slew and port skew), constrained, sdc, exceptions, lvs, rtl, equiv,
gatesim, mutants, ir, power, macros and the bench checks. drc (665 windows),
routing, levels and goals passed as well, and the run ends in SIGNOFF PASS
(29 checks passed; frozen, antenna, rebuilt, faults and record not
applicable): the base revision of the cluster is signed off, on a database
built in this working copy's build folder rather than from a clean checkout.

The flat clock is met at every corner (flat-3 on signoff-7's parasitics):
593.1 / 481.4 / 424.6 ps insertion and 93.3 / 85.8 / 84.8 ps skew at SS /
TT / FF against 595 and 100. Flat timing on the same data meets shift at
SS and hold in func at SS and FF (+5.1 ps at FF), and misses setup in func
at SS by 7.0 ps on 3 endpoints and hold in shift at FF by 0.2 ps on one
top-only path that the last hold stage came after (runs/targets.rst).

Open (runs/, signoff/pending):

- Flat timing has not run on the final database. On the balance stage's
  database, shift hold at FF missed by 0.2 ps on
  `u_register_control.read_data[20]` to `u_register_port.csr_rdata[20]`,
  before the last hold stage.
- Flat setup in func at SS: -7.0 ps on three paths from
  `u_memory_return.read_id` at the east end of the spine to slice 0's clock-
  gate enable (`u_fill_gate.u_icg_clone_2/ENA`), about 700 um, which the
  top's own timing with the slice's views reads met. The fix is a setup
  repair of that path in the top against flat timing; not run.
- The slice's tree share (above).
- The ECO revision: its stages run from the base's final database (`make
  top-eco-rev`), now with hold sessions at the fast corner alone after its
  repair. On top-6-eco2's final database its pins stage moved the bus with 0
  overflow and its detailed route ended with 0 violations (top-eco-rev-2);
  the run was stopped in the repair session to give the machine to sign-off,
  so the revision is not finished or signed off. The hand-off views, the top
  pin files and `make signoff` (which includes the ECO revision, its sign-
  off and the hand-off) have not run on this commit.
- The design review's open rows (doc/design_review.rst).

### Earlier status

slice-10 and the older tops (drt-2, signoff-2, flat-1) are described in
runs/; their figures are superseded by the table above.

## Documents

| Document | Contents |
|---|---|
| doc/interface.rst | ports, flits, operations, retry rules, registers, resets |
| doc/spec.rst | design specification with floorplan, clocking and budgets |
| doc/integration.rst | what chip integration must provide and check |
| doc/design_review.rst | review findings and the tests that cover them |
| model/README.rst | the protocol and pipeline models |
| runs/README.md | the table of runs and their records |

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
its built-in SystemVerilog reader, OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform (`FLOW_HOME`), Verilator, Icarus Verilog, Python 3 and, for
`make model` only, Debian's `rumur`.

## Use

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: what continuous integration runs |
| `make bench` | sign-off's design and bench checks on both levels |
| `make model` | the two Murphi models, outside continuous integration |
| `make slice-synth slice-floorplan slice-place` | the slice through placement and setup repair, each stage from the saved database of the one before |
| `make slice-cts slice-grt slice-route slice-final slice-views` | the slice's clock tree, routing, GDS and hand-off views |
| `make top-synth top-floorplan top-place top-cts top-grt top-route top-route-eco top-final` | the top, with the slice views under `build/slice`; top-final connects late cells' supplies |
| `make slice-early-views` | the slice's LEF and Liberty from its clock-tree database, for a top that starts before the slice is routed |
| `make slice-clock-levels`, `make slice-layout-view` | the slice's clock tree by level, and the layout picture above |
| `make router-block-case router-block-selftest` | a small global route over a block abstract, which must leave M7 open over the block; the self-test uses the abstract as written and must fail |
| `make slice-eco`, `make top-eco` | sign-off ECOs on the routed databases; the top's runs `top-eco-route`, `top-eco-channels`, `top-eco-clock-split`, `top-eco-hold`, `top-eco-balance` and `top-eco-final-hold` after its two timing sessions |
| `make top-layout-view` | the top's picture above, from its final database |
| `make top-eco-rev` | the ECO revision from the base's final database, in `build/top_eco` |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the slice and both revisions, and the pin-order files and check |
| `make signoff` | both levels and the ECO revision from a clean checkout to GDS, then the three sign-off runs, the project's own checks and the hand-off, outside continuous integration |
| `make targets` | the project's own checks of the targets that sign-off doesn't measure |
| `make scan-shift xprop` | the scan shift simulation and the four-state reset simulation |
| `make pdn-stack pdn-stack-selftest` | the top grid's M5-M8 via stacks built over a small core and judged by the kit's KLayout deck; the self-test runs the old stack and must fail |

`designs/*.json` are generated by `scripts/write_designs.py` from the source
tree. Build results go to `build/`, which is best made a link to a cache
folder.
