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

![Placed top with interim slice views (top-4)](runs/pictures/top_placement_interim.png)

![Placed slice (slice-7)](runs/pictures/slice_placed_slice7.png)

## Targets and measured results

All figures come from the runs in `runs/README.md`, each named in the last
column. The testbench figures are from the sign-off bench run of commit
4c001d1 (mutants-3), the slice figures from run slice-7 (commit db5497b), and the top
figures from runs top-3 to grt-1 (commit 45e2333), which used interim slice
views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.25 ns | slice WNS -0.1 ps placed, -0.5 ps after the tree, -6.5 ps at global route; top -170.5 ps placed, +0.4 ps after the tree, +0.7 ps at global route (estimates) | slice-7, top-4, cts-6, grt-1 |
| hit latency, pin to pin | at most 10 cycles | 9 cycles | mutants-3 |
| atomics across the block | at least 1,950 per 1,000 cycles | 1,999 | mutants-3 |
| atomics per slice | at least 980 per 1,000 cycles | 1,000 | mutants-3 |
| slice utilization (core less macros) | 53% | 51.6% | slice-7 |
| SLVT share | at most 28% | 7.5% slice, 1.7% top | slice-3, top-3 |
| cells per slice | about 27,000 | 76,233 placed | slice-7 |
| cells of the top's own | about 16,000 | 67,581 placed | top-4 |
| clock insertion, slice share | 230 ps | 302.1 / 227.5 / 188.0 ps at SS / TT / FF | slice-7 |
| clock skew, slice share | 40 ps | 46.9 / 36.9 / 32.2 ps at SS / TT / FF | slice-7 |
| clock insertion and skew of the top's registers, through the slice views | 595 ps and 100 ps | 723.5 / 573.3 / 495 ps and 101.2 / 82.4 / 75.5 ps at SS / TT / FF (estimates) | cts-6 |
| channels between slices | at most 12 um | 9.828 um | top-3 |
| spine global-route overflow | none | 0 (interim views) | grt-1 |
| slice global-route overflow | none | 0 | slice-7 |
| detailed route | no violation | slice 7,504 after two passes, top 23,030 after one; neither finished | slice-7, drt-1 |
| line and branch coverage | at least 90% | slice 99.7% and 99.0%, cluster 99.5% and 98.9% | coverage-2 |
| mutants caught, all and control | 26 of 30, 14 of 20 | slice 26 and 16, cluster 26 and 17 | mutants-3 |
| scan shift through every chain | no lost or inverted bit | 72 chains pass | scan-5 |
| no unknown control output after reset | none | none | xprop-1 |
| static IR drop | 3% per rail | not run | |
| setup and hold sign-off, both modes | no violation | not run | |
| DRC and LVS | stock block's classes only | not run | |

## Status

The design is not signed off, and RTL freeze has not been declared.

Closed: the specification and interface, three reviews with their fixes,
both Murphi models (`make model` passes), the RTL of both levels at full size
with `LINES` = 40, the self-checking testbench (all 12 runs pass under
sign-off, coverage above 98% of lines and branches and every mutant bar met
at both levels), placement of both
levels on designed floorplans, the clock trees of both levels at TT and FF,
global routing of both levels without overflow, the scan shift simulation of every
chain and the four-state reset simulation.

Open, each listed in `signoff/pending` with its figure:

- The slice is 2.8 times and the top 4.2 times their planned cell counts, so
  the slice outline is 195.8 x 130.4 um and the top's 817.0 x 408.5 um.
- The slice's clock tree misses its insertion and skew shares at SS.
- The top's clock tree misses the flat insertion and skew limits at SS
  (cts-6, interim views), and its trunk alone takes about 430 ps to the
  slice pins.
- Neither level has a finished detailed route. The slice's was killed for
  memory after two passes (slice-7), and the top's was stopped (drt-1).
- The trial global route with the memory-side bus on the north edge
  overflows along that edge, for a cause not yet found (top_route.rst).

Not run yet: the slice's and the top's final views and GDS, every full
sign-off run, gate-level simulation, IR drop, flat timing and flat clock with
extracted parasitics, and the ECO revision. The project's own target
scripts ran only on placed data (runs/targets.rst).

RTL freeze waits for the first full sign-off runs. At freeze the slice
outline will be sized from slice-7's placed area at 53% utilization, which
gives 193.48 x 129.06 um, and the top from it at 808.22 x 404.19 um.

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
| `make top-synth top-floorplan top-place top-cts top-grt top-route top-final` | the top, with the slice views under `build/slice` |
| `make signoff` | both levels from a clean checkout to GDS, then sign-off and the project's own checks, outside continuous integration |
| `make targets` | the project's own checks of the targets that sign-off doesn't measure |
| `make scan-shift xprop` | the scan shift simulation and the four-state reset simulation |

`designs/*.json` are generated by `scripts/write_designs.py` from the source
tree. Build results go to `build/`, which is best made a link to a cache
folder.
