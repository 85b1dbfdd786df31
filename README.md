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
commit bc148b0). The top figures come from top-6 (top RTL of commit
9a13c41) after its second ECO round (top-6-eco2) and its sign-off runs:
signoff-7 judged the database of the round's clock balance stage, and
signoff-8 the final database after the round's last hold stage (flow of
commit dbc933d, except that the database was made before the slew
session's fix of commit e1875d4; see runs/top_route.rst). The flat clock figures (flat-3) were measured on
signoff-7's parasitics. The ECO revision has no measured figures yet, so
the table has no column for it.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.25 ns | slice setup +10.2 ps, hold +8.1 ps; cluster setup met, hold -1.0 ps (shift, FF, 3 endpoints) on the balance stage's database | signoff-5, signoff-7 |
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
| clock slew at TT | at most 60 ps | slice 26.6 ps; cluster 66.4 ps on 1 pin (mem_rsp_ready, 132 um from its driver) on the balance stage's database | signoff-5, signoff-7 |
| transition at SS | at most 320 ps | slice 0 pins over; cluster 0 pins over | signoff-5, signoff-7 |
| channels between slices | at most 12 um | 9.99 um | top-6 |
| slice detailed route | no violation | 0 violations (30.2 min) | slice-11 |
| top global and detailed route | no overflow or violation | 0 overflow, 0 violations (30.2 min), and 0 after each of the ECO stages of both rounds | top-6, top-6-eco2 |
| moved memory bus, global route | no overflow | 0 overflow for 1,157 pins on M7 over the north-east slices, on an earlier final database of top-6 | top-eco-rev trial |
| line and branch coverage | at least 90% | slice 99.72% and 99.03%, cluster 99.48% and 98.89% | signoff-4, rtl-top-1 |
| mutants caught, all and control | 26 of 30, 14 of 20 | slice 27 and 19, cluster 26 and 17 | mutants-4, rtl-top-1 |
| static IR drop | 1% in a slice, 3% in all | slice VDD 0.569%, VSS 0.620%; cluster ir check passed | signoff-5, signoff-6a |
| equivalence and RTL check | pass | pass at both levels | signoff-5, signoff-6a |
| DRC and LVS | stock block's classes only | pass at both levels (cluster: 665 of 3,321 windows drawn by sign-off) | signoff-5, signoff-6a |

## Status

The figures here come from the flow of commit 7c76402 (top-6 and its ECO stages) and bc148b0 (slice-11); `make
signoff` end to end has not been run on it, and release 1.0 has not been
made.

The slice is signed off. slice-11 ends in SIGNOFF PASS in a whole run of
`signoff run signoff/ahc_slice.toml` (signoff-5): setup +10.2 ps and hold
+8.1 ps at the worst corners, 0 pins over the transition limit, IR drop
0.569% on VDD and 0.620% on VSS against 1%, DRC and LVS clean. Its clock
tree share (244.5 ps and 52.9 ps at SS against 230 and 40) is open.

The base revision of the cluster is routed, finished and judged, but not
signed off. top-6 went through five ECO stages after its detailed route
(`make top-eco`): the two timing sessions, a route of the 231 port nets at
the channel mouths above M4, a split of three clock nets spread over more
than 200 um, and a stage that sizes up slow drivers and repairs shift hold
again. Each stage's detailed route ended with 0 violations. signoff-6a,
on the database after the first stage, passed drc (with the new M5-M8 via
stacks), lvs, levels, goals, constrained, rtl, equiv, gatesim, mutants and
ir, and the later stages were written from its misses (runs/top_route.rst).
signoff-6, the whole run on the final database (excerpt in
runs/signoff_6_excerpt.txt), passed macros, rtl, equiv, gatesim, lvs,
constrained, sdc, exceptions, ir, power, mutants, bench and coverage. It
missed electrical (6 pins), shift hold (-7.8 ps at FF on 2 endpoints) and
clocks (clock slew 132.8 ps at TT on 26 pins, and one port register 65.4
ps from its group's mean against 62.5). Its drc, routing, levels and goals
had not reported when the session ended, so on the final database they
are not judged; each ECO stage's detailed route ended with 0 violations,
and signoff-6a's drc passed on the database before those stages.

Open (runs/, signoff/pending):

- Cluster clocks: the clock split stage's 200 um threshold left a net of
  10 registers over 195 um (worst u_memory_return.mem_rsp_ready); a lower
  threshold is the next run (signoff-6).
- Cluster electrical: 6 pins over 320 ps at SS (signoff-6). Two are
  register-port and scan inputs whose pins lie 160 to 171 um from the spine,
  driven by the specification's external BUFx4; the others sit behind
  long wires that the sizing made heavier. The next step is to place those
  pins at the channel mouths and to put the repeaters of long nets by
  routed length rather than placed distance.
- Cluster hold in shift: -7.8 ps at FF on two register-port inputs
  (signoff-6). The ECO's own timing read +10.0 ps on the same paths, so
  its hold repair needs sign-off's parasitics at each corner.
- Flat clock (flat-2): 598.5 ps and 118.8 ps at SS against 595 and 100.
  The slices alone meet both; the top's own registers are spread by a tree
  balanced to the tree-stage estimate. The redesigned trunk was built into
  two tops (top-early-1 at the tree stage, top-6 routed); the next attempt
  balances the top's registers to the slices' extracted window.
- The slice's tree share (above).
- The ECO revision: its stages run from the base's final database
  (`make top-eco-rev`). On an earlier final database of top-6 the moved
  bus routed globally with 0 overflow in 30 s. It has not been finished or
  signed off, and the hand-off views, the top pin files, flat timing and
  `make signoff` (which now includes the ECO revision, its sign-off and the
  hand-off) have not run on this commit.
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
