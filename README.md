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

![Routed slice-10: cells in grey, the SRAMs and register file as empty boxes at the south corners and east edge, M5 (red) and M6 (cyan) power straps, and the clock tree's wires on M3 (green) and M4 (yellow); no other net is drawn](runs/pictures/slice_layout_slice10.png)

The picture shows the slice, because the top has not been routed since its
trunk was redesigned; the top's clock trunk is shown in `runs/top_route.rst`
once it is.

## Targets and measured results

Every figure names the run that made it; the runs are listed in
`runs/README.md` with their records. The slice figures come from slice-10
(the flow of commit e11a5d0 with the frozen slice RTL of cc7d401) and its
sign-off runs signoff-4 (the bench checks on the repository, the layout and
timing checks on slice-10 before and after its ECO). The top figures come
from runs on the top built before the current trunk (drt-2, signoff-2,
flat-1) unless a newer run is named. The bench figures are from the slice's
sign-off bench of signoff-4 and mutants-4.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.25 ns | slice: setup -7.5 ps before the ECO, met after it (36 of 36 timing items), hold +7.0 ps; cluster -29.7 ps setup, hold to -23.7 ps (drt-2) | signoff-4, signoff-2 |
| hit latency, pin to pin | at most 10 cycles | 9 cycles | signoff-4 |
| atomics across the block | at least 1,950 per 1,000 cycles | 1,999 | signoff-4 |
| atomics per slice | at least 980 per 1,000 cycles | 1,000 | signoff-4 |
| slice outline | at most 25,000 um2 | 193.48 x 129.06 um = 24,971 um2 | slice-10 |
| top outline | at most 327,000 um2, 2:1 | 808.22 x 404.19 um = 326,674 um2 (top-early-1); the routed drt-2 is 817.02 x 408.51 um | top-early-1, drt-2 |
| slice utilization (core less macros) | 53% | 51.6% placed | slice-10 |
| cells per slice (synthesis) | 68,000 | 71,875 in sign-off's synth count, within the size check | signoff-4 |
| cells of the top's own (synthesis) | 52,000 | 51,364 | rtl-top-1 |
| SLVT share | at most 28% | slice 10.4% placed; top and block 7.4% and 11.6% (drt-2) | slice-10, targets-2 |
| clock insertion, slice share | 230 ps at SS | 236.3 / 189.5 / 165.1 ps at SS / TT / FF, routed | slice-10 |
| clock skew, slice share | 40 ps | 44.2 / 37.9 / 35.0 ps at SS / TT / FF, routed | slice-10 |
| clock slew at TT | at most 60 ps | slice 24.8 ps; cluster 137.4 ps (drt-2) | signoff-4, signoff-2 |
| trunk, core_clk to each slice clock pin | 330 ps at SS | 321.4 ps by the sizing estimate; 485.4 to 492.6 ps by the flow's M5 estimate at the tree stage | trunk-1, top-early-1 |
| flat clock insertion and skew from core_clk | 595 ps and 100 ps | 763.3 / 620.3 / 543.8 ps and 87.5 / 64.9 / 60.3 ps at SS / TT / FF, on the old trees | flat-1 |
| transition at SS | at most 320 ps | slice: 0 pins over, worst 284.5 ps; cluster 131 pins over (drt-2) | signoff-4, signoff-2 |
| channels between slices | at most 12 um | 9.99 um | top-early-1 |
| moved memory bus, global route | no overflow | 0 overflow (153,396 before the abstract fix) | north-3 |
| slice global-route overflow and detailed route | none | 0 overflow, 0 violations after 7 passes (29.5 min) | slice-10 |
| line and branch coverage | at least 90% | slice 99.72% and 99.03%, cluster 99.48% and 98.89% | signoff-4, rtl-top-1 |
| mutants caught, all and control | 26 of 30, 14 of 20 | slice 27 and 19, cluster 26 and 17 | mutants-4, rtl-top-1 |
| scan shift through every chain | no lost or inverted bit | 72 chains pass on placed slice-7 and top-4; the slice's 8 pass on slice-8 | scan-5, scan-6 |
| no unknown control output after reset | none | none | xprop-1 |
| static IR drop, slice share | 1% of 3% per rail | slice-10: VDD 0.597%, VSS 3.175% at the top row's rail on the outline; slice-11 without the top row: VSS 0.605% in the IR script's harsher development mode (2.022% on slice-10), not yet judged by sign-off | signoff-4, targets-5-ir |
| equivalence and RTL check | pass | slice equiv and rtl pass (every register paired, 0 differences) | signoff-4 |
| DRC and LVS | stock block's classes only | slice DRC and LVS pass; cluster DRC failed in four classes on drt-2 (fixes written, not yet built) | signoff-4, signoff-2 |

## Status

The slice is signed off. slice-11 (the flow of commit bc148b0 with the
frozen slice RTL of cc7d401) ends in SIGNOFF PASS in a whole run of
`signoff run signoff/ahc_slice.toml` (signoff-5): setup +10.2 ps and hold
+8.1 ps at the worst corners, 0 pins over the transition limit, IR drop
0.569% on VDD and 0.620% on VSS against 1%, DRC and LVS clean. Its clock
tree share (244.5 ps and 52.9 ps at SS against 230 and 40) is still open.
The run was made with the databases of `build/slice` built by `make
slice-synth` through `make slice-views`; `make signoff` end to end has not
been run on this commit.

The cluster is not signed off. top-6, the first top on the signed-off
slice's views, is placed, has its trunk and balanced tree, routes globally
without overflow and routes in detail without violations (30.2 min). Its
sign-off ECO was run in two sessions (shift hold, then func) and found setup
+33.7 ps and hold +10.0 ps with the extracted route, but 58 pins over the
transition limit, most of them scan chain ends and register-port outputs
that run from the spine down a channel to the south edge (up to 884 ps).
The ECO now puts repeaters on such wires; the run with that step was not
finished, so no routed and finished top, no cluster sign-off, no flat clock
measurement of the routed trunk and no ECO revision exist on this commit.
The figures below that name older runs are from those runs.

### Earlier status

The slice was rebuilt twice from synthesis on the new limits. slice-10 is
the current slice: its synthesis keeps every register apart and named, its
outline is the specification's 193.48 x 129.06 um, placement repair limits
fanout to 24, and its clock tree is built by script in six stages
(`flow/slice/clock_tree.tcl`). On slice-10, sign-off passed placement, size,
grid, structure, crossings, lvs, electrical, parasitics, corners, macros,
rtl, equiv, exceptions, clocks, constrained, sdc, routing, power, gatesim,
drc and goals, and the bench, coverage, design and lock checks passed on the
repository; setup missed by 7.5 ps before the ECO and passed after it. What
keeps the slice from SIGNOFF PASS is the IR drop on VSS, 3.175% against the
1% share, at the top row's rail, which lies on the outline and is fed from
the two end straps only. The floorplan now removes the top row as it does
the bottom row. slice-11, the build with that fix, was placed (WNS -1.7 ps,
floorplan check 25 of 25) and given its tree (235.4 / 186.5 / 160.7 ps of
insertion and 39.5 / 29.6 / 24.8 ps of skew at SS / TT / FF at the tree
stage), and the project's IR script in its development mode reads 0.605%
on VSS there against 2.022% on slice-10 (targets-5-ir). It was routed to
zero violations in 30.2 minutes, and its final report reads setup -7.2 ps
and hold +2.7 ps before an ECO, as slice-10's did. Its ECO and sign-off have
not run, so no whole sign-off run of the slice (which the cluster's levels
check needs) exists.

RTL freeze: the slice RTL is as of commit cc7d401. The top RTL changed once
since, at commit 9a13c41, so that no register stores the slices' tied
address bits (the cluster's constrained check); its bench, mutants and
coverage were run again on it (rtl-top-1).

Closed in this revision (each with its run): the slice's rtl check (rtl-2,
signoff-4), the slice's transition misses (signoff-4, from the fanout limit
in placement repair), the slice's clock slew (signoff-4), the project's IR
script against sign-off (targets-4-ir: the script read Liberty, so the
solver ignored the workload table), the router's block over the slices
(router-1: the top's copy of the slice abstract leaves out M6, and the top
blocks M6 itself; north-3 routes the moved bus globally with no overflow),
the top's tied address bits (rtl-top-1), four more slice mutants killed
(mutants-4, the other four stated as unreachable or unstated at the pins),
and the trunk's sizing from the kit's extraction rules (trunk-1).

