Slice placement
===============

slice-1: first placement at full size
-------------------------------------

The slice was synthesized with the SRAM macros as black boxes and placed on
an outline sized for 53% utilization over the core less the macros. The RTL
gave far more cells than the 27,000 planned, mostly in flops: 15,233 after
the scan swap, of which 5,120 hold the write buffer's 20 halves of 256 bits.

::

   standard cells                  78228
   SLVT cells                       7186 (9.2%)
   utilization (core less macros)       51.8 %
   utilization (signoff, macros in)       58.2 %
   worst slack max -63.2
   tns max -67439.3

The outline grew to 195.8 x 130.4 um from the planned 139 x 91 um. Setup
repair after detailed placement took WNS from -185.5 ps to -63.2 ps, with
2,182 endpoints still failing. The worst path ran about 36 cells deep from
the lookup through the issue decision into a half-location flop
(``u_control.line_location``), and about 430 ps of it were buffers on
high-fanout nets. The tag compare, the issue decision and the state update
all sat in one cycle, so repair could not close it.

The trial clock tree (every gated net given to the tree builder, clock
buffers swapped to SLVT, macros hung on the register tree after it was
built) gave these figures from placement parasitics without derates:

=======  ==================================  ========================
Corner   Insertion (budget 230 ps)            Skew (budget 40 ps)
=======  ==================================  ========================
SS       274.6 ps                             86.8 ps
TT       210.5 ps                             68.1 ps
FF       176.1 ps                             58.4 ps
=======  ==================================  ========================

The latest sink is the register file's read clock and the earliest a gated
fill-data branch whose clock gate drives 64 flops with no leaf buffer. Hold
repair after the tree inserted 13,621 buffers at a 20 ps margin. The tree is
not accepted, and its balance is the next clock work.

Fix: the lookup got a pipeline stage of its own, and the state updates land
one cycle after their decision. A hit now takes 9 cycles pin to pin instead
of 8.

slice-2: lookup in its own stage
--------------------------------

The same flow on the RTL with the split lookup, with no setting changed.

::

   standard cells                  75879
   SLVT cells                       8471 (11.2%)
   standard-cell area              11400.8 um2
   core area                       25534.8 um2 (195.804 x 130.410 um)
   utilization (core less macros)       51.5 %
   worst slack max 9.4
   tns max 0.0
   setup endpoints failing: 0
   hold endpoints failing: 0

The worst path now runs from the decision stage's valid flop
(``u_control.s3_valid``) through the issue enables into the operand register
(``u_datapath.old_q``), 23 cells and 1,166 ps. The second runs from the
synchronous reset input to a queue-entry state flop.

==================  ==========  ==========
Figure              slice-1     slice-2
==================  ==========  ==========
cells               78,228      75,879
WNS                 -63.2 ps    +9.4 ps
TNS                 -67.4 ns    0.0 ns
hold (ideal clock)  +36.9 ps    +39.7 ps
SLVT share          9.2%        11.2%
==================  ==========  ==========

Not run on slice-2: the clock tree, routing and every sign-off check beyond
``--early``. The slice is still about 2.8 times the planned cell count, and
the outline of 195.8 x 130.4 um does not fit the top's planned outline.

slice-3: continuous integration on the fixed re-lookup
--------------------------------------------------------

The same flow ran inside a continuous-integration trial on a clean clone of
commit 06a786e, which carries the slice's re-lookup fix.

::

   standard cells                  76313
   SLVT cells                       5688 (7.5%)
   utilization (core less macros)       51.6 %
   worst slack max -0.5
   tns max -0.5
   setup endpoints failing: 1
   hold endpoints failing: 0

One endpoint misses by 0.5 ps, well inside the 63 ps that this stage allows.
The floorplan check passed all 25 of its items, with 15,716 scan flops on 8
chains.

Pictures: ``pictures/slice_placed_first.png`` (slice-1) and
``pictures/slice_placed.png`` (slice-2).

slice-8: bottom row, scan port buffers and the scan-enable tree
-----------------------------------------------------------------

A new machine started this run from a clean build folder, with the RTL of
commit cc7d401 and the flow of commit 1cc4560. Three changes come from
sign-off's findings on slice-7 (signoff-2) and from flat-1:

- The floorplan removes the bottom row before taps and grid, because its
  VSS rail lay half outside the die, where pdngen puts no via to the M5
  straps (grid, lvs and ir failed on it). The floorplan log reads
  ``Removed the bottom row; 482 rows remain``.
- The scan ports get a buffer each after stitching (sign-off's electrical
  check found 12 scan ports without one). The first try stopped in the
  global-placement hook, ``[ERROR EST-0104] inconsistent parasitics state``,
  because the stitch edits the netlist in odb; the parasitics are now
  estimated again before ``insert_buffer``. Log: ``Scan stitch: 16 scan port
  buffers``.
