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
`runs/pictures/slice_layout_slice10.png`. release-5's final base top of the
release-5's RTL, with its old trunk along the spine's lower edge, is
`runs/pictures/top_layout_release5.png`, and its slice
`runs/pictures/slice_layout_release5.png`.

## Targets and measured results

Every figure names the run that made it; the runs are listed in
`runs/README.md` with their records. Most figures are of the RTL before the
slice fixes (see Status), whose layouts no longer exist. The slice figures
come from slice-11 and its whole sign-off run signoff-5 (slice RTL of commit
cc7d401, flow of commit bc148b0). The base figures come from top-6 (top RTL
of commit 9a13c41) after its second ECO round and the swap stage
(top-6-swap, flow of commit 2be8b40; the database was made before the slew
session's fix of commit e1875d4, see runs/top_route.rst), passed by
signoff-9, with flat runs flat-4, flat-5 and flat-6 on its data. The ECO
revision's figures come from top-eco-rev-11 (flow of commit 3e2ac3d), its
sign-off run signoff-eco-4 and the flat runs eco-flat-3 on its data. The
revisions share the slice, so its rows hold for both. Figures of the fixed
slice RTL are marked as such, and figures of release-5's RTL come from
release-5's slice (commit 67aaf27) and its plain sign-off run signoff-11,
and from the bench of commits cacb018 and 70c6e52 (slice-rate-2,
mutants-10). Figures of the present RTL (slice RTL of commit d5730b9) come
from sign-off's function checks at both levels and a placement of the slice
in continuous integration's run ci-9, from the bench runs slice-rate-5 (on
e66210a, whose rates d5730b9 keeps) and slice-rate-6, and from release-8's
stages so far. It has no finished layout yet.

