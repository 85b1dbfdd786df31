Target scripts
==============

The scripts in ``scripts/targets`` measure the targets of the design
specification that signoff does not measure. You run them all with
``make targets``, or one at a time by its own target. Each prints its
progress and the measured figures against their limits, and ends with one
``PASS`` or ``FAIL`` line. A missing file, an unparsed line or an empty
result fails. Outputs and logs go to ``TARGETS_WORK`` (``build/targets`` by
default).

.. list-table::
   :header-rows: 1

   * - Make target
     - Measures
     - Limit
   * - ``target-utilization``
     - standard-cell area (taps in, fill and decap out) over the slice core
       less the macros, with signoff's ``utilisation_pct`` beside it
     - 53% within 3 points, 50% to 56%
   * - ``target-slvt``
     - SLVT share of the cells (taps, fill and decap out) in the slice, in the
       top's own logic and in the block (eight slices and the top)
     - at most 28% of cells at each
   * - ``target-channels``
     - gaps between neighbouring slices in each row of the top
     - at most 12 um
   * - ``target-pins``
     - pin edges, layers, counts and bus order at both levels, and slice pins
       facing the spine in both rows
     - the pin tables of the design specification
   * - ``target-routing-layers``
     - signal wires, vias and pins, and power grid layers, at each level
     - signals on M2 to M6 (slice) and M2 to M7 (top), power on M1, M2, M5 and
       M6 (slice) and M1, M2, M7, M8 and M9 (top)
   * - ``target-ir-drop``
     - static drop on VDD and VSS of each level, at the typical corner, with
       the workload's power from signoff's power table and the SRAM figures
     - 1% in the slice, 2% in the top
   * - ``target-flat-clock``
     - latest clock arrival and spread over every register and SRAM clock pin
       on ``core_clk``, flat, with both SPEFs and no derates, one corner a
       session
     - 595 ps, 100 ps
   * - ``target-flat-timing``
     - setup at the slow corner and hold at the slow and fast corners, flat,
       in ``func`` and ``shift``, with the constraints' derates
     - no negative slack

The inputs default to the final views of both levels
(``6_final.odb``, ``.v`` and ``.spef`` under ``build/slice/results`` and
``build/top/results``) and to signoff's reports under ``build/signoff``. Set
``TARGET_SLICE_ODB``, ``TARGET_TOP_ODB``, the ``*_NETLIST`` and ``*_SPEF``
variables, ``TARGET_SLICE_SIGNOFF``, ``TARGET_SLICE_POWER`` and
``TARGET_TOP_POWER`` to point elsewhere. The flat scripts never fall back to
estimated parasitics. They stop when a SPEF is missing or leaves a loaded net
unannotated. Every run is held under ``TARGETS_MEMORY`` (16 GB by default).

Development runs on placed data
-------------------------------