- The scan enable gets its own buffer tree. Flat timing in shift (flat-1)
  found about 3 ns from the scan_en port through the slice to its scan_out
  gates. The levels of the enable net behind its port buffer, counted by a
  scratch script on the resized database of the second try (without the
  tree), show a chain that timing-driven placement and repair_design had
  built, each buffer driving 40 to 50 loads and the next buffer:

  ::

     level 1: 1 nets, 4 buffers, 69 other loads
     level 8: 15 nets, 18 buffers, 676 other loads
     level 16: 22 nets, 18 buffers, 1021 other loads
     level 24: 3 nets, 0 buffers, 118 other loads

  The stitch script now takes those buffers out (341 of them), cuts the
  15,877 loads by place into 170 leaf groups under 12 region buffers, and
  leaves the rest to repair_design. On the placed database:

  ::

     level 2: 1 nets, 5 buffers, 0 other loads
     level 3: 5 nets, 57 buffers, 0 other loads
     level 4: 57 nets, 133 buffers, 3947 other loads
     level 5: 133 nets, 49 buffers, 8861 other loads
     level 6: 49 nets, 6 buffers, 2742 other loads
     level 7: 6 nets, 0 buffers, 327 other loads

  A scratch STA session on the placed database (SS, placement parasitics,
  the shift constraints with scan_en's case analysis taken off, as the top
  leaves it free) reads 365 ps from the port to scan_out[3], against the
  2,475.9 ps miss of the flat shift run (flat-1):

  ::

     4000.0 4000.0 v input external delay
       39.9 4042.4 v input795/Y (BUFx12_ASAP7_75t_R)
       38.7 4081.2 v wire16858/Y (BUFx16f_ASAP7_75t_R)
       86.7 4167.9 v scan_en_region_11/Y (BUFx12f_ASAP7_75t_R)
      100.7 4268.6 v scan_en_leaf_71/Y (BUFx8_ASAP7_75t_R)
       45.8 4314.4 v scan_out_gate_3/Y (AND2x2_ASAP7_75t_L)
       50.9 4365.4 v scan_port_buffer_1116777/Y (BUFx4_ASAP7_75t_R)
             1596.4   slack (MET)

  The flat path has not been timed again, since the top was not rebuilt.

Figures of the placed slice (``make slice-report``), against slice-7:

================================  ===========  ===========
Figure                            slice-7      slice-8
================================  ===========  ===========
standard cells                    76,233       76,236
standard-cell area                11,428 um2   11,455 um2
utilization (core less macros)    51.6%        51.7%
SLVT cells                        7.5%         7.5%
setup WNS at SS (placed)          -0.1 ps      -1.8 ps
setup TNS                                      -2.3 ps
hold (ideal clock)                             +40.0 ps
floorplan and scan check          25 of 25     25 of 25
================================  ===========  ===========

The worst setup path is the same as slice-7's, from ``u_control.s3_valid``
to ``u_datapath.old_q[51]``. ``signoff run --early`` on the placed database
passed its five checks (lock, placement, exceptions, constrained, sdc;
65,292 timed endpoints). Picture: ``pictures/slice_placed_slice8.png``.

slice-9: the outline of the new limits and a fanout limit
---------------------------------------------------------

The specification now plans the slice at 193.48 x 129.06 um (3,583 sites
by 478 rows, 24,971 um2, against at most 25,000), sized at 53% from
slice-7's placed cell area. Placement repair runs with a fanout limit of 24
(``flow/slice/place_resize.tcl``), because in slice-8 two BUFx10 buffers
that repair had left with 54 loads each broke the 320 ps transition limit
once routed (signoff-3), although their placement estimate had passed.

::

   [INFO RSZ-0035] Found 949 fanout violations.
   [INFO RSZ-0038] Inserted 2099 buffers in 954 nets.
   utilization (core less macros)       53.6 %
   utilization (signoff, macros in)       59.9 %
   worst slack max -3.6

==========================  ==================  ==================
Figure                      slice-8             slice-9
==========================  ==================  ==================
outline                     195.80 x 130.41 um  193.48 x 129.06 um
standard cells placed       76,236              77,775
standard-cell area          11,455 um2          11,574 um2
utilization, core less      51.7%               53.6%
macros
setup WNS placed            -1.8 ps             -3.6 ps
==========================  ==================  ==================

The floorplan check passed 25 of 25 items, and sign-off's early run on the
placed database passed. slice-9 went on through the new clock tree
(``slice_clock.rst``) and global route (0 overflow, setup +20.6 ps and hold
+7.95 ps after repair with the 40 ps margin). Its detailed route was stopped
after 20 minutes, because the synthesis that keeps registers apart (rtl-2)
changes the netlist, and the slice was started again from synthesis as
slice-10.