Open (runs/, signoff/pending):

- The slice's IR on VSS (above) and its clock share at SS: 236.3 ps and
  44.2 ps routed against 230 and 40 ps (slice-10). The latest sink is the
  record file's read clock, and the root's wire to the south half is about
  65 um longer than to the north half.
- The top has not been rebuilt on the new slice. A trial top on slice-9's
  tree-stage views (top-early-1) reached its clock tree; its global route
  did not converge within 40 minutes and dropped the trunk's spacing rule at
  a slice clock pin, and the trunk now keeps wide spacing on M6 and M7 only
  (not yet built). Until the top is rebuilt, the cluster's setup and hold,
  transition, clock slew, drc, constrained, levels and goals items stay as
  signoff-2 left them, and the flat clock and timing as flat-1 left them.
- The trunk's figure of 321.4 ps at SS rests on extracted wire values that no
  routed trunk has confirmed; the flow's own estimate reads 485 to 493 ps.
- The design review of the clock redesign (`doc/design_review.rst`) left
  open items: the top's registers against the slices at FF (-40.1 ps in
  top-early-1), the trunk's vertical runs on M5, the clock input slew,
  clock-gate enables, the root's north-south offset, and the trunk's spacing
  at the slice clock pin.
- The ECO revision, the hand-off views of both revisions, `make signoff`
  from a clean checkout with the ECO stages, and release 1.0 are not done.
- Target scripts: pin sides and the top's power on M5 miss (targets-2).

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
| `make slice-eco`, `make top-eco` | sign-off ECOs on the routed databases, with their detailed route in `slice-eco-route` and `top-eco-route` |
| `make signoff` | both levels from a clean checkout to GDS, then sign-off and the project's own checks, outside continuous integration |
| `make targets` | the project's own checks of the targets that sign-off doesn't measure |
| `make scan-shift xprop` | the scan shift simulation and the four-state reset simulation |
| `make pdn-stack pdn-stack-selftest` | the top grid's M5-M8 via stacks built over a small core and judged by the kit's KLayout deck; the self-test runs the old stack and must fail |

`designs/*.json` are generated by `scripts/write_designs.py` from the source
tree. Build results go to `build/`, which is best made a link to a cache
folder.
