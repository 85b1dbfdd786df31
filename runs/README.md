# Runs

Each row is one run that decided something. Timing is setup at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 38 ps of uncertainty, from
placement parasitics with an ideal clock unless the stage says otherwise.
Hold is at the slow corner on the same database. Area is standard-cell area
after placement. Records of the runs are in the files named in the last
column.

| Run | Level | RTL commit | Stage reached | WNS (ps) | TNS (ns) | Hold (ps) | Overflow | DRC | Cells | Area (um2) | Record |
|---|---|---|---|---|---|---|---|---|---|---|---|
| slice-1 | slice | ffca982 | placement and repair | -63.2 | -67.4 | +36.9 | not routed | not routed | 78,228 | 11,462 | slice_placement.rst |
| slice-1-cts | slice | ffca982 | trial clock tree and repair | -50.7 | | -24.3 | not routed | not routed | 95,488 | | slice_placement.rst |
| slice-2 | slice | cff873e | placement and repair | +9.4 | 0.0 | +39.7 | not routed | not routed | 75,879 | 11,401 | slice_placement.rst |
| slice-3 | slice | 06a786e | placement and repair | -0.5 | -0.0005 | +39.6 | not routed | not routed | 76,313 | 11,419 | slice_placement.rst |
| top-1 | top | ffca982 | placement, trial global route | +118.1 | 0.0 | +35.9 | 0 | not routed | 63,034 | 10,680 | top_placement.rst |
| top-2 | top | ffca982 | placement, trial global route | +147.4 | 0.0 | +36.0 | 0 | not routed | 63,127 | 10,690 | top_placement.rst |
| slice-4 | slice | 4d55cfc (flow before da1e903) | clock tree, global route stopped | +0.3 placed, -0.15 tree | | +10.0 tree | 257 (diagnostic) | not routed | 76,314 | 11,419 | slice_clock.rst, slice_route.rst |
| slice-5 | slice | 4d55cfc (flow before da1e903) | clock tree, diagnostic global route | +1.0 placed, -0.24 tree | | +9.9 tree | 368 (diagnostic) | not routed | 75,959 | 11,406 | slice_clock.rst, slice_route.rst |
| slice-6 | slice | da1e903 | detailed route failed (DRT-0255) | +2.3 placed, +0.93 tree | 0.0 | +10.0 tree | 0 | not routed | 76,317 | 11,436 | slice_clock.rst, slice_route.rst |
| slice-7 | slice | db5497b | detailed route, killed for memory in pass 2 | -0.1 placed, -0.51 tree, -6.5 global route | -0.04 global route | +10.0 tree | 0 | 7,504 after pass 1 | 76,233 | 11,428 | slice_clock.rst, slice_route.rst |
| top-3 | top | cc7d401 | placement, trial global route, interim slice views | -170.5 | -0.19 | +35.9 | 0 | not routed | 67,570 | 11,201 | top_placement.rst |
| top-4 | top | cc7d401 | placement and repair, interim slice views, scan by clock net | -170.5 | -0.19 | +35.9 | not routed | not routed | 67,581 | 11,203 | top_placement.rst |
| cts-5 | top | cc7d401 | clock tree and repair on top-3, propagated clock, SS and FF | +3.0 | | -35.5 | not routed | not routed | 86,717 | 12,967 | top_route.rst |
| cts-6 | top | cc7d401 | clock tree and repair on top-4, propagated clock, SS and FF | +0.4 | | +9.8 | not routed | not routed | 76,181 | 12,204 | top_route.rst |
| grt-1 | top | cc7d401 | global route and repair on cts-6, route parasitics, SS and FF | +0.7 | 0.0 | +9.2 | 0 | not routed | 77,689 | 12,585 | top_route.rst |
| drt-1 | top | cc7d401 | detailed route of grt-1, stopped in its second pass to free memory | | | | 0 | 23,030 after the first pass | 77,689 | 12,585 | top_route.rst |
| bench-1 | cluster RTL | ffca982 | bench, 7 of 10 runs | | | | | | | | bench.rst |
| bench-2 | cluster RTL | 4d55cfc | bench, 11 of 12 runs | | | | | | | | bench.rst |
| bench-3 | cluster RTL | 06a786e | bench, 12 of 12 runs | | | | | | | | bench.rst |
| mutants-1 | both levels | cc775c8 | mutants | | | | | | | | mutants.rst |
| mutants-2 | both levels | d4ca7ad | mutants | | | | | | | | mutants.rst |
| coverage-1 | both levels | d4ca7ad | coverage | | | | | | | | coverage.rst |
| scan-5 | both levels | 854268d | scan shift on placed netlists | | | | | | | | scan_xprop.rst |
| xprop-1 | cluster RTL | cc7d401 | four-state reset simulation | | | | | | | | scan_xprop.rst |
| targets-dev | both levels | 5959b42 | own target scripts on placed data | | | | | | | | targets.rst |
| mutants-3 | both levels | 4c001d1 | mutants | | | | | | | | mutants.rst |
| coverage-2 | both levels | 4c001d1 | coverage | | | | | | | | coverage.rst |
| slice-7-route | slice | db5497b | detailed route alone, final report and GDS, views | -50.4 final | -1.18 final | +6.1 final | 0 | 0 after 28 passes | 80,452 | 12,056 | slice_route.rst |
| top-5 | top | cc7d401 | placement with the slice-7 floorplan and global-route views | +6.9 | 0.0 | +35.8 | not routed | not routed | 68,393 | 11,275 | top_placement.rst |
| cts-7 | top | cc7d401 | clock tree and repair on top-5 | +0.5 | | +9.9 | not routed | not routed | | | top_route.rst |
| grt-2 | top | cc7d401 | global route and repair on cts-7 | +0.2 | 0.0 | +7.7 | 0 | not routed | 88,778 | 12,754 | top_route.rst |
| drt-2 | top | cc7d401 | detailed route of grt-2, route repair, final report, GDS | -6.8 final | -0.015 final | -14.3 final | 0 | 6, then 0 after repair | 88,778 | 12,754 | top_route.rst |
| north-2 | top | cc7d401 | north-edge trial on top-5, pins clear of the straps | | | | 153,396 | | | | top_route.rst |
| signoff-1 | both levels | cc7d401 | first sign-off runs, stopped before their verdicts | | | | | | | | signoff.rst |
| slice-eco-1 | slice | cc7d401 | sign-off ECO on slice-7's route: edits and global route done, detailed route killed for memory | +10.0 after repair (estimate) | 0.0 | +8.3 | | 6,755 after pass 0 | | | eco.rst |
| top-eco-1 | top | cc7d401 | sign-off ECO on drt-2: func repair done, stopped at reading the shift constraints | +10.0 after repair (estimate) | 0.0 | +10.0 | | not routed | | | eco.rst |
| signoff-2 | both levels | cc7d401 | every check on both levels and modes (cluster in four parts), slice-7 and drt-2 with supply connections | -50.4 slice, -29.7 cluster (SS) | -1.26 slice | -23.7 cluster shift FF | | slice 0 judged, cluster 4 rule classes | | | signoff.rst |
| flat-1 | both levels | cc7d401 | flat timing and clock, nine netlists with extracted parasitics, one corner a session | -54.4 func SS | -11.24 | -10.4 func FF, -23.7 shift FF | | | | | signoff.rst |
| targets-2 | both levels | cc7d401 | own target scripts on the final data | | | | | | | | targets.rst |
| slice-8 | slice | cc7d401 (flow 0850722) | floorplan without the bottom row, scan-enable tree, clock tree, global route with 40 ps margin, detailed route, final report, GDS and views | -1.8 placed, -0.19 tree, +40.2 global route, +2.25 final | -0.0023 placed, 0.0 final | +40.0 placed, +10.0 global route, 0 violations final | 0 | 0 after 27 passes | 76,236 placed | 11,455 | slice_placement.rst, slice_route.rst |
| scan-6 | slice | cc7d401 (flow 1cc4560) | scan shift on slice-8's placed netlist, 8 chains pass | | | | | | | | scan_xprop.rst |
| rtl-1 | slice | cc7d401 | sign-off's rtl check alone on slice-8's placed netlist, and on a trial synthesis that names every array word | | | | | | | | signoff.rst |
| pdn-1 | top grid | cc7d401 (flow a8d61a3) | the top's M5-M8 via stacks on a test grid against the kit's deck: old stack fails, new passes | | | | | | | | signoff.rst |
| signoff-3 | slice | cc7d401 (flow 0850722) | sign-off's layout and timing checks on slice-8 (no drc, function, equiv or rtl) | +2.3 (SS) | 0.0 | +16.1 (TT) | | | 78,384 | 12,073 | signoff.rst |
| targets-3 | slice | cc7d401 | utilization and the slice's IR script on slice-8 | | | | | | | | targets.rst |
| ci-5 | both levels | dfdbb92 | the continuous-integration script on a clean clone with an empty HOME, 12 of 12 steps | | | | | | | | signoff.rst |
| model-1 | models | 4881b02 | make model | | | | | | | | model/README.rst |