No routed database existed when the scripts were written, so they were run
on the older slice placement (``build/slice_old/placed.odb``, and its trial
clock tree ``build/slice_old/cts.odb``) and on the top placed with a
stand-in slice abstract (a copy of that top's placed database). Every figure
below is from those development runs and says nothing about sign-off.

.. list-table::
   :header-rows: 1

   * - Target
     - Figure
     - Limit
     - Result
   * - utilization
     - 51.8% (11,462.0 um2 of cells over 25,534.8 - 3,393.1 um2), 58.2% with
       the macros
     - 53%
     - PASS, reported
   * - SLVT, slice
     - 7,186 of 75,543 cells, 9.5% (6.8% of the area)
     - 28%
     - PASS
   * - SLVT, top
     - 1,064 of 63,127 cells, 1.7% (1.1% of the area)
     - 28%
     - PASS
   * - SLVT, block
     - 58,552 of 667,471 cells, 8.8% (6.2% of the area)
     - 28%
     - PASS
   * - channels
     - 10.080 um widest, 9.936 um narrowest
     - 12 um
     - PASS
   * - pins
     - see below
     -
     - FAIL
   * - routing layers
     - no signal net routed
     -
     - FAIL, cannot measure
   * - IR drop, slice, VDD
     - 6.31 mV, 0.90%, at a switching activity of 0.1 (28.52 mW with the SRAMs)
     - 1%
     - met
   * - IR drop, slice, VSS
     - the grid solver stopped (PSM-0069)
     - 1%
     - FAIL, cannot measure
   * - IR drop, top
     - OpenROAD crashed in the power calculation
     - 2%
     - FAIL, cannot measure
   * - flat clock, flat timing
     - out of memory (30 GB, then 12 to 14 GB ceilings)
     -
     - FAIL, cannot measure

The pin check found two departures from the design specification. The slice
has power pins on M1, M2 and M5 (304 VDD and 302 VSS rail ends on each of M1
and M2, 14 VSS on M5) besides its 147 pin shapes on M6, because the rails
and straps reach the die edge. The top's 232 south pins lie in the mouths of
the channels between the south slices on M3 and M7 (the first at x = 142.3
um), where the specification places them on M7 over the west 60 um of the
south row. Every other pin check passed: 1,193 slice pins on the north edge
on M3 and M5, 584 fabric pins on the west edge and 1,157 memory-side pins on
the east edge within the spine on M4 and M6, ``core_clk`` at the south-west
corner, every bus unbroken and in bit order, and every slice pin facing the
spine. The slice's ``core_clk`` pin is 5.70 um west of the middle of its
195.80 um edge.

The routing-layer check cannot judge signal routing before detailed routing.
Its power part already shows a departure in the top: the spine's M5 straps
are on a layer that the specification does not list for the top, which gives
rails on M1 and M2 and straps on M7, M8 and M9. The slice's grid uses exactly
M1, M2, M5 and M6. The pdn generator's small DRCFILL patches inside via
stacks (on M3 in the slice, on M3, M6 and M7 in the top) count as parts of
the vias.

The slice's VSS grid failed the solver's connectivity check::

   [WARNING PSM-0038] Unconnected shape on net VSS at (35.262um, -0.009um) - (91.692um, 0.009um), layer: M1.
   [WARNING PSM-0039] Unconnected instance TAP_TAPCELL_ROW_0_2_2550/VSS at location (60.264um, 0.000um).
   [ERROR PSM-0069] Check connectivity failed on VSS.

The M1 and M2 rail segments along the bottom edge between the macros reach
no strap in this placement. The development power came from the timer at a
switching activity of 0.1, not from the workload. With the top's database,
the same development mode crashed OpenROAD inside ``sta::Power::findActivity``,
so the top's grid was not solved.

The flat runs used netlists and SPEFs written from the placed databases
with ``estimate_parasitics -placement -spef_file``. Both levels together hold
667,000 cells. The SPEFs cover every loaded net (10,578 unannotated drivers
all drive nothing: clock-tree load cells, unused register-file outputs and
two ``csr_addr`` bits). Timing with both levels' SPEFs read ran out of
memory, at 30 GB in the first attempt and at a 14 GB ceiling after that,
even with the SPEF of one slice copy beside the top's, while either level's
SPEF alone timed in 3.2 GB (top) and 4.8 GB (slices).
With a lumped-capacitance delay calculator the combined design timed in
3.3 GB, but reading the constraints, which measure the mean clock arrival
with propagated clocks on a top that has no clock tree, again passed 12 GB.
No flat figure was measured. The cause may lie in the estimated parasitics
or in the untreed top, and the runs must be repeated on the routed views.

Self-tests
----------

``make targets-selftest`` runs each script on a bad input and requires its
``FAIL`` line to give the expected reason. All eight passed on the
development databases:

.. list-table::
   :header-rows: 1

   * - Script
     - Bad input
     - Failure seen
   * - utilization
     - ``tests/cases/targets/signoff_without_utilization``
     - the report gives ``utilisation_pct`` 0 times
   * - slvt
     - the slice database given as the top
     - the top holds 0 slices, not 8
   * - channels
     - a copy of the top with one south slice moved 5 um east
     - widest channel 15.080 um against 12 um
   * - pins
     - the top database given as the slice
     - slice pin count against the 1,193 of the pin table
   * - routing layers
     - a copy of the slice with one signal wire on M8
     - one M8 wire outside M2 to M6
   * - IR drop
     - ``tests/cases/targets/power_table_short_row.tsv``
     - unparsed line in the power table
   * - flat clock
     - a slice SPEF that does not exist
     - missing SPEF
   * - flat timing
     - a top SPEF that does not exist
     - missing SPEF

What was not exercised: a routed signal via (the routing self-test adds a
wire without vias), the IR script's reading of a real signoff power table,
the utilization script's reading of a real signoff report, and every flat
figure.

Runs on the final data (targets-2)
----------------------------------

``make targets`` ran on slice-7's and drt-2's final databases with the
final netlists, parasitics and power tables of sign-off (signoff-1 copies
for the flat runs, signoff-2 for utilization). The flat results are in
``signoff.rst`` (flat-1).

=====================  =========  ==========================================================================
Script                 Result     Figures
=====================  =========  ==========================================================================
utilization            PASS       54.4% against 53%; signoff's utilisation_pct 60.5% (cells, taps and macros over the core)
slvt                   PASS       slice 12.2%, top 7.4%, block 11.6% of cells against 28%
channels               PASS       widest channel 9.828 um against 12 um
pins                   FAIL       slice power pins also on M1, M2 and M5 beside the M6 pins; 232 top south pins at x = 199 um, outside 60 um of the west column
routing layers, slice  PASS       signal on M2 to M6, power on M1, M2, M5 and M6
routing layers, top    FAIL       power also on M5 (302 shapes, the spine's straps)
IR drop, slice         FAIL       cannot measure: the solver stopped on VSS (PSM-0069), the bottom row's open
IR drop, top           PASS       VDD 0.857%, VSS 0.838% of 0.70 V against 2% (run alone, after the slice's failed)
flat clock and timing  -          see signoff.rst
=====================  =========  ==========================================================================

These runs read the utilization report of a real sign-off run and a real
power table for the first time. The flat clock script's first run showed
two faults of its own (ps read as seconds, and register-port sinks that
reg_clk clocks in func counted as core_clk's), both mended before the
figures in ``signoff.rst``. Its self-test on a missing SPEF still holds.

targets-3: utilization and the slice's IR on slice-8
----------------------------------------------------

Two of the target scripts ran on slice-8's final database, with signoff-3's
report and instance powers (``TARGET_SLICE_SIGNOFF=build/signoff/ahc_slice_s3``):

::

  PASS utilization: 54.9% against 53%, signoff 60.9%
  VDD: worst drop 76.92 mV over 177721 nodes, 10.988% of 0.70 V (limit 1.0%) MISSED
  VSS: worst drop 5.47 mV over 177721 nodes, 0.781% of 0.70 V (limit 1.0%) met
  FAIL ir_drop slice: VDD 10.988%, VSS 0.781% against 1.0%

The slice's IR script, which stopped on the VSS open before, now runs. Its
worst VDD nodes, all on the top row's rail at y = 130.41 um (375 nodes
below 0.693 V), lie on the outline, like the former bottom row's VSS rail;
the average drop is 0.89 mV. Sign-off's ir reads 0.475% on VDD at the same
edge. The other scripts need a top and did not run.

targets-4-ir: the slice's IR script against sign-off
----------------------------------------------------

The IR script read 10.99% on the slice's VDD in targets-3, and sign-off's ir
check read 0.475% on the same slice-8 database. Both place the worst VDD
node on the top row's rail, which runs along the outline at y = 130.41 um.
The script's figure was wrong. The grid was not the cause.

Both solvers see the same rail. Its M1 and M2 followpins (y = 130.401 to
130.419 um) reach the M5 straps through exactly two via stacks (VIA23, VIA34
and VIA45). These stacks sit on the two end straps at x = 0.492 um and
x = 194.892 um, which run the full height to y = 130.433 um. The other 35
VDD straps end at y = 129.893 um, just above the next VDD rail, because the
grid puts no via on a rail that lies half outside the die. The rail is
therefore fed from its two ends only. Both solver networks hold the same
two stacks there. The resistor sections of the SPICE decks that the solver
wrote with and without Liberty are identical. The writer stopped before the
current sinks in both cases.

The two runs differ in the current. The 393 cells of the top row draw
4.46 uW at the workload (6.4 uA). A hand estimate for a uniform load
(I R / 8, with 5.4 kohm of rail between the feeds) gives a sag of about
4 mV. In the script's run the two end stacks
carried 10.8 uA and 61.9 uA, and in sign-off's run they carried 2.6 uA and
3.8 uA. The script read the Liberty and the SDC. With Liberty loaded, the
grid solver takes the timer's own power for every cell and ignores
``set_pdnsim_inst_power``. Its report still printed the 25.2 mW of the power
table as its total. The following trials on the same database show this:

==========================================  =============  ===============
Trial (VDD only)                            Set power      Worst VDD drop
==========================================  =============  ===============
Liberty and SDC, power table                25.2 mW        76.9 mV
Liberty and SDC, power table x 0.001        0.022 mW       73.9 mV
Liberty and SDC, no power set               none           73.9 mV
No Liberty, power table                     25.2 mW        3.33 mV
==========================================  =============  ===============

In the fixed script, a workload run (a power table in ``TARGET_POWER``)
reads neither Liberty nor SDC. It sets the command units itself, so the
M8 and M9 resistances can still be given. The database already holds
setRC's resistance for M1 to M7. The development mode (``activity A``)
still reads both, because there the timer's power is what is wanted. It
ran once on slice-8 at an activity of 0.1 (44.00 mW) and gave 2.198% on
VDD, at ``output948`` on the top rail, and 0.417% on VSS. The
script also rejects an unparsed line in the solver's voltage file, and it
prints the worst node of each net.

The fixed script on slice-8 (``/var/cache/ahc/build/slice_pre_eco8/6_final.odb``)
with signoff-3's instance powers, 2 threads, 95 s:

::

  Power of slice: 25.20 mW, 3 macros included
  VDD: worst drop 3.40 mV over 177721 nodes, 0.486% of 0.70 V (limit 1.0%) met
  VDD: worst node FILLER_481_1366 at (74.034, 130.410) um on M1
  VSS: worst drop 2.90 mV over 177721 nodes, 0.415% of 0.70 V (limit 1.0%) met
  VSS: worst node u_records.u_macro at (191.624, 68.400) um on M1
  PASS ir_drop slice: VDD 0.486%, VSS 0.415% against 1.0%

==================  =========================  =========================  ======================
Rail                targets-3 (before)         targets-4-ir (after)       signoff-3 ir
==================  =========================  =========================  ======================
VDD                 76.92 mV, 10.988%          3.40 mV, 0.486%            3.33 mV, 0.475%
VSS                 5.47 mV, 0.781%            2.90 mV, 0.415%            2.90 mV, 0.415%
Worst VDD node      ``output1033``, x = 105.1  ``FILLER_481_1366``,       top rail, x = 73.6
                                               x = 74.0
==================  =========================  =========================  ======================

The remaining 0.07 mV on VDD comes from the feed. The script feeds the net
over all of its pins, which include the M1 and M2 rail ends on the west and
east edges. Sign-off feeds only the M6 pins.

The slice's share of the 3% per rail is 1% and the top grid's share is 2%.
The script's limits (``TARGET_LIMIT_PCT`` 1.0 for the slice and 2.0 for the
top) and sign-off's ``ir_drop_pct`` of each level agree with this, and
together they make up the 3%. The slice now uses 0.486% of its 1% share.
The top's 0.857% (targets-2) was measured with Liberty loaded. Its own cells
therefore drew the timer's default power and not the workload's, so that
figure does not stand and must be measured again on a routed top. Until
then the block's worst rail has no measured total.

The top row's rail is still the weakest part of the slice grid. It sags
about 0.5 mV for each microampere that the top row draws, so the slice
share would be used up at about 9 uW in that row, twice the workload's
figure. Off that rail, the worst VDD node in the same solve is the record
file's pin at 2.90 mV (0.414%). If the top row were removed in the slice
floorplan, as the bottom row was, that figure would become the slice's
worst node. This estimate comes from the same solve and not from a rebuilt
grid.

A new self-test in ``make targets-selftest`` (``scripts/targets/cut_rail.tcl``)
takes the full-width VDD rail nearest the middle of a copy of the slice. It
removes the rail's via stacks to every M5 strap except the two end straps,
so the rail is cut loose like the outline rail but carries two rows. It then
requires the IR script to fail with at least 2% on VDD, with the worst node
on that rail:

::

  Cut the VDD rail at y = 49.410 um loose: removed 140 vias and patches, kept 8 at the ends, ...
  VDD: worst node u_control.row_used\[0\]\[125\]$_SDFF_PN0_ at (68.877, 49.410) um on M1
  SELFTEST PASS ir_drop_loose_rail: FAIL ir_drop slice: VDD 4.402%, VSS 0.415% against 1.0%

The commands of the two IR self-tests, taken from ``make -n targets-selftest``,
passed on slice-8 with signoff-3's power table. The rest of
``targets-selftest`` needs a routed top and was not run. No self-test
catches a return of the Liberty read. The loose rail fails with or without
it, and only the run on the intact slice shows the difference (10.99%
against 0.486%). The top's IR run, the other targets, and sign-off were not
run.

targets-5-ir: the top row removed
---------------------------------

slice-10's sign-off found 3.175% of VSS drop on the top row's ground rail,
which lies on the outline (signoff-4). The floorplan now removes the top row
as well as the bottom row, and slice-11 was built with it. Before slice-11
was routed, the project's IR script compared the two slices on their
clock-tree databases in its development mode (``TARGET_POWER="activity
0.1"``: every net switches at 0.1, Liberty power, about 1.65 times the
workload's 24.9 mW), which is harsher than the workload but the same for
both:

::

   slice-10: VSS: worst drop 14.15 mV over 76506 nodes, 2.022% of 0.70 V (limit 1.0%) MISSED
   slice-10: VSS: worst node output1022 at (102.573, 129.060) um on M1
   slice-11: VSS: worst drop 4.23 mV over 76373 nodes, 0.605% of 0.70 V (limit 1.0%) met
   slice-11: VSS: worst node clkbuf_macro_2 at (182.520, 83.160) um on M1

=========  ==================  ==================
Rail       slice-10            slice-11
=========  ==================  ==================
VDD        0.578%              0.569%
VSS        2.022%              0.605%
=========  ==================  ==================

Without the top row the worst node of both rails is the record file's clock
buffer inside the core, not the outline. This is the script's development
mode on the tree-stage databases; sign-off's ir check with the workload's
power has not run on slice-11.

flat-2: the flat clock on top-6's extracted trunk
-------------------------------------------------

``make target-flat-clock`` ran on signoff-6a's final netlist and
parasitics of top-6 after its first ECO stage (copied to
``build/targets_s6/top``, with ``TARGET_TOP_SIGNOFF`` pointing there) and on
signoff-5's of slice-11. The trunk and every slice clock pin are the same
in the final database. The clock split stage later changed three nets of
the tap-1 tree, which this run does not include.

=========  ==================  ==================  ==========  =========  ==============
Corner     Top registers       Slice registers     Insertion   Skew       Verdict
=========  ==================  ==================  ==========  =========  ==============
SS         479.7 to 598.5 ps   528.2 to 592.0 ps   598.5 ps    118.8 ps   FAIL (595, 100)
TT         377.1 to 477.1 ps   425.6 to 481.3 ps   481.3 ps    104.2 ps   FAIL (skew)
FF         not measured        not measured        -           -          killed (exit 137) under the memory of the sign-off run beside it
=========  ==================  ==================  ==========  =========  ==============

The extracted trunk is far faster than the tree-stage estimate (761.5 ps
at SS on M5's resistance), and the slice registers alone meet both limits
at SS (592.0 ps, 63.8 ps). The misses come from the top's own registers,
which spread over 118.8 ps, from 479.7 ps in the north and south FIFOs of
the column nodes to 598.5 ps at ``u_memory_return.mem_rsp_ready``. The
top's tree was balanced to a target of 694.6 ps taken from the estimate,
so it is not centred on the slices' real 528 to 592 ps. Balancing the top's
registers into that window is the next attempt; it changes the base
revision's tree, which the ECO revision then freezes.

flat-3: the flat clock after top-6's second ECO round
------------------------------------------------------

``scripts/targets/flat_clock.tcl`` (the script of ``make
target-flat-clock``, one corner a session, with ``TARGET_ARRIVALS`` set)
ran on signoff-7's final netlist and parasitics of top-6 after the clock
balance stage (copied to ``build/targets_s7/top``) and on signoff-5's of
slice-11. The last ECO stage after it changed one register's clock (a copy
of the driver of ``u_memory_return.mem_rsp_ready``) and added hold
buffers, which this run does not include.

=========  ==================  ==================  ==========  =========  =======
Corner     Top registers       Slice registers     Insertion   Skew       Verdict
=========  ==================  ==================  ==========  =========  =======
SS         499.8 to 593.1 ps   528.3 to 592.2 ps   593.1 ps    93.3 ps    PASS
TT         395.6 to 476.8 ps   425.6 to 481.4 ps   481.4 ps    85.8 ps    PASS
FF         339.7 to 417.4 ps    373.1 to 424.6 ps   424.6 ps    84.8 ps    PASS
=========  ==================  ==================  ==========  =========  =======

Against flat-2 (598.5 ps and 118.8 ps at SS), the west column node's
registers moved from 479.7 to 490 ps up into the slices' window, and the
latest top register is no longer ``mem_rsp_ready``. The earliest register
is now ``g_response[0].u_output.flit_q[79]`` at SS and column 1's south
FIFO at TT and FF; the latest at SS is in the ingress buffer
(``g_ingress[1]``), at 593.1 ps with 1.9 ps to spare, and at TT and FF a
slice register.

Flat timing on the same data (``scripts/targets/flat_timing.tcl``, the
script of ``make target-flat-timing``, one mode and corner a session):

=======  ======  =============================  ============================  =======
Mode     Corner  Setup                          Hold                          Verdict
=======  ======  =============================  ============================  =======
func     SS      -7.0 ps, 3 endpoints, -10.0    +26.7 ps                      FAIL
shift    SS      +133.1 ps                      +26.7 ps                      PASS
func     FF      not judged at FF               +5.1 ps                       PASS
shift    FF      not judged at FF               -0.2 ps, 1 endpoint           FAIL
=======  ======  =============================  ============================  =======

The func setup miss runs from ``u_memory_return.read_id[7]`` at the east end
of the spine through about 700 um of repeaters to slice 0's clock-gate
enable ``u_fill_gate.u_icg_clone_2/ENA``; the top's own timing with the
slice's views reads the top's worst setup at +24.3 ps. The shift hold miss
is a top-only path, ``u_register_control.read_data[20]`` to
``u_register_port.csr_rdata[20]``, on the database before the last hold
stage, which repaired shift hold at FF to +10.0 ps in the top's own timing;
flat timing has not run on the final database.

flat-4 and flat-5: the final base
---------------------------------

flat-4 ran ``make -k target-flat-timing target-flat-clock`` on signoff-8's
netlist and parasitics of top-6's final database (with signoff-5's of the
slice). Its flat clock met at every corner: 593.0 / 481.2 / 424.4 ps
insertion and 93.3 / 85.8 / 84.8 ps skew at SS / TT / FF. Its first flat
timing session, func at SS, read setup -6.7 ps on the path that flat-3
found (``u_memory_return.read_id[7]`` to slice 0's clock-gate enable); the
failure ended the recipe, so the other three sessions did not run on that
database. The swap stage (``make top-eco-flat-setup``, see
runs/top_route.rst, "top-6-swap") then moved 14 LVT and RVT top cells on
the flat paths below +15 ps to SLVT, and signoff-9 signed the result off.

flat-5 ran the four sessions of ``target-flat-timing`` (the same script and
settings, two sessions at a time, each alone in its log under
``build/targets_s9``) on signoff-9's netlist and parasitics:

=======  ======  ==================  ============  =======
Mode     Corner  Setup               Hold          Verdict
=======  ======  ==================  ============  =======
func     SS      +9.9 ps             +30.3 ps      PASS
shift    SS      +133.1 ps           +30.3 ps      PASS
func     FF      not judged at FF    +8.1 ps       PASS
shift    FF      not judged at FF    +8.1 ps       PASS
=======  ======  ==================  ============  =======

The swap changes the masters of 14 data cells only, no clock cell and no wire;
flat-6 below ran the flat clock again on signoff-9's data.

targets-6: the other target scripts on the final base
-----------------------------------------------------

``make -k target-utilization target-slvt target-channels target-pins
target-routing-layers target-ir-drop TARGETS_WORK=build/targets_final`` on
slice-11's final database and top-6-swap's, with signoff-5's and signoff-9's
workload power:

======================  =======  ==================================================================
Script                  Verdict  Result
======================  =======  ==================================================================
utilization             PASS     54.9% against 53% (sign-off reads 61.0%)
slvt                    PASS     slice 13.5%, top 6.8%, block 12.7% of cells against 28.0%
channels                PASS     widest channel 9.990 um against 12 um
pins                    FAIL     slice power pins also on M1, M2 and M5 beside the M6 pins; the
                                 top's 232 south pins at the channel mouths, where the script
                                 still asks for M7 within 60 um of the west column
routing layers, slice   PASS     signal on M2 to M6, power on M1, M2, M5 and M6
routing layers, top     FAIL     power also on M5 (the spine's straps)
IR drop, slice          PASS     VDD 0.638%, VSS 0.631% against 1.0%
IR drop, top            PASS     VDD 0.433%, VSS 0.415% against 2.0%
======================  =======  ==================================================================

The two failures are the departures that earlier runs recorded: the pin
script and the routing-layer script keep the earlier specification's south
pin rule and the top's power layers, while the design specification's
"Top pins" now places the south pins at the channel mouths on M3 and M7.
Neither script was brought up to the specification in this run, so both
stay listed as misses.

flat-6 (``make -k target-flat-clock TARGETS_WORK=build/targets_s9`` on
signoff-9's data) read the same flat clock as flat-4 at every corner:
593.0 / 481.2 / 424.4 ps insertion and 93.3 / 85.8 / 84.8 ps skew at SS /
TT / FF, all PASS.

eco-flat-1: the ECO revision's flat runs
----------------------------------------

The commands of ``target-eco-latency``, ``target-eco-flat-clock`` and
``target-eco-flat-timing`` (the same scripts, inputs and settings, run from
a shell loop, two sessions at a time from the ECO's side on, under
``build/targets_eco1``) on signoff-eco-1's netlist and parasitics of
top-eco-rev-7, signoff-9's of the base and signoff-5's of the slice. The
ECO's flat clock figures come from the arrival sessions, which run the flat
clock script with the same inputs as ``target-eco-flat-clock`` and judge the
same limits.

==================  ==========================================================  =======
Session             Result                                                      Verdict
==================  ==========================================================  =======
flat clock, SS      insertion 596.0 ps against 595, skew 95.0 ps                FAIL
flat clock, TT      insertion 484.7 ps, skew 87.9 ps                            PASS
flat clock, FF      insertion 427.3 ps, skew 86.4 ps                            PASS
timing func SS      setup +9.9 ps, hold +25.4 ps                                PASS
timing shift SS     setup +83.9 ps, hold +25.4 ps                               PASS
timing func FF      hold +2.1 ps                                                PASS
timing shift FF     hold +2.1 ps                                                PASS
latency, SS         largest change -20.14 ps against 5 ps, 5,253 registers      FAIL
                    beyond it
latency, TT         largest change -15.38 ps, 4,398 registers beyond 5 ps       FAIL
latency, FF         largest change -12.57 ps, 2,710 registers beyond 5 ps       FAIL
==================  ==========================================================  =======

The latest register at SS is a slice 6 register at 596.0 ps (592.1 ps in
the base): slice 6's clock pin is reached about 4 ps later. The largest
latency change is ``g_column[3].u_node.out_beat[135]``, 20.1 ps earlier;
the column 2 north FIFO's registers are about 8 ps later. No clock cell was
added, removed, resized or moved (frozen passed its clock-tree item), so the
change lies in the clock wires. A scratch comparison of the two sign-off SS
SPEFs (a Python script run by hand, not committed) found the east tap's
nets lighter in the ECO: ``clknet_1_0_0_clock_trunk_tap3_1_net`` 12.1 fF
less of 26.4 fF, ``clknet_0_clock_trunk_tap3_1_net`` 5.7 fF less of 15.8
fF, ``clknet_0_clock_trunk_tap3_1_net_regs`` 4.8 fF less of 25.7 fF. The
detailed router's ECO passes rip up and reroute neighbouring wires, clock
nets among them, and the bus that left the east end of the spine took its
coupling with it; which of the revision's routes changed these nets was not
traced. Holding the clock wires through the revision's routes (a
held-net route, or clock nets made special before each detailed route) is
the fix to try; it was not tried in this session.

Correction (eco-clock-1, in runs/top_route.rst): the revision's routes did
not change these clock wires. A comparison of every clock net's wire in
each stage's database with the base's found 3 of the 2,774 clock nets
changed, none of them at the east tap. The tap's nets lost coupling: in the
base, ``clknet_1_0_0_clock_trunk_tap3_1_net`` ran for 73 um of M6 between
the east-bound output chains' wires on the tracks beside it (15.6 fF of
coupling to four chain nets), which the revision removed with the chains.

``make target-eco-fabric-budget TARGETS_WORK=build/targets_eco1`` passed
on top-eco-rev-7's netlist: the ECO's constraints set at least 625.0 ps on
all 388 fabric inputs and 196 fabric outputs in func.

targets-7: pin and routing-layer scripts brought to the specification
-----------------------------------------------------------------------

The pin script now places the top's south pins at the channel mouths
between the south slices, on M3 or M7, as the design specification's "Top
pins" does, and requires the slice's power pins on M6 while it lists the
rail and M5 shapes that the abstract adds. The top's routing-layer target
now allows power on M5, the spine's straps in "Routing layers and power".
``make -k target-pins target-routing-layers TARGETS_WORK=build/targets_s11``
on signoff-9's base and signoff-5's slice:

.. code-block:: text

   Top: south channel mouths 195.642-205.632, 399.114-409.104, 602.586-612.576 um
   met    top south: 0 pins not on the south edge at a channel mouth on M3 M7
   met    slice: 144 power pin shapes on M6, others: 228 VDD on M2, 228 VDD on M1, 13 VSS on M5, 227 VSS on M2, 227 VSS on M1
   PASS pins: pin sides, layers, counts and order at both levels
   met    power on M1 M2 M5 M7 M8 M9, extra layers: none, missing: none
   PASS routing_layers top: signal on M2 to M7, power on M1 M2 M5 M7 M8 M9

The slice's routing-layer target passed unchanged. A new self-test moves
``scan_en``'s pin 20 um west, under a slice (``scripts/targets/move_pin.tcl``),
and the pin script fails it with ``MISSED top south: 1 pins not on the south
edge at a channel mouth``. ``make targets-selftest
TARGETS_WORK=build/targets_s11`` then ended in ``SELFTEST PASS: every target
script failed on its bad input``, after two repairs of the self-test itself:
the channel self-test's pattern wanted a channel of 15 um or more, where the
slice moved by 5 um leaves 9.99 + 5 = 14.99 um, and the wire for the
routing-layer self-test crashed OpenROAD on the routed slice until the
net's own wire was removed first. The ECO revision's VSS shields lie on M4
and M6, which the top's routing-layer target does not allow; it is run on
the base only.

eco-flat-2: the ECO revision's flat runs on top-eco-rev-9
----------------------------------------------------------

The commands of ``target-eco-latency`` and ``target-eco-flat-timing`` (the
same scripts, inputs and settings, run from a shell, two sessions at a
time, under ``build/targets_eco2``) on signoff-eco-2's netlist and
parasitics of top-eco-rev-9, kept in ``build/signoff_eco2_rev9`` once
sign-off's folder was needed again, and signoff-5's of the slice. The base's
arrival files are eco-flat-1's, from signoff-9's data, which has not
changed. The flat clock figures come from the ECO arrival sessions, which
run the flat clock script and judge its limits. The pin-width stage that
followed (top-eco-rev-10) changed only the north pins' shapes; these runs
were not repeated on it. Its final netlist is identical to
top-eco-rev-9's, and so is the flow's extraction past the SPEF header.

==================  ==========================================================  =======
Session             Result                                                      Verdict
==================  ==========================================================  =======
flat clock, SS      insertion 595.0 ps against 595 (595.00 in the arrival       FAIL
                    file), skew 95.0 ps
flat clock, TT      insertion 483.5 ps, skew 87.8 ps                            PASS
flat clock, FF      insertion 426.2 ps, skew 86.3 ps                            PASS
timing func SS      setup +9.9 ps, hold +30.3 ps                                PASS
timing shift SS     setup +83.9 ps, hold +30.3 ps                               PASS
timing func FF      hold +8.1 ps                                                PASS
timing shift FF     hold +8.1 ps                                                PASS
latency, SS         largest change -4.68 ps against 5 ps, 0 beyond it           PASS
latency, TT         largest change -4.19 ps, 0 beyond it                        PASS
latency, FF         largest change -3.64 ps, 0 beyond it                        PASS
==================  ==========================================================  =======

The largest change is at ``g_column[3].u_node.out_beat[305]`` at every
corner, against 20.1 ps at SS in eco-flat-1. The latest register at SS is
still slice 6's ``u_wbuf.g_entry[18].g_word[0].data_q[8]``, at 595.00 ps
against 592.08 ps in the base: slice 6's clock pin is reached 2.9 ps later,
of which eco-clock-1's top-level session puts 1.2 ps on
``clock_trunk_slices2_1_net``, which gained 1.5 fF of coupling from two new
north-bus nets four tracks away. The clock-neighbour stage judges two
tracks on each side of a clock wire and did not move them. The flat
insertion at SS therefore misses the specification's 595 ps by less than
0.01 ps.

eco-flat-3: the ECO revision's flat runs on top-eco-rev-11
-----------------------------------------------------------

``make targets-eco TARGETS_WORK=build/targets_eco3`` on signoff-eco-4's
netlist and parasitics of top-eco-rev-11, signoff-9's of the base and
signoff-5's of the slice, one session at a time. Every script ends in PASS.

==================  ==========================================================  =======
Session             Result                                                      Verdict
==================  ==========================================================  =======
fabric budget       625.0 ps on all 388 inputs and 196 outputs                  PASS
flat clock, SS      insertion 594.2 ps against 595, skew 93.5 ps                PASS
flat clock, TT      insertion 482.7 ps, skew 86.4 ps                            PASS
flat clock, FF      insertion 425.4 ps, skew 85.0 ps                            PASS
timing func SS      setup +9.9 ps, hold +29.3 ps                                PASS
timing shift SS     setup +83.8 ps, hold +29.3 ps                               PASS
timing func FF      hold +8.1 ps                                                PASS
timing shift FF     hold +8.1 ps                                                PASS
latency, SS         largest change +4.62 ps against 5 ps, 0 beyond it           PASS
latency, TT         largest change -3.70 ps, 0 beyond it                        PASS
latency, FF         largest change -3.17 ps, 0 beyond it                        PASS
==================  ==========================================================  =======

The latest register at SS is still slice 6's
``u_wbuf.g_entry[18].g_word[0].data_q[8]``, now at 594.2 ps against
595.00 ps in eco-flat-2 and 592.08 ps in the base, after the clock-neighbour
stage kept the new north-bus nets off the five tracks beside the trunk's
wires. The largest change at SS has moved to a north FIFO register of
column 2 (``u_north_fifo.g_entry[1].entry_q[101]``, +4.62 ps); at TT and FF
it stays on column 3's ``out_beat`` registers. The base's sessions in the
same run repeat flat-6 (593.0, 481.2 and 424.4 ps).

targets-8: a band for the slice utilization
-------------------------------------------

Up to targets-6 the utilization script passed any figure between 0% and
100%, so slice-11's 54.9% read PASS against 53% with no tolerance stated.
The design specification ("Slice outline") now holds the final slice to
53% within 3 points, from 50% to 56%, the band that the floorplan check
already applied to the placed slice, and the script fails outside it. It
judges the figure rounded to one decimal, as printed.

On the placed slice of the fixed slice RTL (commit 0f9924d, no sign-off
report beside it):

::

  Core 24970.8 um2, 3 macros 3393.1 um2, 77383 standard cells 11415.6 um2 (taps in, fill and decap out)
  PASS utilization: 52.9% within 50% to 56% (53% +/- 3)

``make targets-selftest`` now also adds unplaced ``BUFx24`` cells worth 8
points of the free core to the slice (``scripts/targets/add_area.tcl``) and
requires the script to fail. On the placed slice the first three cases
passed, and the channel case stopped, since no top database exists here:

::

  Added 3947 BUFx24 (1726.4 um2) to 21577.7 um2 of free core in build/targets8/selftest/more_area.odb
  SELFTEST PASS utilization_band: FAIL utilization: 60.9% outside 50% to 56% (53% +/- 3)

The script has not run on a final slice of the fixed RTL. Sign-off's cell
area of release-3's final slice (signoff-10, 12,081 um2) is 299 um2 above
slice-11's (signoff-5, 11,782 um2), which adds about 1.4 points to
slice-11's 54.9%. By that estimate the next final slice reads about 56.3%
and fails the band.


flat-7: release-5's base before sign-off
----------------------------------------

The flat clock script (``scripts/targets/flat_clock.tcl``, the script of
``target-flat-clock``) ran on release-5's base top as its ``top-eco`` stage
left it, one corner a session, ahead of the base's sign-off run: the top's
netlist and parasitics that the flat setup stage writes
(``build/top/reports/eco/flat_setup/flat_setup.v`` and ``flat_setup.spef``,
the flow's extraction of the routed database before the SLVT swap of
top cells), and signoff-11's final slice netlist and parasitics of each
corner. The make target reads sign-off's netlist and parasitics of the top
instead, so these figures stand until the base's own sign-off run.

==========  ==========================  ===========  ======================
Corner      Insertion (limit 595 ps)    Skew (100)   Verdict
==========  ==========================  ===========  ======================
SS          598.2 ps                    99.6 ps      FAIL (insertion)
TT          487.4 ps                    93.2 ps      PASS
FF          431.1 ps                    91.4 ps      PASS
==========  ==========================  ===========  ======================

::

  Sinks on core_clk: 141339, clock gates left out: 0, sinks of another clock left out: 86
    top     18315 sinks from 498.6 to 578.6 ps
    slice  123024 sinks from 524.6 to 598.2 ps
  Earliest 498.6 ps at u_steering.steer_valid[6]$_SDFF_PN0_/CLK
  Latest   598.2 ps at g_slice[1].u_slice/u_wbuf.g_entry[12].g_word[3].data_q[36]$_DFF_P_/CLK
  FAIL flat_clock slow: insertion 598.2 ps against 595, skew 99.6 ps against 100

The latest sink is the slice's own latest (258.4 ps inside the slice, its
tree share being 230 ps) in slice 1, so the flat insertion at SS misses by
3.2 ps, and skew keeps 0.4 ps. top-6 with slice-11 (244.5 ps inside the
slice) read 593.0 ps (flat-6).
