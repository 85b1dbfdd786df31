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

![Routed top with the eight slices merged (drt-2)](runs/pictures/top_layout_final.png)

## Targets and measured results

All figures come from the runs in `runs/README.md`, each named in the last
column. The testbench figures are from the sign-off bench run of commit
4c001d1 (mutants-3). The slice figures are from slice-8 (flow of commit
0850722, RTL of cc7d401) and its sign-off run signoff-3, which ran the
layout and timing checks only; where a slice figure is from slice-7 (flow
of commit db5497b) or signoff-2, the row says so. The top figures are from
runs top-5 to drt-2, built against views of slice-7's global-route
database, and its sign-off figures from signoff-2, the first run of every
check on both levels; the flat figures are from flat-1 on slice-7 and
drt-2. All are recorded in runs/signoff.rst.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.25 ns | sign-off setup: slice +2.3 ps (slice-8), cluster -29.7 ps; hold: slice met, cluster -10.4 ps func FF, -23.7 ps shift FF; flat setup -54.4 ps (slice-7 and drt-2) | signoff-3, signoff-2, flat-1 |
| hit latency, pin to pin | at most 10 cycles | 9 cycles | mutants-3 |
| atomics across the block | at least 1,950 per 1,000 cycles | 1,999 | mutants-3 |
| atomics per slice | at least 980 per 1,000 cycles | 1,000 | mutants-3 |
| slice utilization (core less macros) | 53% | 54.9% routed (sign-off's utilisation_pct 60.9%) | targets-3 |
| SLVT share | at most 28% | 12.2% slice, 7.4% top, 11.6% block (slice-7 and drt-2) | targets-2 |
| cells per slice | about 27,000 | 78,384 placed cells in sign-off's count, final | signoff-3 |
| cells of the top's own | about 16,000 | 88,778 final; 51,833 after synthesis against the size check's 48,000 | drt-2, signoff-1 |
| clock insertion, slice share | 230 ps | 328.2 / 249.7 / 207.1 ps at SS / TT / FF, routed (slice-7: 293.0 / 221.4 / 183.4) | slice-8 |
| clock skew, slice share | 40 ps | 72.2 / 57.1 / 49.6 ps at SS / TT / FF, routed (slice-7: 48.8 / 37.5 / 32.9) | slice-8 |
| flat clock insertion and skew from core_clk | 595 ps and 100 ps | 763.3 / 620.3 / 543.8 ps and 87.5 / 64.9 / 60.3 ps at SS / TT / FF | flat-1 |
| channels between slices | at most 12 um | 9.828 um | top-3 |
| spine global-route overflow | none | 0 (interim views) | grt-1 |
| slice global-route overflow | none | 0 | slice-8 |
| detailed route | no violation | slice 0 (27 passes), top 0 after route repair | slice-8, drt-2 |
| line and branch coverage | at least 90% | slice 99.7% and 99.0%, cluster 99.5% and 98.9% | coverage-2 |
| mutants caught, all and control | 26 of 30, 14 of 20 | slice 26 and 16, cluster 26 and 17 | mutants-3 |
| scan shift through every chain | no lost or inverted bit | 72 chains pass (placed slice-7 and top-4); the slice's 8 pass on slice-8 | scan-5, scan-6 |
| no unknown control output after reset | none | none | xprop-1 |
| static IR drop | 3% per rail | sign-off with ideal supplies: slice 0.475% VDD and 0.415% VSS, cluster 0.24%; own script against the 1% and 2% split: slice 10.99% VDD at the top row's rail and 0.78% VSS, top 0.86% VDD and 0.84% VSS | signoff-3, signoff-2, targets-3, targets-2 |
| setup and hold sign-off, both modes | no violation | slice met at every corner in both modes; cluster missed (see above) | signoff-3, signoff-2 |
| DRC and LVS | stock block's classes only | slice DRC and LVS pass (slice-8); cluster DRC fails in four classes (V6 spacing and M6 height in the grid's via stacks, M4 and M6 widths at the trunk); cluster LVS passes | signoff-3, signoff-2 |

## Status

The design is not signed off. This section is as of the commit that
carries it; each figure names its run. The slice was rebuilt as slice-8
on the flow of commit 0850722 with the fixes below, routed to zero
violations, and judged by sign-off in two runs of every check that needs no
bench (signoff-3; the function checks, rtl and frozen were not part of it). The
top has not been rebuilt since drt-2 and still holds slice-7's views.

RTL freeze is declared: the RTL under `rtl/` as of commit cc7d401, which
every run in this status used, is frozen. From here on an RTL change needs a
reason from a report, a review or a failing test.

Closed: the specification and interface, three reviews with their fixes,
both Murphi models, the RTL of both levels at full size with `LINES` = 40,
the self-checking testbench (all runs pass under sign-off, coverage above
98% of lines and branches, every mutant bar met), floorplans, clock trees,
global and detailed routing of both levels to zero violations, GDS of both
levels with the slice merged into the top, the slice's hand-off views, the
scan shift simulation on placed netlists and the four-state reset
simulation. Sign-off has run every check on both levels in both modes
(signoff-2). On slice-8, grid, lvs, ir, slack (setup +2.3 ps at SS, hold
met at every corner in both modes), drc, equiv, crossings, size, sdc,
constrained, exceptions, placement, routing, structure, macros, parasitics,
corners and power pass; electrical and clocks stay open (signoff-3).

