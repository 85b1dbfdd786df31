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
database of the run named in its caption. The slice's own picture is
`runs/pictures/slice_layout_slice10.png`. The final base top and slice of
release-5, with the old trunk along the spine's lower edge, are
`runs/pictures/top_layout_release5.png` and
`runs/pictures/slice_layout_release5.png`, and release-8's routed slice is
`runs/pictures/slice_layout_release8.png`.

## Targets and measured results

Every figure names the run that made it, and `runs/README.md` lists the
runs with their records. Unmarked figures come from the last layouts that
passed the sign-off command, which are of older slice RTL and no longer
exist. The slice is slice-11 with its sign-off run signoff-5 (slice RTL of
commit cc7d401, flow of commit bc148b0). The base top is top-6 after its
second ECO round and swap stage (top-6-swap, top RTL of commit 9a13c41,
flow of commit 2be8b40, built before the slew session's fix of commit
e1875d4), passed by signoff-9, with the flat runs flat-5 and flat-6. The
ECO revision is top-eco-rev-11 (flow of commit 3e2ac3d), passed by
signoff-eco-4, with the flat run eco-flat-3. The revisions share the slice.
Figures marked release-5 are of the slice RTL of commit 67aaf27. Figures
marked d5730b9 are of the RTL of commit d5730b9, from release-8's slice,
slice-rate-6 and the continuous integration runs ci-9 and ci-10 (commits
6b87902 and 18dcfb2, whose RTL is that of d5730b9). Figures marked e66210a
come from slice-rate-5 on that commit's slice RTL, whose rates d5730b9
keeps. No figure is of the present RTL (see Status).

