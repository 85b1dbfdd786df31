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
     - 53%, reported, since no tolerance is given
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
flat clock, flat timing see signoff.rst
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