Fixes made since signoff-2, each from one of its findings:

- The slice floorplan removes the bottom row, whose VSS rail lay on the
  outline without vias. On slice-8 grid, lvs and ir pass (signoff-3).
- The slice's scan ports get buffers after stitching, and its scan enable a
  two-level tree (170 leaf and 12 region buffers, 7 levels after repair,
  against a chain of 24 buffers that cost about 3 ns in flat shift timing).
  From the port to scan_out the slice now takes 365 ps at SS with placement
  parasitics (slice-8); the flat path has not been timed again.
- The slice's global route repairs with 40 ps of setup margin and 15% slew
  margin (slice-8: +40.2 ps at global route, +2.3 ps in sign-off, against
  -50.4 ps on slice-7).
- The top's M5-M8 via stacks now have a 78 nm cut pitch and 8 rows, which
  clears the V6 spacing and M6 height markers in the kit's deck on a test
  grid (`make pdn-stack`, also in CI); the trunk's horizontal wires use five
  times the minimum width. Neither has run on a top yet.
- The top's ECO times func and shift as two modes in one session, which a
  scratch case showed to work; it has not run on the top yet.

Open (runs/signoff.rst, signoff/pending):

- Timing: cluster setup -29.7 ps and hold misses of up to 23.7 ps; flat
  setup -54.4 ps in func and -2.48 ns in shift (signoff-2 and flat-1, on
  slice-7 and drt-2, before the fixes above).
- Transition: 46 slice pins over 320 ps at SS (379.4 ps; the loads of two
  placement buffers, whose wires set the slew: upsizing them did not help,
  and splitting their loads in the ECO takes them to 0 by estimate, with
  its detailed route unfinished; runs/eco.rst) (signoff-3), 131 cluster pins (scan_out at the south
  channel mouths up to 877 ps) (signoff-2); clock slew over 60 ps at TT
  (65.2 ps slice on 8 pins, signoff-3; 137.4 ps cluster, signoff-2).
- The slice's IR: sign-off reads 0.475% on VDD, but the project's own
  script, against the 1% slice share, reads 10.99% on the top row's VDD
  rail, which lies on the outline like the former bottom row's VSS rail;
  the two models disagree and the cause is not found (targets-3).
- The slice's clock tree: slice-8's routed tree is later and wider than
  slice-7's (328.2 ps insertion and 72.2 ps skew at SS, against the 230 ps
  and 40 ps shares; 249.7 / 57.1 ps at TT), with a slightly different
  netlist from this machine's synthesis; the cause is not found. Sign-off's
  own port-skew items pass.
- The slice's rtl check fails with registers that it cannot pair: 142 of the
  188 unpaired RTL registers are elements of unpacked arrays that synthesis
  names as one flattened vector, but a trial synthesis that kept one name
  per word still left 216 unpaired, with equal names on both sides refused,
  so the cause is not found (runs/signoff.rst).
- Cluster drc: 125,527 V6 spacing markers and 1,861 M6 widths in the grid's
  via stacks, and 11 width markers at the trunk's wires (signoff-2); the
  fixes are written and not yet built into a top.
- 96 cluster endpoints are timed in no mode (north FIFO bits that store the
  slices' tied address bits); levels waits for a passing slice.
- Size: the slice is about three times and the top more than five times
  their planned cell counts, and the cluster's netlist fails the size check
  (51,833 against 48,000).
- Clock insertion misses 595 ps flat at SS (763.3 ps) and TT (620.3 ps);
  it is met at FF (543.8 ps), and skew is met at every corner (flat-1).
- The sign-off ECO stages (`make slice-eco`, `make top-eco`) have not yet
  run to a routed database, and are not in `make signoff`.
- The top has not been rebuilt since drt-2, so it holds none of the fixes
  above, and `make signoff` has not run from a clean checkout to its end.
- The global router blocks every layer over a slice instance, so the moved
  memory bus of the ECO revision cannot use M7 over the north slices
  (top_route.rst).
- Target scripts: pin sides (slice power pins beside M6, south pins at
  x = 199 um) and the top's power on M5 miss (targets-2).
- Eight mutants survive within the bar at the slice and have no better test
  yet.

Sizing at 53%: from slice-7's 11,428 um2 of placed standard cells the slice
outline is 193.48 x 129.06 um (24,971 um2), and the top from it 808.22 x
404.19 um (0.3267 mm2). The built outlines are 195.80 x 130.41 um (25,535
um2) and 817.02 x 408.51 um (0.3338 mm2); slice-8 keeps the built outline.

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
| `make slice-eco`, `make top-eco` | sign-off ECOs on the routed databases, with their detailed route in `slice-eco-route` and `top-eco-route` |
| `make signoff` | both levels from a clean checkout to GDS, then sign-off and the project's own checks, outside continuous integration |
| `make targets` | the project's own checks of the targets that sign-off doesn't measure |
| `make scan-shift xprop` | the scan shift simulation and the four-state reset simulation |
| `make pdn-stack pdn-stack-selftest` | the top grid's M5-M8 via stacks built over a small core and judged by the kit's KLayout deck; the self-test runs the old stack and must fail |

`designs/*.json` are generated by `scripts/write_designs.py` from the source
tree. Build results go to `build/`, which is best made a link to a cache
folder.