| Target | Specification | Base | Run | ECO revision | Run |
|---|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.25 ns | Slice setup +10.2 ps and hold +8.1 ps. Cluster setup +24.3 ps (func, SS), hold +7.8 ps (shift, FF) and +9.3 ps (func, FF). d5730b9: slice setup -55.0 ps, missed, and hold +6.85 ps in the flow's final report of release-8 (sign-off not run). | signoff-5, signoff-9, release-8 | setup +44.5 ps (func, SS) and +83.8 ps (shift, SS), hold +8.2 ps at FF in both modes | signoff-eco-4 |
| flat timing, both levels, func and shift | no negative slack at SS and FF | setup +9.9 ps (func, SS) and +133.1 ps (shift, SS), hold +30.3 ps at SS and +8.1 ps at FF | flat-5 | setup +9.9 ps (func, SS) and +83.8 ps (shift, SS), hold +29.3 ps at SS and +8.1 ps at FF | eco-flat-3 |
| fabric port budgets in func | 475 ps in, 500 ps out (base), 625 ps both (ECO) | met within the setup above | signoff-9 | 625 ps set on all 388 inputs and 196 outputs, met within the setup above | signoff-eco-4, eco-flat-3 |
| hit latency, pin to pin | at most 10 cycles | 9 cycles | signoff-5 | same RTL | |
| atomics across the block | at least 1,950 per 1,000 cycles | 1,999. e66210a: 2,000. | signoff-9, slice-rate-5 | same RTL | |
| atomics per slice | at least 980 per 1,000 cycles | 1,000. d5730b9: 989 with one miss in 128 requests at full rate (worst of the workload run's streams). e66210a: 999 of 1,000 requests drawn at 0.9 per cycle, and every fill and chain beside a stream of hits served within its bound. | signoff-5, slice-rate-6, ci-9, slice-rate-5 | same slice | |
| slice outline | at most 25,000 um2 | 193.48 x 129.06 um = 24,971 um2 | signoff-5 | same slice | |
| slice utilization, standard cells over the core less the macros | 53%, the final slice within 3 points (50% to 56%) | 54.9%. d5730b9: 54.9% after placement, and about 59.1% on release-8's final slice by the flow's cell report (the project's utilization script not run on it), missed. | targets-6, ci-10, release-8 | same slice | |
| top outline | at most 327,000 um2, 2:1 | 808.22 x 404.19 um = 326,674 um2 | signoff-9 | same outline (frozen) | signoff-eco-4 |
| cells per slice (synthesis) | 68,000 | 71,875 in sign-off's count, within the size check. e66210a: 77,349 in Yosys's count (74,145 for release-5's RTL in the same count). | signoff-5, slice-rate-5 | same slice | |
| cells of the top's own (synthesis) | 52,000 | 54,931 in sign-off's count, within the size check | signoff-9 | same synthesis | |
| cells added or moved by the ECO | at most 12% of the base top's cells | | | 5.26% (747 added and 3,405 moved, with 1,179 removed and 1,130 resized besides) | signoff-eco-4 |
| clock insertion, slice share | 230 ps at SS | 244.5 / 198.1 / 173.8 ps at SS / TT / FF, routed (best slice-10, 236.3 ps at SS). d5730b9: 252.7 / 205.6 / 182.1 ps routed (246.1 ps at SS with placement parasitics after the tree). | slice-11, slice-10, release-8 | same slice | |
| clock skew, slice share | 40 ps | 52.9 / 45.1 / 40.8 ps at SS / TT / FF (best slice-10, 44.2 ps at SS). d5730b9: 48.3 / 42.8 / 42.4 ps routed. | slice-11, slice-10, release-8 | same slice | |
| flat clock insertion from core_clk | 595 ps | 593.0 ps at SS, 481.2 ps at TT, 424.4 ps at FF. release-5 (before the base's sign-off run): 598.2 ps at SS, missed, 487.4 ps at TT, 431.1 ps at FF. | flat-6, flat-7 | 594.2 ps at SS, 482.7 ps at TT, 425.4 ps at FF | eco-flat-3 |
| flat clock skew | 100 ps | 93.3 ps at SS, 85.8 ps at TT, 84.8 ps at FF. release-5: 99.6 ps at SS, 93.2 ps at TT, 91.4 ps at FF. | flat-6, flat-7 | 93.5 ps at SS, 86.4 ps at TT, 85.0 ps at FF | eco-flat-3 |
| register clock arrival, ECO against base | within the specification's tolerance (5 ps) | | | within +4.62 ps at SS, -3.70 ps at TT and -3.17 ps at FF, with 0 of 140,417 registers beyond 5 ps | eco-flat-3 |
| clock slew at TT | at most 60 ps | slice 26.6 ps (release-5: 36.4 ps), cluster 59.5 ps | signoff-5, signoff-11, signoff-9 | 59.2 ps | signoff-eco-4 |
| transition at SS | at most 320 ps | slice 0 pins over, cluster 0 pins over | signoff-5, signoff-9 | 0 pins over | signoff-eco-4 |
| channels between slices | at most 12 um | 9.99 um | targets-6 | same placement (frozen) | |
| detailed route | no violation | slice 0 violations (30.2 min), top 0 after every stage. d5730b9: release-8's slice 0 violations (61.6 min). | slice-11, top-6, top-6-eco2, release-8 | 0 violations after every stage | top-eco-rev-2 to -11 |
| moved memory bus, global route | no overflow | | | 0 overflow (M7 at 3.95%) | top-eco-rev-2 |
| line and branch coverage | at least 90% | slice 99.72% and 99.03%, cluster 99.48% and 98.89%. d5730b9: slice 99.91% and 99.55%, cluster 99.65% and 99.30%. | signoff-4, signoff-9, ci-9, ci-10 | same RTL | |
| mutants caught, all and control | 26 of 30, 14 of 20 | slice 27 and 19, cluster 27 and 17. d5730b9: slice 27 and 16, cluster 26 and 18. | mutants-4, signoff-9, ci-10, mutants-12 | same RTL | |
| static IR drop | 1% in a slice, 2% in the top, 3% in all | slice VDD 0.569% and VSS 0.620% (sign-off, release-5: 0.596% worst rail), top VDD 0.433% and VSS 0.415% (own script) | signoff-5, signoff-11, targets-6 | 0.495% worst rail in sign-off's ir check | signoff-eco-4 |
| equivalence and RTL check | pass | pass at both levels | signoff-5, signoff-9 | pass | signoff-eco-4 |
| scan shift through every chain | every chain of the final databases | release-5's final slice: all 8 chains (15,375 flops) shift, routed and filled, against the stitcher's record. Its final base top: all 72 chains (18,401 top flops and the 64 slice chains) shift. | scan-8, scan-9 | not run | |
| DRC and LVS | stock block's classes only | pass at both levels (cluster: 665 of 3,321 windows drawn by sign-off) | signoff-5, signoff-9 | pass (0 markers, against 576 M7.W.3 markers in signoff-eco-2 before the pin-width stage) | signoff-eco-4 |

## Status

The present RTL is the slice RTL of commit 9aa197a with the top RTL of
commit 9a13c41, which has not changed since the layouts above. Its function
checks pass at both levels in continuous integration's run ci-11 (commit
8328055, 17 of 17 steps, mutants-13), and its only layouts are release-10's
slice and release-11's, which miss setup (Open). The last
function figures (ci-10, commit 18dcfb2) and the last slice layout
(release-8) are of the RTL of commit d5730b9. After release-8 the slice RTL
was changed in two commits. Commit 00b106b chooses each write buffer bank's
read entry from registers and makes the slice ECO repair setup by sizing
alone, and commit 9aa197a reads the write buffer banks through an AND-OR
tree.

### Closed

- The last layouts of the older RTL passed the sign-off command at every
  level: the slice slice-11 in signoff-5, the base top-6 in signoff-9 (flat
  runs flat-5 and flat-6) and the ECO revision top-eco-rev-11 in
  signoff-eco-4 (eco-flat-3). Their scan shift ran on placed and clock-tree
  databases only (`runs/scan_xprop.rst`), so they are not signed off as the
  project defines it.
- release-5's slice (slice RTL of commit 67aaf27) passed a whole sign-off
  run with SIGNOFF PASS (signoff-11), whose figures are the slice's rows of
  `runs/signoff.csv`. Every scan chain of release-5's final slice and final
  base top shifts (scan-8, scan-9).
- Sign-off's function checks pass at both levels on the RTL of commit
  d5730b9. Continuous integration's run ci-10 on a clean clone of commit
  18dcfb2 passed 17 of 17 steps, with the slice's 15 and the cluster's 16
  bench items.
- The bench holds the slice to one operation per cycle with one request
  port into one slice, a burst of misses under a 0.6 per cycle stream, 4
  fills and a chain of 8 beside another port's stream of hits, and a stream
  with one miss in 128 requests at full rate and at 0.9 per cycle. Resent
  requests to one line give their DONE flits in consecutive cycles (7 in 7
  cycles in every slice, slice-rate-6). These runs pass on the RTL of
  d5730b9 (ci-10).
- The checks that `make signoff` adds were seen to fail on bad inputs. The
  scan shift refuses a database that is not routed and filled or that has
  no stitcher record (scan-7), the utilization script holds the final slice
  to 53% within 3 points (targets-8), every project script that runs the
  detailed router stops when a violation is left (route-check-1), and the
  resume keeps to its rules (resume-1).
- The pin and routing-layer target scripts hold the specification's
  south-pin rule and the spine's M5 straps, and both pass on the base
  (targets-7).
- The specification's hit pipeline tables, retry rules and trunk tables
  were compared with the RTL and the trunk calculation, and corrected where
  the design was right (spec-check-2).

### Open

- Sign-off of the present RTL. No `make signoff` has run on it, so the
  slice, both revisions of the top and the flat checks are not built or
  judged, and release 1.0 has not been made (see Release).
- Slice setup. On the slice RTL of 9aa197a, release-10's routed slice
  reads -25.35 ps at SS with extracted parasitics (TNS -1.59 ns), against
  +28.75 ps at global route with a 40 ps repair margin
  (`runs/release10_routed_excerpt.txt`). The slice ECO's repair by sizing
  estimates +10.1 ps, but its slow-edge stage splits nets with buffers whose
  wires it does not estimate, and the final report reads -67.61 ps
  (slice-eco-3, release-11). With that stage kept off nets under 50 ps of
  slack the final report reads -34.92 ps (slice-eco-4, not committed). The
  worst paths run from the miss engine's state through the write buffer's
  bank read into `old_q`, and from the core reset input.
- Slice clock tree share. release-8's routed slice reads 252.7 ps of
  insertion and 48.3 ps of skew at SS against 230 ps and 40 ps, with its
  latest sinks in the write buffer, and the cause within the tree has not
  been examined (`slice_clock_tree` in `signoff/pending`).
- Slice utilization. release-8's final slice reads about 59.1% by the
  flow's cell report against 53% within 3 points, because the clock tree,
  repair and ECO stages add about 900 um2 to the 54.9% after placement
  (ci-10), and the outline of 24,971 um2 cannot grow under the 25,000 um2
  limit (`slice_utilization` in `signoff/pending`).
- Trunk share of the flat clock. Routed in a whole top, the trunk reaches
  the slice clock pins at 331.4 to 337.3 ps at SS against its 330 ps share,
  with 4 repeater inputs over 50 ps (trunk-9), because its signal
  neighbours add capacitance and the unbuffered port net from the pin to
  the root takes 55.9 ps. The sizing script still models an earlier trunk,
  and no top has been routed with the branch point of commit 9a6e426.
- Scan shift of the ECO revision. It has not run on any ECO revision's
  database.
- Slice rate with misses. Each miss costs the slice about one operation,
  the cycle in which it is queued (989 per 1,000 cycles with one miss in
  128, slice-rate-6). A stream that reads the write buffer in every cycle
  loses a cycle for each untouched fill half and each buffered half of a
  dirty victim, and the write merge loop carries fewer dirty misses than
  clean ones (slice-rate-5).
- Walks. A walk takes one lookup cycle in 2 while it waits for a fill and
  one in 4 while it reads a chain (design review), and it can evict a line
  that a later record of its own chain needs, at the cost of a write-back
  and a read (slice-rate-5).
- RETRY when the queue is full. The specification applies this requirement
  only to requests that need a queue entry, so a new request that hits and
  is performed at once is never answered RETRY.
- The bench's own bounds. No document bounds how soon a walk starts once
  its chain exists, nor how soon a fill beside a stream of hits is served,
  so the bench's bounds of 32, 300 and 1,000 cycles are its own choice.
- Mutant survivors. On the RTL of d5730b9, slice 7, 25, 28 and 106 and
  cluster 1, 96 and 98 survive without a case that catches them, and slice
  96, 105 and 108 and cluster 5, 9 and 29 are judged to change no checkable
  output by reasoning only, which is not a proof (mutants-11, mutants-12).
- Specification against RTL. The ALU and the interface's credit, reset,
  register and memory-side rules have not been compared with the RTL.
- Design review. Its open rows are the trunk's input transition, the slice
  root's north and south halves (8.5 ps apart at SS) and the slice tree's
  pad rounds (review-3), besides the rate limits above.

## Release

Release 1.0 must be a commit on which `make signoff` builds the slice and
both revisions of the top from a clean checkout to GDS, every sign-off run
passes with the release bars and the project's own checks pass. The build
takes longer than one working session, so `make signoff` records each stage
and check that passes in `build/release/summary.txt`, and `make signoff
RESUME=1` continues from there in a later session. `make signoff` refuses
a checkout with uncommitted changes. A resumed build may run on the
summary's commit, or on a later commit whose changes lie only in the files
below.

| Files changed since the summary's commit | What runs again |
|---|---|
| `runs/` and `README.md` | nothing, except that a new `runs/signoff.csv` runs the sign-off runs again |
| `doc/`, `model/`, `tb/`, `tests/`, `designs/`, `scripts/write_designs.py` and `signoff/` | every check |
| `flow/top/` (apart from `flow/top/slice_lef.tcl`), `flow/top_eco/`, `constraints/ahc_cluster*` and `rtl/top/` | every top stage and every check, from an empty top folder, while the slice's stages are kept |

Any other change refuses the resume, and so does a top make file that sets
a slice variable. The release runs compare their figures with
`runs/signoff.csv` and cannot write it, so after a build whose figures
moved you run `make signoff-record`, commit the file and resume.

release-11 is the present build: `make signoff` on a clean clone of commit
8328055 at 8 threads. Its slice passed every stage as a build, and its top
passed synthesis, floorplan, placement, clock tree, global and detailed
route and the route repair, and was in `top-eco` when this README was
written. Its slice cannot pass sign-off: the final report reads -67.61 ps
of setup at SS, through a load-split buffer that the slice ECO's slow-edge
stage added without estimating its wires (the same figure as slice-eco-3
on release-10's routed slice, `runs/release10_eco3_excerpt.txt`). A guard
that leaves nets with under 50 ps of setup slack to repair_design gave
-34.92 ps (slice-eco-4, not committed), so the slice ECO still needs a
mend. Because a change to the slice's ECO script keeps the slice's stages
up to its detailed route, `make signoff RESUME=1` on a commit that mends it
reruns the slice's ECO and later stages, the top and the checks. release
1.0 has not been made.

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
| `make top-synth top-floorplan top-place top-cts top-grt top-route top-route-eco top-final` | the top, with the slice views under `build/slice`, where top-final connects late cells' supplies |
| `make slice-early-views` | the slice's LEF and Liberty from its clock-tree database, for a top that starts before the slice is routed |
| `make slice-clock-levels`, `make slice-layout-view` | the slice's clock tree by level, and the slice's layout picture |
| `make router-block-case router-block-selftest` | a small global route over a block abstract, which must leave M7 open over the block, and its self-test, which uses the abstract as written and must fail |
| `make slice-eco`, `make top-eco` | sign-off ECOs on the routed databases. The top's runs `top-eco-route`, `top-eco-channels`, `top-eco-clock-split`, `top-eco-hold`, `top-eco-balance`, `top-eco-final-hold` and `top-eco-flat-setup` after its two timing sessions. The flat setup stage lists from the flow's own extraction the top cells on flat setup paths below 15 ps, which move to SLVT. The build reads neither committed swap list (`flow/top/flat_setup_base.txt`, `flow/top_eco/flat_setup_eco.txt`), which are records of earlier layouts. |
| `make top-layout-view` | the top's picture above, from its final database |
| `make top-eco-rev` | the ECO revision from the base's final database, in `build/top_eco`, with the stages `top-eco-rev-pins`, `-pins-route`, `-extract`, `-repair`, `-hold`, `-route`, `-flat-setup`, `-electrical`, `-ports`, `-last-electrical`, `-final-hold`, `-clock-neighbours`, `-pin-width` and `-final` |
| `make target-flat-setup-cells` | the flat setup paths' LVT and RVT top cells on sign-off's data, written as a swap list |
| `make targets-eco` | the ECO's fabric budget check, flat clock, flat timing and register latency against the base |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the slice and both revisions, and the pin-order files and check |
| `make signoff` | both levels and the ECO revision from a clean checkout to GDS, then the three sign-off runs with the release bars (`--release`), the project's own checks and the hand-off, outside continuous integration. `make signoff RESUME=1` continues a build that stopped (see Release), and `make resume-selftest` holds the resume rules on ten committed changes in a scratch clone. |
| `make signoff-record` | the three levels' sign-off runs without the release bars, writing their figures to runs/signoff.csv, which the release runs compare with |
| `make targets` | the project's own checks of the targets that sign-off doesn't measure |
| `make scan-shift xprop` | the scan shift simulation through every chain and the four-state reset simulation. The shift takes the placed slice and top unless `SCAN_SLICE_DB`, `SCAN_TOP_DB` and `SCAN_ECO_DB` name others, and `make signoff` gives it the three final databases with `SCAN_FINAL=1`. |
| `make pdn-stack pdn-stack-selftest` | the top grid's M5-M8 via stacks built over a small core and judged by the kit's KLayout deck, and the self-test, which runs the old stack and must fail |

`designs/*.json` are generated by `scripts/write_designs.py` from the source
tree. Build results go to `build/`, which is best made a link to a cache
folder.