| Target | Specification | Base | Run | ECO revision | Run |
|---|---|---|---|---|---|
| core clock at SS, 0.63 V, 100 C, 5% OCV | 1.25 ns | slice setup +10.2 ps, hold +8.1 ps (release-5's RTL: +9.8 ps, +7.9 ps, signoff-11; present RTL -55.0 ps, missed, and +6.85 ps in the flow's final report of release-8, sign-off not run); cluster setup +24.3 ps (func, SS), hold +7.8 ps (shift, FF) and +9.3 ps (func, FF) | signoff-5, signoff-9, release-8 | setup +44.5 ps (func, SS), +83.8 ps (shift, SS); hold +8.2 ps at FF in both modes | signoff-eco-4 |
| flat timing, both levels, func and shift | no negative slack at SS and FF | setup +9.9 ps (func, SS), +133.1 ps (shift, SS); hold +30.3 ps at SS, +8.1 ps at FF | flat-5 | setup +9.9 ps (func, SS), +83.8 ps (shift, SS); hold +29.3 ps at SS, +8.1 ps at FF | eco-flat-3 |
| fabric port budgets in func | 475 ps in, 500 ps out (base); 625 ps both (ECO) | met within the setup above | signoff-9 | 625 ps set on all 388 inputs and 196 outputs, met within the setup above | signoff-eco-4, eco-flat-3 |
| hit latency, pin to pin | at most 10 cycles | 9 cycles | signoff-5 | same RTL | |
| atomics across the block | at least 1,950 per 1,000 cycles | 1,999 on the older RTL; release-5's RTL 2,000; present RTL 2,000 | signoff-9, slice-rate-2, slice-rate-5 | same RTL | |
| atomics per slice | at least 980 per 1,000 cycles | 1,000 on the older RTL; release-5's RTL 1,000, port 0 alone into each slice included, and 611 after a burst of misses against 611 offered ; present RTL 989 with one miss in 128 requests at full rate (worst of the workload run's streams), 999 of 1,000 requests drawn at 0.9 per cycle, and every fill and chain beside a stream of hits served within its bound | signoff-5, slice-rate-2, slice-rate-5 | same slice | |
| slice outline | at most 25,000 um2 | 193.48 x 129.06 um = 24,971 um2 | signoff-5 | same slice | |
| slice utilization, standard cells over the core less the macros | 53%, the final slice within 3 points (50% to 56%) | 54.9% on slice-11; release-5's RTL 56.3%, missed; present RTL 54.9% after placement and about 59.1% on release-8's final slice by the flow's cell report (the project's utilization script not yet run on it), missed | targets-6, targets-9, ci-10, release-8 | same slice | |
| top outline | at most 327,000 um2, 2:1 | 808.22 x 404.19 um = 326,674 um2 | signoff-9 | same outline (frozen) | signoff-eco-4 |
| cells per slice (synthesis) | 68,000 | 71,875 in sign-off's count, within the size check; release-5's RTL 74,142; present RTL 77,349 in Yosys's count (74,145 for release-5's RTL in the same count) | signoff-5, signoff-11, slice-rate-5 | same slice | |
| cells of the top's own (synthesis) | 52,000 | 54,931 in sign-off's count, within the size check | signoff-9 | same synthesis | |
| cells added or moved by the ECO | at most 12% of the base top's cells | | | 5.26% (747 added and 3,405 moved; 1,179 removed and 1,130 resized besides) | signoff-eco-4 |
| clock insertion, slice share | 230 ps at SS | 244.5 / 198.1 / 173.8 ps at SS / TT / FF, routed (best slice-10, 236.3 ps); release-5's RTL 258.4 / 210.8 / 186.4 ps; present RTL 252.7 / 205.6 / 182.1 ps routed (246.1 ps at SS with placement parasitics after the tree) | slice-11, release-5, release-8 | same slice | |
| clock skew, slice share | 40 ps | 52.9 / 45.1 / 40.8 ps at SS / TT / FF (best slice-10, 44.2 ps); release-5's RTL 60.9 / 52.9 / 49.4 ps; present RTL 48.3 / 42.8 / 42.4 ps routed | slice-11, release-5, release-8 | same slice | |
| flat clock insertion from core_clk | 595 ps | 593.0 ps at SS, 481.2 ps at TT, 424.4 ps at FF; release-5's RTL (release-5, before the base's sign-off run) 598.2 ps at SS, missed, 487.4 ps at TT, 431.1 ps at FF | flat-6, flat-7 | 594.2 ps at SS, 482.7 ps at TT, 425.4 ps at FF | eco-flat-3 |
| flat clock skew | 100 ps | 93.3 ps at SS, 85.8 ps at TT, 84.8 ps at FF; release-5's RTL 99.6 ps at SS, 93.2 ps at TT, 91.4 ps at FF | flat-6, flat-7 | 93.5 ps at SS, 86.4 ps at TT, 85.0 ps at FF | eco-flat-3 |
| register clock arrival, ECO against base | within the specification's tolerance (5 ps) | | | within +4.62 ps at SS, -3.70 ps at TT, -3.17 ps at FF; 0 of 140,417 registers beyond 5 ps | eco-flat-3 |
| clock slew at TT | at most 60 ps | slice 26.6 ps (release-5's RTL 36.4 ps); cluster 59.5 ps | signoff-5, signoff-11, signoff-9 | 59.2 ps | signoff-eco-4 |
| transition at SS | at most 320 ps | slice 0 pins over; cluster 0 pins over | signoff-5, signoff-9 | 0 pins over | signoff-eco-4 |
| channels between slices | at most 12 um | 9.99 um | targets-6 | same placement (frozen) | |
| detailed route | no violation | slice 0 violations (30.2 min); top 0 after every stage | slice-11, top-6, top-6-eco2 | 0 violations after every stage | top-eco-rev-2 to -11 |
| moved memory bus, global route | no overflow | | | 0 overflow (M7 at 3.95%) | top-eco-rev-2 |
| line and branch coverage | at least 90% | slice 99.72% and 99.03%, cluster 99.48% and 98.89%; release-5's RTL slice 99.81% and 99.29%, cluster 99.56% and 99.09%; present RTL slice 99.91% and 99.55%, cluster 99.65% and 99.30% | signoff-4, signoff-9, mutants-10, ci-10 | same RTL | |
| mutants caught, all and control | 26 of 30, 14 of 20 | slice 27 and 19, cluster 27 and 17 on the RTL before the fixes; on the fixed slice RTL, 26 and 18 at both levels, then 27 and 18 at both with the tests for cluster 8 and slice 28; release-5's RTL slice 27 and 19, cluster 27 and 18; present RTL slice 27 and 16, cluster 26 and 18 | mutants-4, signoff-9, mutants-7, mutants-8, mutants-10, mutants-12, ci-10 | same RTL | |
| static IR drop | 1% in a slice, 2% in the top, 3% in all | slice VDD 0.569%, VSS 0.620% (sign-off; release-5's RTL 0.596% worst rail, signoff-11); top VDD 0.433%, VSS 0.415% (own script) | signoff-5, signoff-11, targets-6 | 0.495% worst rail in sign-off's ir check | signoff-eco-4 |
| equivalence and RTL check | pass | pass at both levels | signoff-5, signoff-9 | pass | signoff-eco-4 |
| scan shift through every chain | every chain of the final databases | release-5's final slice: all 8 chains (15,375 flops) shift, routed and filled, against the stitcher's record; its final base top: all 72 chains (18,401 top flops and the 64 slice chains) shift | scan-8, scan-9 | not run | |
| DRC and LVS | stock block's classes only | pass at both levels (cluster: 665 of 3,321 windows drawn by sign-off) | signoff-5, signoff-9 | pass (0 markers; 576 M7.W.3 markers in signoff-eco-2, before the pin-width stage) | signoff-eco-4 |

## Status

The present RTL (slice RTL of commit d5730b9) has no finished layout. Its
slice differs from release-5's in how a miss is handled, in the write
buffer and in how queued operations issue ("Slice throughput" below), so
the slice and both revisions of the top must be laid out again and signed
off in one `make signoff` run, release-8 (below, "Release"). Sign-off's
function checks pass on it at both levels in continuous integration's run
on a clean clone (ci-9).

release-5's RTL had already been fixed after the last layouts that passed
sign-off (three defects, and the earlier throughput mends below).
release-5 began `make signoff` on it, on commit 67aaf27 (below, "Release"). Its slice passed every stage, with setup
met at +9.8 ps at SS, hold met and no route violation, and a plain whole
sign-off run of it ended in SIGNOFF PASS (signoff-11), whose figures are
now the slice's rows of runs/signoff.csv. Every scan chain of its final
database shifts (scan-8). It misses the slice's clock tree share and
utilization (below). Its base top passed every stage, and its flat clock
misses the insertion limit at SS by 3.2 ps (flat-7), so release 1.0 needs
another build. Release 1.0 has not been made.

The last layouts of the older RTL passed the sign-off command at every
level: slice-11 in signoff-5, the base top-6 after its ECO rounds and swap
stage in signoff-9 (flat-5 and flat-6 on its data), and the ECO revision
top-eco-rev-11 in signoff-eco-4 (eco-flat-3). They were not signed off as
the project defines it, because the scan shift ran on placed and clock-tree
databases only (runs/scan_xprop.rst), never on a final database and never
on the ECO revision. Those databases are gone. How they were built, and the
runs that failed on the way, are recorded in runs/top_route.rst,
runs/signoff.rst and runs/targets.rst.

`make signoff` now shifts every chain on the final databases of the slice,
the base top and the ECO revision, and the shift refuses a database that is
not routed and filled or that has no stitcher record to compare with. The
utilization script holds the final slice to 53% within 3 points, and every
project script that runs the detailed router stops when a violation is left
(the ECO routes and the top's route repair). These checks were seen to fail
on bad inputs (scan-7, targets-8, route-check-1). On final databases, the
shift has run on release-5's slice and base top (scan-8, scan-9, both
pass) and the utilization script on the same slice (targets-9).

Open (runs/, signoff/pending):

- Slice throughput. The slice is held to one operation per cycle in five
  workloads that earlier RTL failed: one request port into one slice, a
  burst of misses under a 0.6 per cycle stream, 4 fills and a chain of 8
  beside another port's stream of hits, and a stream with one miss in 128
  requests at full rate and at 0.9 per cycle (slice-rate, slice-rate-4).
  The slice spends a returned merge credit from its capture register
  ("Credit loops" in the specification), a new request that hits and is
  performed at once takes no queue entry and is never answered RETRY, and
  the walk reads a chain once as it stands at its start ("Retry-chain
  manager"). The present RTL adds a queue issue stage beside the decision
  stage, starts waiting misses without a new lookup, discards a lookup only
  when its own line changes, reads the write buffer in two banks, and gives
  used lines a second chance at eviction ("Pipeline", "Line buffer and half
  placement", "Miss engine"). On it the bench measured 989 operations per
  1,000 cycles at full rate with misses (988 to 992 over four seeds), fills
  beside a stream of hits answered within 64 cycles and the chain's GRANT
  104 cycles after its fills returned (slice-rate-5). The operation in the
  queue issue stage no longer holds back the next of its fill, so queued
  operations of one fill issue in consecutive cycles: 7 requests to a line
  that join a chain after its read has started, resent back to back, give
  their 7 DONE flits in 7 consecutive cycles in every slice, from one port
  and from both, against 13 cycles on the RTL before (slice-rate-6). Each review of these
  rules is in doc/design_review.rst. Still open: each miss costs the slice
  the cycle in which it is queued, so the rate falls by about one operation
  per miss; a stream that reads the write buffer in every cycle loses a
  cycle for each untouched fill half and each buffered half of a dirty
  victim; a walk takes
  one lookup cycle in 2 while it waits for a fill and
  one in 4 while it reads a chain; the write merge loop carries fewer dirty
  misses than clean ones; and the specification reads the requirement that
  a request is answered RETRY when the ALU queue is full as applying only
  to requests that need an entry. No document gives a bound within which a
  walk starts once its chain exists, nor how soon a fill beside a stream of
  hits is served, so the bench's bounds (32, 300 and 1,000 cycles) are its
  own choice. A walk can evict a line that a later record of its own chain
  needs, which costs a write-back and a read (slice-rate-5).
- Three slice RTL defects against the interface, each found by a probe of
  the bench outside its listed runs, are fixed in the RTL. Only the slice
  has been rebuilt on them. Every figure above not marked as the fixed
  RTL's is of the RTL before the fixes, and release 1.0 needs a whole new
  build:
  - The retry record kept one epoch bit, so after two core resets a resend
    of a request answered RETRY before both was answered DONE where
    "Errors" requires ERROR, and the chain's own resend then got ERROR
    (spec-check-2). The 128 records' valid bits are now flops that the core
    reset clears, and the core_resets run resends requests from two and
    three resets back (retry-epoch).
  - The write buffer's drain refused the entries of the next victim line,
    and its choice made one cycle ahead could fall on such an entry every
    few cycles, so the slice dropped to 916 operations per kcycle in the
    workload run's stream at seeds 2, 3, 6 and 8, against one per cycle in
    "Latency and throughput" (rate-seeds). The choice now skips those
    entries, and the listed workload run takes seed 2.
  - A grant's last resend that took a free entry could reserve a second one
    in the same cycle, which was never freed. A waiting group of 8 or more
    then never reached its reservation, and in the groups run at seed 5 the
    128 requests of five chains got no GRANT (groups-seed-5, retry-epoch).
    The resend at the head now counts one resend fewer, and the listed
    groups run takes seed 5.
  The fixes add 121 flip-flops and about 630 cells to the slice in
  synthesis (retry-epoch). The bench, coverage and mutants at both levels
  passed in continuous integration's runs (mutants-7). The slice rebuilt on
  them in release-3 passed a plain sign-off run in every check but the
  record, whose cell area, power and cell count moved with the RTL
  (signoff-10: setup +10.7 ps, hold +7.9 ps, 74,327 cells). No top has
  been built on them past its clock tree.
- The top's flow carried assumptions of top-6's layout. The clock balance
  stage now walks whatever tree it is given and delays only early branches
  (rehearsal-2 ran it and the later base stages on release-2's top). That
  top also showed clock gates raised 130 um onto a tap net (344 ps of slew
  at SS) and a long-wire repair that placed only the first repeater of each
  wire, both fixed. On the fixed-RTL placement, the tree's branch means
  now span 681.0 to 718.7 ps at the tree stage, against 683.2 to 786.1 ps
  before far gates were fed from their taps (cts-feed-1). How the ECO
  revision's stages fare on a rebuilt top is in runs/top_route.rst.
- The slice's tree share: 258.4 ps and 60.9 ps at SS on release-5's slice
  of release-5's RTL (236.9 ps and 43.7 ps on release-3's slice of the
  previous RTL) against 230 and 40. The latest sinks are write buffer
  flops. The slice flow is the same in both builds (only the ECO route's
  stop on violations changed), and the cell area is too (12,081 and 12,082
  um2), so the 21.5 ps rise comes with the placement of the changed RTL; its
  cause within the tree was not examined (`slice_clock_tree` in
  signoff/pending). With a
  slice 14 ps later than slice-11's, the flat insertion limit of 595 ps,
  met with 2.0 ps to spare on top-6, is missed by 3.2 ps at SS on
  release-5's base (598.2 ps, skew 99.6 ps, flat-7), whose latest sink is
  the slice's latest register in slice 1.
- The slice's setup on the present RTL: release-8's final slice reads
  -55.0 ps at SS (above, "Release"). Detailed routing cost about 27 ps
  against the global route, and the ECO stage made it worse, because its
  timing repair splits loads with buffers whose wires its session cannot
  estimate. The same paths (the miss engine's state into the operand select
  of ``old_q``) were the slice's worst on release-5, with 31 ps of clock
  skew against them on release-8. Not yet mended: the ECO's repair, and the
  path itself.
- The slice utilization: release-5's final slice reads 56.3% against 53%
  within 3 points (targets-9), 52.7% after placement in slice-dev-12, and
  release-8's slice of the present RTL about 59.1% by the flow's cell
  report. The slice outline, 24,971 um2 against the 25,000 um2 limit,
  cannot grow (`slice_utilization` in signoff/pending).
- The trunk's share of the flat clock. release-5's trunk reaches the slice
  clock pins at 327.6 to 339.9 ps at SS against its 330 ps share, with 11
  of its 15 repeater inputs over 50 ps (trunk-2): its spine run lay under an
  M8 strap and dipped to M5 and M4 under the grid's via pads, its vertical
  runs lay on M5, and its wire carries more capacitance than the sizing
  assumed. The flow now puts the runs between M8 straps, holds them to M6
  and M7 by guides, gives each branch its own buffer and steps the
  repeaters at 120 um ("Clock trunk" in the specification). Routed alone,
  that trunk reaches the slice pins at 303.7 to 310.3 ps with every
  repeater input at or under 47.3 ps (trunk-7), and its global route puts
  every run on M6 or M7 (trunk-8). Routed in a whole top it reads 331.4 to
  337.3 ps, with 4 repeater inputs over 50 ps, and still misses its share
  (trunk-9): with release-5's slice the flat insertion would be about 595.7
  ps against 595. The unbuffered port net from the pin to the root takes
  55.9 ps of it. The sizing script still models the earlier trunk. The
  branch point now stands midway between the middle columns' taps, so the
  west slices are 976 um of trunk from the pin like the east ones, not 987
  um (commit 9a6e426); no top has been routed with it yet.
- Mutants: the cluster draw's mutants 94 and 96 are caught by directed
  tests in the congestion and workload runs (mutants-6); the test for 94
  catches it in two of its four passes, and the one for 96 depends on the
  slice's half placement, which the specification does not state. The RTL
  fixes moved the draw (mutants-7). Its new survivors cluster 8 and slice
  28 are caught by directed tests in the errors and groups runs (mutants-8);
  the test for 28 depends on the cycle in which this design decides a
  resend, and one a cycle earlier or later would pass it with the defect.
  Cluster 95 and slice 91, like cluster 90, only keep one write buffer
  entry from draining, which no rule of the interface fixes (mutants-8,
  reasoning and pin traces, not a proof). Cluster mutants 4, 9, 29 and 90
  change no reachable state or only what the documents leave free
  (mutants-5, reasoning).
- The specification's hit pipeline tables, the retry rules and the trunk
  tables were compared with the RTL and the trunk calculation, and
  corrected where the design was right (spec-check-2). The ALU, and the
  interface's credit, reset, register and memory-side rules, were not
  compared in that run.
- `make signoff` from a clean checkout has not finished, and release 1.0
  has not been made (see "Release").
- The design review's rows that remain open (doc/design_review.rst): the
  trunk's input transition (above), the slice root's north and south halves
  (8.5 ps apart at SS) and the slice tree's pad rounds (review-3).

The pin and routing-layer target scripts now hold the specification's
south-pin rule and the spine's M5 straps, and both pass on the base
(targets-7).

Two swap lists stay in the tree as the records of the layouts that took
them, outside the build and continuous integration: flow/top/flat_setup_base.txt,
the top cells that top-6's flat setup stage moved to SLVT (flow of commit
2be8b40), and flow/top_eco/flat_setup_eco.txt, those of the ECO revision's
flat setup stage, which top-eco-rev-11 took at commit 3e2ac3d. Both stages
now list their cells from the database being built.

## Release

Release 1.0 must be a commit on which `make signoff` builds the slice and
both revisions of the top from a clean checkout and every sign-off run
passes with the release bars. The whole build takes longer than one working
session, so `make signoff` keeps its progress in `build/release/summary.txt`
and `make signoff RESUME=1` continues it on the same commit.

release-1, on a clean clone of commit 3e2ac3d, rebuilt the slice byte for
byte (final netlist, LEF abstract and Liberty views equal slice-11's). Its
top placed differently from top-6, which was built with earlier flows, and
the committed swap list of the top's flat setup stage no longer fitted it,
so the build was stopped at `top-eco` (flat-setup-1 in
runs/top_route.rst). Both swap stages now list their cells from the
database being built, which on top-6 gives the committed list again.

release-2 ran `make signoff` on a clean clone of commit 0fc471d with a
build folder of its own, in two sessions. It rebuilt every slice stage with
the slice's final netlist, LEF abstract and slow, typical and fast Liberty
views byte for byte equal to slice-11's, and the top's synthesis,
floorplan, placement, clock tree and routing. A plain sign-off run of the
rebuilt slice in that checkout ended in SIGNOFF PASS with runs/signoff.csv
unchanged. The top then stopped in `top-eco` on a bus net name, which the
hold stage looked up with the timer's spelling, and once that was fixed, at
the clock balance stage, which was written for top-6's clock tree
(rehearsal-1). The same build showed that the sign-off command refuses to
record in a release run, so `make signoff` now runs the release bars only,
`make signoff-record` writes the record in plain runs, and `make signoff
RESUME=1` continues a build across commits that change only runs/ and
README.md.

release-3 began `make signoff` on commit 0aa8781 with the fixed slice RTL
and the clock balance stage made general. Its slice passed every stage and
a plain sign-off run (signoff-10, above). Its top's clock tree left 27 clock
gate branches late by up to 95 ps, because far gates could no longer be
raised, and the build was stopped. release-4 began on commit 5b15807, which
feeds such gates from their taps. Its slice passed every stage, with a final
netlist, parasitics and DEF equal to release-3's apart from their dates,
its top's synthesis and placement were byte for byte release-3's, and its
tree completion read the same branch means as cts-feed-1 (681.0 to 718.7
ps). It was in its clock tree stage when its build folder was lost with the
machine that held it.

release-5 began `make signoff` on a clean clone of commit 67aaf27, which has
the throughput mends, the scan shift on the final databases and the route
stages that stop on violations. Its slice passed every stage
(runs/slice_route.rst) and a plain whole sign-off run (signoff-11, SIGNOFF
PASS, whose figures are now the slice's rows of runs/signoff.csv), and
every chain of its final database shifts (scan-8). Its base top passed
synthesis, floorplan, placement, clock tree, global and detailed route, the
route repair, the ECO stages (`top-eco`) and `top-final`, and every chain
of its final database shifts (scan-9). The flat clock script, run ahead of
the base's sign-off run on the flow's extraction, reads 598.2 ps of
insertion at SS against 595 ps, and 99.6 ps of skew against 100 ps
(flat-7), so this build cannot pass `make signoff`. Its ECO revision
(`top-eco-rev`, resumed on commit 8ba3cdc) was stopped by hand in its route
stage, to leave memory for a continuous integration trial. It can continue
on that commit, whose stages it has, for the figures of the ECO revision
and the sign-off runs; it cannot be release 1.0.

Release 1.0 therefore needs another build, with the flat insertion met at
SS: the trunk at its 330 ps share, the slice tree at its 230 ps share, or
both. release-6 began `make signoff` on a clean clone of commit 3259c0b,
which has the trunk as the flow now builds it and release-5's slice inputs,
and was building its slice when its build folder was lost with the machine
that held it. Its trunk misses the share in trunk-9, so a top built with it
is expected to miss the flat insertion again unless the top is mended
further. The slice RTL has changed since (slice-rate-5), so the next build
starts from the present commit. `make signoff RESUME=1` keeps a build's
slice stages when later commits change only the top's own inputs, and runs
every top stage and check again (resume-1), so a further mend of the top
does not rebuild the slice.

release-7 began `make signoff` on a clean clone of commit 5bf28bf. Its
slice passed synthesis, floorplan, placement, the floorplan check and the
clock tree, and it was stopped in its global route's timing repair once the
slice RTL changed again (d5730b9).

release-8 began `make signoff` at 8 threads on a clean clone of commit
d5730b9, the present RTL. Its slice passed every stage as a build
(runs/release8_slice_excerpt.txt, `runs/pictures/slice_layout_release8.png`):
the clock tree (246.1 ps insertion and 39.5 ps skew at SS on placement
parasitics), a global route with no overflow (46.4% of the routing
resources, M2 at 65.6%) and -1.7 ps after its repair, and a detailed route
with no violation in 61.6 minutes. With extracted parasitics the routed
slice read -28.9 ps at SS, the ECO stage estimated -15.6 ps after its
repair, and the final report reads -55.0 ps (111 endpoints, TNS -1.69 ns)
with hold at +6.85 ps. Its routed clock tree reads 252.7 / 205.6 / 182.1 ps
of insertion and 48.3 / 42.8 / 42.4 ps of skew at SS / TT / FF
(`make slice-clock-final`), against release-5's 258.4 ps and 60.9 ps at SS.
The worst path runs from the miss engine's state
through the write buffer's operand select into ``old_q``, as on release-5,
and now passes through two LVT load-split buffers that the ECO's
``repair_timing`` inserted; the ECO session gives new wires no parasitics
(EST-0027), so its estimate did not see them. The routed slice's standard
cells cover about 59.1% of the core less the macros by the flow's cell
report, against 53% within 3 points. This slice therefore cannot pass
sign-off, and release-8 cannot be release 1.0. Its top stages continue on
the same slice views with `make signoff RESUME=1` on commit cc2ebd4, which
adds to d5730b9 only the trunk's branch point, the bench, the records and
the documents, for the top's timing and the flat clock: its top synthesis
and floorplan had passed and its placement was running when this README
was written.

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
| `make slice-eco`, `make top-eco` | sign-off ECOs on the routed databases; the top's runs `top-eco-route`, `top-eco-channels`, `top-eco-clock-split`, `top-eco-hold`, `top-eco-balance`, `top-eco-final-hold` and `top-eco-flat-setup` (a flat timing session on the flow's own extraction lists the top cells on flat setup paths below 15 ps, which move to SLVT; `flow/top/flat_setup_base.txt` is the list that top-6 took with the flow of commit 2be8b40, and `flow/top_eco/flat_setup_eco.txt` the one that top-eco-rev-5 to -11 took with the flow of commit 3e2ac3d; the build reads neither) after its two timing sessions |
| `make top-layout-view` | the top's picture above, from its final database |
| `make top-eco-rev` | the ECO revision from the base's final database, in `build/top_eco`: stages `top-eco-rev-pins`, `-pins-route`, `-extract`, `-repair`, `-hold`, `-route`, `-flat-setup`, `-electrical`, `-ports`, `-last-electrical`, `-final-hold`, `-clock-neighbours`, `-pin-width` and `-final` |
| `make target-flat-setup-cells` | the flat setup paths' LVT and RVT top cells on sign-off's data, written as a swap list |
| `make targets-eco` | the ECO's fabric budget check, flat clock, flat timing and register latency against the base |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of the slice and both revisions, and the pin-order files and check |
| `make signoff` | both levels and the ECO revision from a clean checkout to GDS, then the three sign-off runs with the release bars (`--release`), the project's own checks and the hand-off, outside continuous integration; `make signoff RESUME=1` continues a build that stopped, on a checkout with no changes, on the same commit or on one that changes only the records, files that only the checks read (every check runs again) or the top's own inputs (every top stage and check runs again, the slice's stages are kept); `make resume-selftest` holds these rules on ten committed changes in a scratch clone |
| `make signoff-record` | the three levels' sign-off runs without the release bars, writing their figures to runs/signoff.csv, which the release runs compare with |
| `make targets` | the project's own checks of the targets that sign-off doesn't measure |
| `make scan-shift xprop` | the scan shift simulation through every chain and the four-state reset simulation; the shift takes the placed slice and top unless `SCAN_SLICE_DB`, `SCAN_TOP_DB` and `SCAN_ECO_DB` name others, and `make signoff` gives it the three final databases with `SCAN_FINAL=1` |
| `make pdn-stack pdn-stack-selftest` | the top grid's M5-M8 via stacks built over a small core and judged by the kit's KLayout deck; the self-test runs the old stack and must fail |

`designs/*.json` are generated by `scripts/write_designs.py` from the source
tree. Build results go to `build/`, which is best made a link to a cache
folder.