The runs top-1 and top-2 used a stand-in abstract of the slice at the
planned outline of 139 x 91 um, and top-3 interim views of an older slice
(its floorplan's abstract and a timing model from its trial clock tree), so
the top's figures are estimates. The slice's diagnostic global routes ran
with ``-allow_congestion`` and 5 or 10 iterations, outside the flow.
| tree-1 | slice | cc7d401 | clock tree attempts on slice-8's placement at the tree stage: tree builder options and the own tree, 230.5 to 334.5 ps at SS | | | | | | | | slice_clock.rst |
| router-1 | top abstract | cc7d401 | small router case: a block's top obstruction layer closes the top routing layer above it; the top's copy without M6 and an M6 keep-out open M7 (0% to 97.4% free) | | | | | | | | top_route.rst |
| trunk-1 | top trunk | cc7d401 | trunk sizing from the extraction rules and slow Liberty, chain check 23.65 ps per 100 um at SS | | | | | | | | top_route.rst |
| rtl-top-1 | top | 9a13c41 | write merge chain without the line offset: bench, mutants, coverage, synthesis (51,364 cells) and early check | | | | | | | | bench.rst |
| targets-4-ir | slice | cc7d401 | the IR script without Liberty on slice-8: 0.486% VDD, 0.415% VSS, and its self-test with a rail cut loose | | | | | | | | targets.rst |
| mutants-4 | slice | 9a13c41 | bench with a write-buffer stream and a request behind a filling line: 27 of 30 and 19 of 20 caught | | | | | | | | mutants.rst |
| slice-9 | slice | 9a13c41 (flow f2adb34) | outline 193.48 x 129.06 um, fanout limit 24, own clock tree, global route | -3.6 placed, -0.51 tree, +20.6 global route | -0.041 placed | +35.5 placed, +9.84 tree, +7.95 global route | 0 | | 77,775 placed | 11,574 | slice_placement.rst, slice_clock.rst |
| rtl-2 | slice | 9a13c41 (flow 10f29e9 and the synthesis script of this row's commit) | sign-off's rtl check alone on two scratch syntheses: first names-only script, then registers kept apart: 0 differences | +267.0 ideal wires | | | | | 71,878 synth | 13,151 synth | signoff.rst |
| top-early-1 | top | 9a13c41 (flow a186bf3) | placement and clock tree on slice-9's tree-stage views, the sized trunk; global route stopped unconverged | +0.4 tree | | +9.7 tree | stopped | | | | top_route.rst |
| north-3 | top | 9a13c41 (flow a186bf3) | trial global route of the moved memory bus on top-early-1's placement | | | | 0 | | | | top_route.rst |
| slice-10 | slice | cc7d401 (flow e11a5d0) | synthesis that keeps registers apart, own clock tree, detailed route (29.5 min, 0 violations), final, ECO (72 cells), views | -2.3 placed, +1.09 tree, +20.3 global route, -7.52 final, +11.0 sign-off after the ECO | -0.0164 final | +39.9 placed, +9.85 tree, +10.0 global route, +5.3 final, +8.1 sign-off after the ECO | 0 | 0 | 74,510 placed | 11,125 | slice_placement.rst, slice_clock.rst, slice_route.rst |
| signoff-4 | slice | cc7d401 (flow e11a5d0) | bench checks on the repository; layout and timing checks on slice-10 before its ECO, slack, electrical and clocks after it | -7.5 before, +11.0 after (SS) | | +7.0 before, +8.1 after | | pass | 71,875 synth | 11,776 | signoff.rst |
| targets-5-ir | slice | cc7d401 (flow b3f2bc0) | the IR script's development mode on slice-10's and slice-11's tree-stage databases: VSS 2.022% with the top row, 0.605% without | | | | | | | | targets.rst |
| slice-11 | slice | cc7d401 (flow b3f2bc0) | slice-10's flow with the top row removed: placement, clock tree, global route, detailed route (30.2 min, 0 violations), final report; no ECO or sign-off yet | -1.7 placed, +37.7 global route, -7.21 final | | +36.1 placed, +10.0 global route, +2.7 final | 0 | 0 | 74,499 placed | 11,129 | slice_clock.rst, targets.rst |
| ci-6 | both | 9a13c41 (flow b3f2bc0) | .ci/run on a clean clone with an empty HOME: 14 of 14 steps pass (slice lane 27 min beside other runs) | | | | | | | | runs/README.md |
| slice-11-eco | slice | cc7d401 (flow bc148b0) | two sign-off ECOs on slice-11's route: the first with HB1xp67 delay cells on a long enable (-88.7 ps final), the second without (+10.2 ps final), views | +10.2 final | 0.0 | +8.1 final (FF) | | 0 | | | slice_route.rst |
| signoff-5 | slice | cc7d401 (flow bc148b0) | whole sign-off run of slice-11 after its second ECO, with --record: SIGNOFF PASS | +10.2 (SS) | | +8.1 (FF) | | pass | 71,875 synth | 11,782 | signoff.rst |
| top-6 | top | 9a13c41 (flow 1b613ff) | top on slice-11's views: placement, own trunk and balanced tree, global route (0 overflow once the balance nets lost the trunk rule and the M7 keep-out cleared the north pins), detailed route (30.2 min, 0 violations), ECO | -97.7 placed (ideal clock), +0.46 global route | 0.0 global route | +35.8 placed | 0 | 0 | 67,710 placed | 11,199 | top_route.rst |
| top-6-eco | top | 9a13c41 (flow of the README's commit) | top-6's ECO stages: shift and func timing sessions, channel-mouth port nets above M4, three clock nets split, slow drivers sized up and shift hold repaired again; 0 violations after each detailed route; final and GDS | +33.9 first ECO, +31.4 final report | 0.0 | +10.0 in the ECO's timing | 0 | 0 | | | top_route.rst |
| signoff-6a | cluster | 9a13c41 | whole sign-off run of top-6 after its first ECO stage, with --record: drc, lvs, levels, goals, constrained pass; electrical (16 pins), shift hold (-12.1 ps FF), clock slew (26 pins) and macros missed | +30.3 (SS) | | -12.1 shift FF | | pass (665 windows) | 54,931 synth | 12,416 | top_route.rst, signoff_6a_excerpt.txt |
| flat-2 | both levels | 9a13c41 | flat clock on signoff-6a's and signoff-5's parasitics: 598.5 / 481.3 ps insertion and 118.8 / 104.2 ps skew at SS / TT; FF killed for memory | | | | | | | | targets.rst |
| signoff-6 | cluster | 9a13c41 | whole sign-off run of top-6's final database, with --record | see top_route.rst | | -7.8 shift FF | | | | | top_route.rst |
| top-6-eco2 | top | 9a13c41 (flow 9b69b30 to the commit of signoff-8's row) | second ECO round from the channel stage: clock split at 150 um with 102 register clock nets on M4 to M7, hold at FF alone in sign-off's order (func, shift), slew session at SS, clock balance of the west column node (+46.0 ps), last hold stage with one clock driver copy; 0 violations after each detailed route | +24.28 final report | 0.0 | +10.0 in the ECO's FF sessions | 0 | 0 | | | top_route.rst |
| signoff-7 | cluster | 9a13c41 | whole sign-off run of the balance stage's database, stopped during drc: electrical passed, shift hold -1.0 ps FF, one clock pin at 66.4 ps TT | met (SS) | | -1.0 shift FF | | not reported | | | top_route.rst, signoff_7_excerpt.txt |
| flat-3 | both levels | 9a13c41 | flat clock and flat timing on signoff-7's and signoff-5's parasitics: 593.1 / 481.4 / 424.6 ps insertion and 93.3 / 85.8 / 84.8 ps skew at SS / TT / FF, all met; flat func setup at SS -7.0 ps on 3 endpoints, flat shift hold at FF -0.2 ps on 1 | -7.0 func SS flat | -10.0 func SS flat | -0.2 shift FF flat | | | | | targets.rst |
| top-eco-rev-2 | top ECO revision | 9a13c41 (flow dbc933d) | the ECO revision's stages from top-6-eco2's final database: bus pins moved to the north edge with 0 overflow, their detailed route 0 violations (23.3 min); stopped during the repair | | | | 0 | 0 | | | top_route.rst |
| signoff-8 | cluster | 9a13c41 | whole sign-off run of top-6-eco2's final database, with --record: SIGNOFF PASS | +24.3 (SS) | | +7.8 shift FF | | pass | | | top_route.rst, signoff_8_excerpt.txt |
| flat-4 | both levels | 9a13c41 | flat clock and the first flat timing session on signoff-8's and signoff-5's parasitics: 593.0 / 481.2 / 424.4 ps insertion and 93.3 / 85.8 / 84.8 ps skew, met; func SS setup -6.7 ps on 3 endpoints (the other sessions not run) | -6.7 func SS flat | | +30.3 func SS flat | | | | | targets.rst, top_route.rst |
| top-6-swap | top | 9a13c41 (flow 2be8b40) | 14 LVT and RVT top cells on flat setup paths below +15 ps moved to SLVT on the routed database; final and GDS | +24.28 final report | 0.0 | | 0 | 0 | | | top_route.rst |
| signoff-9 | cluster | 9a13c41 (flow 2be8b40) | whole sign-off run of top-6-swap's database, with --record: SIGNOFF PASS | +24.3 (SS) | | +7.8 shift FF | | pass | 54,931 synth | 12,452 | top_route.rst, signoff_9_excerpt.txt |
| flat-5 | both levels | 9a13c41 (flow 2be8b40) | the four flat timing sessions on signoff-9's and signoff-5's parasitics: all met | +9.9 func SS flat | 0.0 | +8.1 FF flat | | | | | targets.rst |
| top-eco-rev-3 | top ECO revision | 9a13c41 (flow 2be8b40) | repair on the extracted SPEF, hold at FF, detailed route (20.5 min, 0 violations), swap, final: 421 setup endpoints on the moved outputs; frozen passed, 5.794% of cells changed | -312.07 final report | -42.39 | | 0 | 0 | | | top_route.rst |
| top-eco-rev-4 | top ECO revision | 9a13c41 (flow 44a933a) | the outputs' east-bound chains taken apart, repair on placement estimates, hold at FF, detailed route (27.3 min, 0 violations), final: 16 pins over 320 ps | -0.93 final report | -0.001 | | 0 | 0 | | | top_route.rst |
| top-eco-rev-5 | top ECO revision | 9a13c41 (flow 2fb0092) | both swap lists, slew session, detailed route (20.8 min, 0 violations), final: 6 pins over 320 ps | +44.70 final report | 0.0 | | 0 | 0 | | | top_route.rst |
| top-eco-rev-6 | top ECO revision | 9a13c41 (flow 2fb0092) | north port stage (577 BUFx12f drivers, 8 input nets on M4 to M7), detailed route (15.3 min, 0 violations), final: 8 pins over 320 ps before the north output buffers | +44.70 final report | 0.0 | | 0 | 0 | | | top_route.rst |
| targets-6 | both levels | 9a13c41 (flow 2be8b40) | utilization, SLVT, channels, pins, routing layers and IR drop on the final slice and base: IR drop top 0.433% / 0.415%, slice 0.638% / 0.631%; pins and the top's routing layers fail as before | | | | | | | | targets.rst |
| flat-6 | both levels | 9a13c41 (flow 2be8b40) | flat clock on signoff-9's and signoff-5's parasitics: 593.0 / 481.2 / 424.4 ps insertion and 93.3 / 85.8 / 84.8 ps skew at SS / TT / FF, met | | | | | | | | targets.rst |
| top-eco-rev-7 | top ECO revision | 9a13c41 (flow 7ff5b54) | the slew session again after the port stage (21 drivers sized up), detailed route (14.8 min, 0 violations), final: no slew, capacitance or fanout violation; pin-order check and fabric budget check pass | +44.70 final report | 0.0 | | 0 | 0 | | | top_route.rst |
| handoff-1 | slice, base, ECO | 9a13c41 (flow 7ff5b54) | `make handoff-slice`, `make handoff-base` (after the swap stage) and `make handoff-eco` (top-eco-rev-7): GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each mode, pin-order files; pin-order check passes | | | | | | | | README.md, doc/integration.rst |
| signoff-eco-1 | cluster ECO revision | 9a13c41 (flow 7ff5b54) | whole sign-off run of top-eco-rev-7, killed for memory 26 min in, before drc: frozen, electrical, lvs, equiv and rtl pass; shift hold -14.6 ps FF on one endpoint, clock slew 62.6 ps TT on one pin | +44.7 (SS) | | -14.6 shift FF | | not reported | | | top_route.rst, signoff_eco_1_excerpt.txt |
| eco-flat-1 | both levels, ECO revision | 9a13c41 (flow 7ff5b54) | the ECO's flat timing (met in all four sessions), flat clock (SS insertion 596.0 ps against 595) and latency against the base (up to -20.1 ps against 5 ps) on signoff-eco-1's parasitics; fabric budget check passes | +9.9 func SS flat | | +2.1 FF flat | | | | | targets.rst |
| signoff-eco-1b | cluster ECO revision | 9a13c41 (flow 7ff5b54) | partial sign-off run (routing, ir, placement, frozen, goals) of top-eco-rev-7: routing, ir (0.495%) and frozen pass; 5.23% of cells added or moved | | | | | | | | top_route.rst |
| top-eco-rev-8 | top ECO revision | 9a13c41 (flow of this row's commit) | final hold stage on top-eco-rev-7's route (func +2.1 to +10.0 ps, shift -14.6 to +10.0 ps at FF, 23 buffers), detailed route (14.9 min, 0 violations), final; in build/top_eco2, not signed off | +44.67 final report | 0.0 | +10.0 in the FF sessions | 0 | 0 | | | top_route.rst |
| eco-clock-1 | cluster ECO revision | 9a13c41 (flow 0181040) | diagnosis of eco-flat-1's latency change on top-eco-rev-8 (scratch scripts): 3 of 2,774 clock wires differ from the base, none at the east tap; the tap's nets lost up to 15.6 fF of coupling to the removed output chains; top-level SS arrivals -21.1 to +9.1 ps against the base | | | | | | | | top_route.rst |
| top-eco-rev-9 | top ECO revision | 9a13c41 (flow 79ec747) | clock-neighbour stage on top-eco-rev-8's route: 116 nets moved off clock wires' tracks (24 min, 0 violations), 381 VSS shields (2,154 um); top-level SS arrivals -4.9 to +4.4 ps against the base; final | | | | | 0 | | | top_route.rst |
| targets-7 | slice, base | cc7d401, 9a13c41 | pin and routing-layer scripts brought to the specification (south pins at the channel mouths, slice power pins required on M6, spine M5 straps): both pass on the base and the slice; targets self-tests pass, with a new south-pin self-test | | | | | | | | targets.rst |
| handoff-2 | ECO | 9a13c41 (flow 6b057a7) | `make handoff-eco` on top-eco-rev-10 (after a first run on top-eco-rev-9) and `make pin-order-check`: 1,157 bus pins in the same order, the committed pin file unchanged | | | | | | | | doc/integration.rst |
| signoff-eco-2 | cluster ECO revision | 9a13c41 (flow 79ec747) | whole sign-off run of top-eco-rev-9, alone: SIGNOFF FAIL, 29 checks pass (slack, clocks 59.2 ps, frozen, lvs, ir), drc fails on 576 M7.W.3 markers at 288 north pins 0.064 um wide | +44.5 (SS) | | +8.9 (FF) | | 576 | | | top_route.rst, signoff_eco_2_excerpt.txt |
| eco-flat-2 | cluster ECO revision | 9a13c41 (flow 79ec747) | flat runs on signoff-eco-2's data of top-eco-rev-9: flat timing met in func and shift at SS and FF; latency within -4.68 / -4.19 / -3.64 ps at SS / TT / FF; flat clock 595.0 ps at SS (over by less than 0.01 ps), 483.5 and 426.2 ps at TT and FF | +9.9 (func, SS) | | +8.1 (FF) | | | | | targets.rst |
| eco-ports-1 | cluster base and ECO | 9a13c41 | worst paths of each port group in func at SS, base (signoff-9) against ECO (signoff-eco-2's data of top-eco-rev-9), scratch session: fabric request inputs +203.4 to +73.2 ps, memory-side request outputs +161.1 to +90.5 ps | | | | | | | | top_route.rst |
| top-eco-rev-10 | top ECO revision | 9a13c41 (flow 6b057a7) | pin-width stage on top-eco-rev-9 (1,157 north pins narrowed from 0.064 to 0.032 um, each pin's wire inside the narrowed shape), final: setup +44.47 ps, netlist and the flow's extraction identical to top-eco-rev-9's | +44.47 final report | 0.0 | | | | | | top_route.rst |
| signoff-eco-3 | cluster ECO revision | 9a13c41 (flow 6b057a7) | whole sign-off run of top-eco-rev-10, alone: SIGNOFF PASS, 30 checks, drc clean | +44.5 (SS) | | +8.9 (FF) | | 0 | | | top_route.rst, signoff_eco_3_excerpt.txt |
| review-3 | slice and base top | cc7d401, 9a13c41 | clock figures for the design review on slice-11 and top-6-swap (signoff-9's parasitics): core_clk transition 98.6 ps at SS and trunk to the slice pins 336.5 to 347.2 ps; worst clock-gate enable slack +17.1 ps; south half 8.5 ps after the north; 2,974 of 15,252 clock pins behind one pad; slice clock pin on M5 with six free tracks each side | | | | | | | | review_3.rst |
| top-eco-rev-11 | top ECO revision | 9a13c41 (flow 3e2ac3d) | clock-neighbour stage with five tracks judged and kept out beside the trunk's wires, rebuilt from the final hold stage: 121 nets moved, 1,294 keepouts, detailed route 0 violations, 381 shields, pin width, final: setup +44.47 ps | +44.47 final report | 0.0 | | | 0 | | | top_route.rst |
| signoff-eco-4 | cluster ECO revision | 9a13c41 (flow 3e2ac3d) | whole sign-off run of top-eco-rev-11 (-j 8, beside other work): SIGNOFF PASS, 30 checks, drc clean | +44.5 (SS) | | +8.2 (FF) | | 0 | | | top_route.rst, signoff_eco_4_excerpt.txt |
| eco-flat-3 | cluster ECO revision | 9a13c41 (flow 3e2ac3d) | make targets-eco on signoff-eco-4's data: every script passes; flat clock 594.2 / 482.7 / 425.4 ps at SS / TT / FF, skew 93.5 ps at SS; flat timing setup +9.9 ps (func SS), hold +8.1 ps (FF); latency within +4.62 / -3.70 / -3.17 ps | +9.9 (func, SS) | | +8.1 (FF) | | | | | targets.rst |
| handoff-3 | ECO | 9a13c41 (flow 3e2ac3d) | `make handoff-eco pin-order-check` on top-eco-rev-11: views written again, 1,157 bus pins in the same order, the committed pin files unchanged | | | | | | | | doc/integration.rst |
| release-1 | both levels | 9a13c41 (flow 3e2ac3d) | `make signoff` on a clean clone: every slice stage and the top through detailed route passed; slice netlist, LEF and Liberty byte-identical to slice-11's; top placed differently from top-6, the committed swap list did not fit, stopped at top-eco | | | | | | | | top_route.rst (flat-setup-1) |
| release-2 | both levels | 9a13c41 (flow 0fc471d) | `make signoff` on a clean clone in two sessions: every slice stage passed (netlist, LEF and Liberty byte-identical to slice-11's), the top through route repair passed, stopped at top-eco on a bus net name (`slice_reg_rdata[73]`); the rebuilt slice's plain sign-off run passed (27 checks, record unchanged) | | | | | | | | top_route.rst |
| rehearsal-1 | top | 9a13c41 (flow 3256528) | `make top-eco top-final` by hand on release-2's top with the name lookup fixed: hold stage passed, clock balance stage stopped (the west node's clock gates are not on the west tap's net in the rebuilt tree) | | | | | | | | top_route.rst |
| mutants-6 | cluster | 9a13c41 | bench with directed tests for mutants 94 and 96, `--only lock,design,bench,mutants,coverage` (so_final, so_slice): cluster 27 of 30 and 19 of 20, slice unchanged | | | | | | | | mutants.rst |
| spec-check-2 | documents | 9a13c41 | hit pipeline, retry rules and trunk tables compared with the RTL and the trunk calculation; slice simulations of the retry record across two core resets | | | | | | | | spec_check_2.rst |
| rate-seeds | slice RTL | 9a13c41 | workload run at seeds 1 to 8: 916 per kcycle on one slice at seeds 2, 3, 6 and 8 (drain refused for the next victim's entries); trial fix restores 996 | | | | | | | | rate_seeds.rst |
| groups-seed-5 | slice RTL | 9a13c41 | groups run at seeds 1 to 12: seed 5 leaves 128 requests without a GRANT (an entry reserved by a grant's last resend is never freed); trial fix passes all seeds | | | | | | | | groups_seed5.rst |
| retry-epoch | slice RTL | 0f9924d | retry records' valid bits in flops and the reservation fix: the core_resets run with two- and three-reset resends fails on the old RTL and passes on the new; slice +121 flip-flops, +634 cells in synthesis | | | | | | | | retry_epoch.rst |
| mutants-7 | both levels | 0f9924d | continuous integration's function runs on the three slice fixes: bench, coverage and mutants pass at both levels, 26 of 30 and 18 of 20 caught at each; new survivors cluster 8 and 95, slice 28 and 91 | | | | | | | | mutants.rst |
| flat-setup-1 | top | 9a13c41 | the swap stage's list written from the flow's own extraction of top-6's final hold route (release-1 showed the committed list does not fit a top built again): the same 14 cells and masters as the committed list, worst flat setup -6.7 ps | -6.7 (flat, func SS) | | | | | | | top_route.rst |
| rehearsal-2 | top | 9a13c41 (flow 0aa8781) | the general clock balance stage and the later base stages by hand on release-2's top (4 routing threads): 11 groups delayed by 32 buffers, final hold, flat setup swap (58 cells) and top-final passed; latest sink 648.0 ps behind a 128 ps RVT repeater on a gate 130 um from its tap; ECO revision stages begun | | | | | | | | top_route.rst |
| release-3 | both levels | 0f9924d (flow 0aa8781) | `make signoff` on a clean clone: every slice stage passed on the fixed slice RTL (clock 236.9 ps and 43.7 ps at SS); top clock tree left 27 gate branches late up to 786.1 ps (target 690.9 ps), stopped | | | | | | | | top_route.rst |
| signoff-10 | slice | 0f9924d (flow 0aa8781) | plain whole sign-off run of release-3's slice: every check passes but record (cell area 12,081 um2, power 25.82 mW, 74,327 cells against the record) | +10.7 (SS) | | +7.9 (FF) | | pass | 74,327 synth | 12,081 | top_route.rst, signoff_10_excerpt.txt |
| cts-feed-1 | top | 0f9924d (flow 5b15807) | release-3's top placement in a scratch build, tree completion with far late gates fed from their taps: 30 fed, branch means 681.0 to 718.7 ps, 1 early and 1 late; skew 86.3 / 72.9 / 68.8 ps at the tree stage | | | | | | | | top_route.rst |
| mutants-8 | both levels | 0f9924d | directed tests for mutants-7's survivors cluster 8 (errors run) and slice 28 (groups run), both caught; cluster 95 and slice 91 change only drain order; function runs 27 of 30 and 18 of 20 at both levels | | | | | | | | mutants.rst |
| release-4 | both levels | 0f9924d (flow 5b15807) | `make signoff` on a clean clone: every slice stage passed again (final netlist, parasitics and DEF equal to release-3's apart from their dates), top netlist and placement byte for byte release-3's, tree completion as cts-feed-1; build folder lost with the machine in the clock tree stage | | | | | | | | top_route.rst |
| scan-7 | slice | 0f9924d (flow of this row's commit) | placed slice of the fixed RTL: shift through all 8 chains (15,370 flops) passes; given as a final database without its record it fails on 76,289 unrouted nets, no fill and no record | | | | not routed | not routed | 77,383 placed | 11,416 | scan_xprop.rst |
| targets-8 | slice | 0f9924d (flow of this row's commit) | utilization band of 50% to 56%: placed slice 52.9%, pass; the self-test's copy with 8 points of cells added fails at 60.9% | | | | | | 77,383 placed | 11,416 | targets.rst |
| route-check-1 | none (the platform's gcd example) | | the route scripts' new checks on a scratch route: 0 violations pass; 9 left, 12 left after repair, a stopped router, a missing report and violations naming no net each fail | | | | | | | | top_route.rst |
| slice-dev-12 | slice | 28d5457 | synthesis through global route, throughput mends | +16.2 global route, -36.5 tree | 0.0 global route | +10.0 global route | 0 | not routed | 81,239 | 12,144 | slice_route.rst |
| retry-1 to retry-4 | cluster RTL | 96d2b8a to ee6ad03 | bench and retry model on four states of the retry rules | | | | | | | | retry_rules.rst |
| release-5 | all levels | 67aaf27 | `make signoff` on a clean clone: slice and base top through their final stages (signoff-11, scan-8, scan-9), flat insertion 598.2 ps at SS against 595 (flat-7), ECO revision (resumed on 8ba3cdc) stopped by hand in its route stage to free memory | | | | | | | | top_route.rst, slice_route.rst |
| release-5 slice | slice | 67aaf27 | every slice stage of `make signoff`: final setup +9.8 ps, hold met, 0 route violations; tree 258.4 ps and 60.9 ps at SS | +9.8 final | 0.0 | met | 0 | 0 | 81,314 | 12,151 | slice_route.rst |
| targets-9 | slice | 67aaf27 | utilization script on release-5's final slice: 56.3%, fails the 50% to 56% band | | | | | | 81,314 | 12,151 | slice_route.rst |
| slice-rate | both levels | 0c52eea | bench with the one-port stream, 16 resends to one line and miss_burst on the present RTL: 7 of 12 runs fail at both levels (800 per kcycle from port 0 alone, 16 DONE flits over 19 cycles, 300 per kcycle after a burst against 611 drawn, RETRY with a free entry in 6 runs); a trial copy with 7 response credits and the new RETRY condition passes all but miss_burst | | | | | | | | slice_rate.rst |
| slice-rate-2 | both levels | cacb018 | bench on the present retry rules: 16 of 16 (cluster) and 15 of 15 (slice); 1,000 per kcycle from port 0 alone into every slice, 16 resends in 16 cycles, 611 per kcycle after a burst against 2,445 offered in 4,000 cycles | | | | | | | | slice_rate.rst |
| mutants-9 | both levels | cacb018 | mutants and coverage in ci-2: cluster 27 of 30 and 18 of 20, slice 27 of 30 and 17 of 20; new slice survivors 92 (walk's fill-pair claim) and 104 | | | | | | | | mutants.rst |
| signoff-11 | slice | 67aaf27 (stages), 8ba3cdc (checkout) | plain whole sign-off run of release-5's slice with `--record`: SIGNOFF PASS, 28 checks; slice rows of signoff.csv renewed | +9.8 (SS) | | +7.9 (FF) | | pass | 74,142 synth | 12,082 | signoff.rst, signoff_11_excerpt.txt |
| scan-8 | slice | 67aaf27 (stages), 8ba3cdc (checkout) | shift through all 8 chains (15,375 flops) of release-5's final slice database, routed and filled, against its stitcher record: pass | | | | | | | | scan_xprop.rst |
| slice-rate-3 | both levels | ee6ad03 (bench 70c6e52) | walk behind a stalled response port (congestion run, slices 0 and 5) and reset checks from the fourth edge: 12 of 12 runs pass at both levels (188,576 cycles); private copies fail as they should (slice mutant 92 in slice 0, 3 of 4 passes; core reset one edge late, core_resets 15 mismatches; csr_ack one edge late, register_resets 2); 780 variants of the earlier walk cases showed no difference with mutant 92 | | | | | | | | slice_rate.rst |
| slice-rate-4 | slice RTL | c724714 (bench 8c32b92) | fills and a chain beside a stream of hits (miss_burst) and one miss in 128 requests at full rate and at 0.9 per cycle (workload), on the RTL of c724714: 10 of 12 runs pass, workload seed 2 fails at 879 per kcycle against 980 and 3,468 of 3,614 drawn against 3,542, miss_burst seed 1 answers 2 of 4 fills only after the stream stops and grants the chain 1,115 cycles after the return; full rate 853 to 912 per kcycle at seeds 1 to 7 | | | | | | | | slice_rate.rst |
| slice-rate-5 | both levels | e66210a | queue issue stage, misses started beside the decision stage, two write buffer banks, second-chance victim: function checks pass at both levels (bench 15 of 15 and 16 of 16, lines 99.91% and 99.64%, mutants 26 and 14 of 30 and 20 at the slice, 26 and 17 at the cluster); 989 per kcycle at full rate with one miss in 128 (988 to 992 over seeds 1, 2, 3, 5), fills beside a stream of hits answered in 30 to 64 cycles, chain GRANT 104 cycles after its fills returned; misses seed 2 read two lines twice, allowed by "Retry and grant", and the check of 9d3ca23 accepts that case | | | | | | | | slice_rate.rst |
| slice-dev-13 | slice | e66210a | synthesis through placement and repair, floorplan check | -3.9 | -0.03 | | not routed | not routed | 79,131 | about 11,980 | slice_rate.rst |
| mutants-10 | both levels | ee6ad03 (bench 70c6e52) | `--only lock,design,bench,mutants,coverage` (so_fn_cluster, so_fn_slice): cluster 27 of 30 and 18 of 20, slice 27 of 30 and 19 of 20; slice 92 caught by the congestion run, 91 by the hit check of random seed 2; survivors cluster 4, 9, 29, 90, 95, slice 8, 16, 27, 104; lines 99.564 / 99.814 %, branches 99.088 / 99.286 % | | | | | | | | mutants.rst |
| xprop-2 | cluster RTL | 452af15 | four-state run judging the outputs from the fourth edge after a reset pin falls: pass on the RTL; a private copy whose resets take effect one edge late fails on both epochs (it passes the old fifth-edge check) | | | | | | | | scan_xprop.rst |
| flat-7 | both levels | 67aaf27 (stages), 8ba3cdc (checkout) | flat clock on release-5's base after `top-eco` (flow extraction of the top, signoff-11's slice): insertion 598.2 / 487.4 / 431.1 ps and skew 99.6 / 93.2 / 91.4 ps at SS / TT / FF; SS insertion misses 595 by 3.2 ps | | | | | | | | targets.rst |
| scan-9 | both levels | 67aaf27 (stages), 8ba3cdc (checkout) | shift through all 72 chains of release-5's final base top (18,401 top flops, 64 chains through the slices), routed and filled, against the stitcher's record: pass | | | | | | | | scan_xprop.rst |
| resume-1 | release build | aff74be | `make resume-selftest`: the resume rules on ten committed changes pass; a Makefile with no exception for the slice view script and the top folder kept fails three cases | | | | | | | | signoff.rst |
| trunk-2 | top trunk | 8ba3cdc (report c36db89) | release-5's routed trunk timed alone at SS, rising, without derates: slice clock pins 327.6 to 339.9 ps against 330, 11 of 15 repeater inputs over 50 ps (up to 82.4); runs under M8 straps dip under the grid's via-stack pads (98 and 122 vias on the half nets), vertical runs on M5 | | | | | | | | trunk_2.rst |
| trunk-3 | top trunk | 8ba3cdc (flow c36db89) | release-5's trunk buffers routed alone with guides on M6 and M7: 302.4 to 315.0 ps, 7 inputs over 50 ps (up to 72.0), half nets still under the pads | | | | | 0 | | | trunk_2.rst |
| trunk-4 | top trunk | 8ba3cdc (flow c36db89 and changes) | trunk rebuilt on release-5's placed top with its runs between M8 straps, guides, 160 um step, routed alone: 305.0 to 309.7 ps, 9 inputs over 50 ps (up to 56.1) | | | | | 0 | | | trunk_2.rst |
| trunk-5 | top trunk | 8ba3cdc (flow c36db89 and changes) | as trunk-4 with one buffer for each branch: 300.1 to 305.1 ps, 4 of 17 inputs over 50 ps (up to 67.3) | | | | | 0 | | | trunk_2.rst |
| trunk-6 | top trunk | 8ba3cdc (flow 341c73f) | as trunk-5 with a 120 um step, routed alone (no signal neighbours): 306.3 to 311.3 ps, every input at or under 47.3 ps; with its capacitances scaled by 1.20 (estimate of the signal neighbours) 329.3 to 335.1 ps and 2 inputs at 52.6 ps | | | | | 0 | | | trunk_2.rst |
| trunk-7 | top trunk | 8ba3cdc (flow bb78234) | `make top-cts` on release-5's placed top (8 min 47 s, 19 trunk buffers, flow estimate of the slice pins 473.3 to 482.4 ps at SS against release-5's 484.7 to 490.3, skew 79.3 ps), then its trunk routed alone: 303.7 to 310.3 ps, every input at or under 47.3 ps, no buffer net below M6 | | | | | 0 | | | trunk_2.rst |
| trunk-8 | top | 8ba3cdc (flow bb78234) | `make top-grt` from trunk-7 (18 min 18 s): trunk guides rewritten by the hook, every run of the 16 buffer nets on M6 or M7, port net on M7; detailed route not run | +2.69 global route | 0.0 global route | +10.03 global route | 0 | not routed | | | trunk_2.rst |
| trunk-9 | top | 8ba3cdc (flow 33970fd) | `make top-route` from trunk-8, extracted and timed by `make top-trunk-report`: slice clock pins 331.4 to 337.3 ps at SS against 330, 4 repeater inputs over 50 ps (up to 57.5), every buffer net on M6 and M7; the port net takes 55.9 ps; report FAIL | | | | | | | | trunk_2.rst |
| release-6 | slice | 3259c0b | `make signoff` on a clean clone with the trunk of trunk-7 and trunk-8 and release-5's slice inputs: building its slice when its build folder was lost with the machine | | | | | | | | top_route.rst |
| mutants-11 | both levels | e66210a (bench df79acc) | survivors of the function checks on the new slice RTL (cluster 26 of 30 and 17 of 20, slice 26 of 30 and 14 of 20): directed cases for slice 91 (congestion, walk behind a stalled response port a cycle later in each pass), 103 (congestion, request held beside the allocation of its line) and 106 (miss_burst, misses beside a stream to one word), each failing on a private copy with its mutant and passing without it; slice 96, 105, 108 and cluster 101 judged to change no checkable output, cluster 1, 96 and 98 left without a case; slice function checks on df79acc: bench 12 of 12 runs pass (251 us simulated against 248 us), coverage passes; in ci-8 on 4779ea6 the slice reaches 27 of 30 and 16 of 20 (91 and 103 caught, 106 still survives), the cluster 26 of 30 and 17 of 20 | | | | | | | | mutants.rst |
| ci-7 | both | e66210a | .ci/run on a clean clone with an empty HOME: 17 of 17 steps pass (function lanes 26 and 27 min, slice placement check 55.1%) | | | | | | | | runs/README.md |
| ci-8 | both | 4779ea6 | .ci/run on a clean clone with an empty HOME, with the new bench cases: 17 of 17 steps pass; mutants slice 27 of 30 and 16 of 20, cluster 26 of 30 and 17 of 20; slice placement check 55.1% | | | | | | | | runs/README.md |
| release-7 | slice | 5bf28bf | make signoff on a clean clone: synthesis, floorplan, placement (-3.9 ps, -0.03 ns, as slice-dev-13), floorplan check and clock tree pass (setup +0.05 ps, hold +9.9 ps at SS; slice tree 246.5 ps insertion and 35.2 ps skew at SS on placement parasitics); global route 0 overflow, M2 66.2%; stopped in a later session in its global route's timing repair, because the slice RTL changed (d5730b9) | +0.05 tree | | +9.9 tree | 0 | not routed | | | slice_route.rst |
| slice-rate-6 | slice RTL | d5730b9 (bench 6b87902) | queued operations of one fill in consecutive cycles: 7 late members of a chain, resent back to back, give 7 DONE flits in 7 cycles in all 8 slices at seeds 1, 2, 3, 5 (13 cycles on e66210a's control); listed runs and seven extra seeds pass; slice_atomics_per_kcycle 989 (seeds 1 to 3), 992 (seed 5); a hand copy of cluster mutant 101 now fails 10 of the 12 listed runs | | | | | | | | slice_rate.rst |
| ci-9 | both | 6b87902 | .ci/run on a clean clone with an empty HOME: 17 of 17 steps pass (function lanes 1,376 s and 1,422 s); bench slice 15 of 15 and cluster 16 of 16 items, lines 99.91% and 99.65%, branches 99.55% and 99.30%, slice_atomics_per_kcycle 989; mutants slice 26 of 30 and 16 of 20, cluster 26 of 30 and 18 of 20 (mutants-12); slice placement check 54.9%, worst setup slack -4.35 ps after the placement repair | | | | | | | | runs/README.md |
| mutants-12 | both levels | d5730b9 (bench 6b87902) | the draws of ci-9: cluster 101 is now caught (its term is used since queued operations of one fill issue in consecutive cycles); survivors slice 7, 15, 25, 28 (all) and 96, 105, 106, 108 (control), cluster 1, 5, 9, 29 (all) and 96, 98 (control); slice 15 (victim_wrapped bit 26 stuck at 1) survived on e66210a (slice-rate-5), was caught by the congestion run in ci-8 (4779ea6) and survives again: no case checked the victim order, and the congestion run reached it only through the timing of its misses; the bench of 18dcfb2 adds a victim order case to the misses run that fails on a hand copy of it at seeds 1, 2, 3 and 7 and passes on d5730b9 | | | | | | | | mutants.rst |
| ci-10 | both | 18dcfb2 | .ci/run on a clean clone with an empty HOME, with the victim order case: 17 of 17 steps pass (function lanes 2,137 s and 2,190 s); bench slice 15 of 15 and cluster 16 of 16 items, lines 99.91% and 99.65%; mutants slice 27 of 30 (15 now caught) and 16 of 20, cluster 26 of 30 and 18 of 20; slice placement check 54.9%, worst setup slack -4.35 ps after the placement repair | | | | | | | | runs/README.md |
| release-8 | slice | d5730b9 | make signoff on a clean clone at 8 threads: synthesis to final pass as stages; clock tree on placement parasitics 246.1 ps insertion and 39.5 ps skew at SS; global route 0 overflow (M2 65.6%, 46.4% in all), -1.7 ps after its repair with a 40 ps margin; detailed route 0 violations in 61.6 min; routed -28.9 ps at SS with extracted parasitics; the ECO stage estimated -15.6 ps after repair (63 buffers by repair_design, 12 load-split buffers and 246 resizes by repair_timing), and the final report reads -55.0 ps (TNS -1.69 ns, 111 endpoints), hold +6.85 ps, the worst path through two LVT load-split buffers of the ECO; routed clock tree 252.7 / 205.6 / 182.1 ps insertion and 48.3 / 42.8 / 42.4 ps skew at SS / TT / FF; standard cells 12,754.7 um2 by the flow's cell report, about 59.1% of the core less the macros; top stages resumed on cc2ebd4 (synthesis and floorplan passed), never finished: build folders lost when the machine was replaced | -55.0 | -1.69 | +6.85 | 0 | 0 | 82,770 at grt | 12,755 | slice_route.rst, release8_slice_excerpt.txt |
| release-9 | slice | 00b106b | make signoff on a clean clone at 8 threads, stopped by hand in slice-cts once its placement was read: after the placement repair, -24.28 ps (TNS -0.06 ns) with ideal clocks, worst endpoint old_q through the write buffer bank read, which synthesis had mapped as a chain of about ten AND-OR gates (mended in 9aa197a) | -24.28 | -0.06 | | not routed | not routed | | | release9_place_excerpt.txt |
| release-10 | slice | 9aa197a | make signoff on a clean clone at 8 threads: synthesis 75,681 cells (Yosys); placement 54.4% (make slice-check), -20.35 ps with ideal clocks (worst q_location, old_q +6.78 ps); clock tree 249.1 / 45.4 ps insertion and skew at SS on placement parasitics, 1,632 hold buffers, +0.18 ps; global route 0 overflow (48.37%, M2 66.1%), +28.75 ps after its repair with a 40 ps margin; detailed route 0 violations in 65.3 min; routed -25.35 ps at SS (TNS -1.59 ns) with extracted parasitics, hold -3.1 ps; stopped in slice-eco, whose clock slew round looked a gate clone up by its escaped name (mended in 8328055) | -25.35 routed | -1.59 | -3.1 routed | 0 | 0 | | | release10_routed_excerpt.txt, slice_route.rst |
| leaf-6 | slice | 9aa197a | make slice-cts on a copy of release-10's placement with BUFx6f leaf buffers: 250.9 / 50.4 ps at SS against 249.1 / 45.4, about 220 um2 less before repair; not adopted | -0.07 tree | | +9.7 tree | not routed | not routed | | | slice_clock.rst |
| slice-eco-3 | slice | 9aa197a (slice ECO script of 8328055) | make slice-eco slice-final at 6 threads on a copy of release-10's routed slice: estimate +10.1 ps setup and +8.0 ps hold after its repair by sizing (986 cells changed, one net split into 4 groups for slow edges); ECO route 0 violations; final report -67.61 ps (TNS -0.96 ns) through a BUFx8 load-split buffer of the slow-edge stage (110 ps), whose wires the ECO session does not estimate | -67.61 | -0.96 | | 0 | 0 | | | release10_eco3_excerpt.txt, slice_route.rst, pictures/slice_layout_eco3.png |
| wbuf-port-1 | slice RTL | 9aa197a (bench 78ab60b) | a misses run case in slices 2 and 6: a dirty victim's write-back of write buffer halves waits for a write merge credit behind a stalled memory side while a stream of hits to other lines wants drains from the same bank; a hand copy of the RTL without the drain's hold on that bank fails the misses run at seeds 1 to 7 (78 to 108 mismatches) and passes the other 11 runs; the RTL passes at seeds 1 to 7 | | | | | | | | bench.rst |
| mutants-13 | both levels | 9aa197a (bench 78ab60b) | the draws of ci-11: slice 27 of 30 and 16 of 20, survivors 7, 25, 28 (all) and 96, 105, 106, 108 (control); cluster 26 of 30 and 18 of 20, survivors 1, 4, 9, 29 (all) and 96, 98 (control); cluster 96 now falls on the write-back's check of the operand's bank, and survives the wbuf-port-1 case | | | | | | | | mutants.rst |
| ci-11 | both | 8328055 | .ci/run on a clean clone with an empty HOME: 17 of 17 steps pass (function lanes 1,467 s and 1,512 s); bench slice 15 of 15 and cluster 16 of 16 items; mutants as mutants-13; slice placement check 54.4%, worst setup slack -20.35 ps after the placement repair; resume self-test 12 cases | | | | | | | | runs/README.md |
| release-11 | slice | 8328055 | make signoff begun on a clean clone at 8 threads; running at the end of the session (see README, Release) | | | | | | | | runs/README.md |
