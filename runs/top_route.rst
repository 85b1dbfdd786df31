Top clock tree and routing
==========================

Unless a section says otherwise, the figures here come from the interim
slice views described under top-3 in the placement record, so they are
estimates.

Trunk
-----

``core_clk`` enters at the south-west corner and runs 132.6 um north on M7
in the core margin, where no cell can stand, to the root buffer at the west
end of the spine. From there the trunk runs 475 um to the spine's centre at
(408.5, 204.4) um, 211 and 200 um east and west to the half-spine centres,
and 102.8 um on to a tap under each column's slice clock pins. Every tap is
thus the same length of trunk from the centre. The trunk has 17
``BUFx16f_ASAP7_75t_SL`` buffers about 120 um apart, on a non-default rule
of double width and spacing on M4 to M7. Beside each tap a second buffer
drives the column's two slice clock pins, 72 um north and south, outside the
tree builder. The tree builder builds only the trees below the four taps,
below the 110 clock gates and below the test clock mux.

At SS, from placement parasitics and without derates, the trunk takes
72.5 ps from the pin to the root buffer (the port's ``BUFx4`` driver and the
unbuffered run north), 33 ps for each 120 um stage, and reaches the tap
inputs at 317.9 to 320.1 ps, within 2.2 ps of each other.

Tree builder runs
-----------------

Four runs of the tree stage were made on the top-3 placement.

cts-1 stopped at once:

::

   [ERROR CTS-0056] Error when finding -clk_nets in DB.

The gated nets hold brackets, so the Tcl list of names braced them and the
tree builder, which splits the string on spaces, found none. The names are
now joined with spaces.

cts-2 had the slice clock pins on the taps with the registers. The tree
builder put the two slices of each tap on a macro tree of three levels, so
the slice pins were clocked at about 610 ps and the ungated registers at
about 490 ps (SS, with derates), the reverse of what the slice's own 195 to
288 ps of latency needs. Before repair, setup was -354.3 ps and hold
-229.7 ps, and the run was stopped in setup repair at -55 ns of TNS.

cts-3 drove the slices from their own buffers. The mean arrival at the top's
registers then matched the slice pins plus the slice's mean latency within
7.9 ps, but the tree builder balances the gated trees neither against each
other nor against the ungated registers of the same tap:

::

   slow     slice clock pins from 427.5 to 435.6 ps, slice latency 194.7 to 287.8 ps
   slow     top registers: 18527, from 241.4 to 788.7 ps, mean 664.9 ps
   CLOCK slow insertion 788.7 ps (limit 595) MISSED
   CLOCK slow skew 547.3 ps (limit 100) MISSED
   worst slack max 1.1
   worst slack min -180.2
   [ERROR RSZ-0060] Max buffer count reached.

The earliest register (241.4 ps) is a synchronizer of the register-port
domain, which the report should leave out, so the spread of the core
registers is smaller than 547 ps. The widest gated trees serve registers up
to 95 um from their clock gate (``Average sink wire length 95.07 um``).

cts-4 added buffers at the root of each tap's tree of ungated registers
until their mean arrival met that of the gated registers (4 stages of
``BUFx4_ASAP7_75t_SL``, from 587.2 to 674.5 ps against 664.8 ps) and asked
the tree builder for ``-balance_levels``, which changed nothing. Before
repair, setup was -42.4 ps and hold -122.1 ps. Hold repair then stopped
without a database:

::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 16243 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
       final |       0 |   16243 |            0 |    +0.5% | -96.039 | -30890.994 | g_column[1].u_node.out_beat[211]$_DFF_P_/SI

The worst hold paths are scan paths between neighbouring registers that sit
on different gated trees.

=====================  =========  =========  =========
Before repair (SS)     cts-2      cts-3      cts-4
=====================  =========  =========  =========
setup WNS              -354.3 ps  +1.1 ps    -42.4 ps
hold WNS               -229.7 ps  -180.2 ps  -122.1 ps
=====================  =========  =========  =========

The insertion delay misses the limit of 595 ps on length alone. The slice
pins are about 430 ps from the pin, against the plan's 330 ps, because the
farthest slice pin is now about 990 um of trunk away, not 717 um, and the
slice adds up to 288 ps. The spread of the gated trees is the next thing to
fix, either by placing each clock gate's registers closer together or by
building the gated trees within the taps' trees.

Trial with the memory-side bus on the north edge
------------------------------------------------

The placed top-3 database was routed globally in ``build/top_north`` with
the 1,157 memory-side pins moved to the eastern 40% of the north edge
(x = 490.2 to 816.2 um, on M7, in the east edge's order), the M7 keep-out
over the north-east slices removed, and each port buffer moved under its pin
at the spine's north edge, as the ECO would do.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3267164       1102207           33.74%             4 /  0 / 6284
   M3             4489966       1383602           30.82%             0 /  4 / 59193
   M4             2734506        999099           36.54%             6 /  0 / 2082
   M5             3314918        444154           13.40%             0 /  3 / 36888
   M6             3021944        453628           15.01%             5 /  0 / 930
   M7             2697598         87819            3.26%             0 /  2 / 48336
   Total         19526096       4470509           22.90%            15 /  9 / 153713

Wire length rose from 2,277,022 to 2,699,997 um. In the spine the change is
small: the eastern 40% went from 57.1% mean use (7.3% of grid cells above
80%) to 61.9% (8.1%). The overflow lies outside the spine, along the north
edge and in the channel between slices 6 and 7
(``pictures/top_congestion_north.png``). M7 carries 3.3% of its resource, so the
moved bus did not take M7 straight down over the north slices, as the plan
intends, but crowded into the 2.16 um core margin and the one channel. Why
the router avoids M7 there was not found. The slice abstract blocks M1 to M6
only, and the M7 power straps over the slices take about a tenth of M7. Until that is
found, the ECO cannot route the moved bus on this base.

A second trial (north-2) ran on the top-5 placement with each pin on an M7
track at least one track clear of the slices' M7 power straps, in case the
pins in front of a strap caused the overflow (``flow/top/route_north.tcl``):

::

   Pins: 264 M7 strap shapes over the north slices, 4341 free M7 tracks on the eastern 40%
   Pins: 1157 memory-side pins on the north edge from 490.26 to 816.02 um on M7
   M7             2697598         75076            2.78%             0 /  2 / 38163
   Total         19529510       4545536           23.28%            17 /  7 / 153396

The overflow did not change, so the straps are not the cause. The
congestion report of the first trial shows why. Over the north slices of
columns 2 and 3 it lists overflowed grid cells in 479 of the 572 columns of
grid cells, each with no vertical capacity (``capacity:0`` on every
vertical entry between y = 280 and 400 um), whatever their place against
the straps.

The router's capacity table was then read in a scratch session on the
top-5 placement with all but 50 signal nets removed
(``global_route -verbose``), which takes seconds:

=========================================  =====================  =====================
Variant of the top-5 placement             M7 original capacity   M3 original capacity
=========================================  =====================  =====================
as placed                                  3,428,471              6,036,774
M7 straps over the slices removed          3,428,641              6,036,774
every obstruction of the slice removed     3,428,471              6,036,774
implant obstructions of the slice removed  3,428,471              6,036,774
the eight slice instances removed          7,185,587              15,993,824
=========================================  =====================  =====================

The global router therefore takes every routing layer over a slice
instance as blocked, M7 included, whatever the abstract holds, and the
moved bus can only come down the channels. The cause inside the router was
not found. The ECO revision needs M7 over the north slices, so this is the
first thing to settle before it is built.

cts-5: branches balanced to the slices' latency
-----------------------------------------------

The tree of cts-4 was read by branch as the tree builder left it, before
the SLVT swap and the delay stages (placement parasitics, SS, no derates).
The tree builder's own trees below each clock gate took 100 ps
(84 registers) to 190 ps (344 registers) from the gate's clock pin, and the
gates themselves were clocked over 85 ps by the macro tree of each tap. The
mean arrival of a gated branch therefore ranged from 625 to 764 ps, and the
register tree of each tap sat at 516 to 605 ps, against 672 ps for the
slices' registers (slice clock pins at 430.6 ps on average, plus the mean of
the view's 194.7 to 287.8 ps of latency).

``flow/top/cts_post.tcl`` now works like the slice's, against that target:

- Every gated branch and the register tree of each tap is measured, and an
  early one gets ``BUFx2_ASAP7_75t_SL`` buffers in front of its clock gate
  or its first tree buffer, its gap rounded to whole buffers. One buffer
  takes 14.7 to 25.7 ps (16.8 ps on average) at SS, so the step is 16 ps.
- A late clock gate is hung one level higher in the tree, which removes a
  buffer delay, or takes back a delay buffer of an earlier round.
- The register-port domain is delayed to the target on the core_clk input of
  the test clock mux, so that it meets the core registers in shift.
- The rounds stop when every branch is within 8 ps of the target.

::

   Clock tree: slice clock pins at 430.6 ps on average, slice latency 194.7 to 287.8 ps, target 671.9 ps
   Clock tree: 114 branches to balance
   Clock tree: balance round 0, 106 branches delayed by 378 buffers, 2 clock gates raised
   Clock tree: balance round 1, 24 branches delayed by 24 buffers, 5 clock gates raised
   Clock tree: balance round 2, 3 branches delayed by 3 buffers, 25 clock gates raised
   Clock tree: balance round 3, 7 branches delayed by 11 buffers, 0 clock gates raised
   Clock tree: 418 delay buffers, branch means from 659.7 to 680.7 ps, 7 early and 1 late by over 8 ps

The report of ``top-clock-report`` also counted the 86 registers of the
register-port domain among the core registers, because ``all_registers
-clock core_clk`` returns the registers behind the test clock mux. It now
keeps a register only if core_clk alone reaches it, and reports the
register-port domain on its own, on reg_clk in func and on core_clk in
shift. The flow's hold margin fell from 20 to 10 ps, as in the slice.

cts-5 ran on the top-3 placement, whose chains were still stitched in bands
across the spine. Before repair, 13,845 endpoints had less than the 10 ps
margin at SS or FF: 12,844 scan inputs fed from another register, 908 data
inputs fed from a port (the fabric and memory-side input registers, whose
input delay counts from the mean clock arrival) and 91 data inputs fed from
a register. The worst scan links joined registers 100 ps apart at FF, for
example ``u_register_control.read_data[19]`` (418.1 ps) to
``read_data[30]`` (517.2 ps). The scan stitch was changed next (top-4 in the
placement record).

cts-6: the same on the top-4 placement
--------------------------------------

With the chains stitched by clock net, 1,308 endpoints were below the
margin before repair, and the repair met them:

::

   [INFO RSZ-0046] Found 1308 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4079 hold buffers.
   worst slack max 0.4
   worst slack min 9.8

The worst setup paths before repair were enables of clock gates, which are
checked at the gate's clock pin, 150 to 190 ps ahead of its registers. The
worst on cts-5 ran from ``u_memory_request.mem_req_valid`` at the east end
to the enable of ``g_column[0].u_node.u_out_gate`` at the west end
(-88.9 ps). The next were the steering register's valid bits into slices 3
and 7 (-50.5 ps). On cts-6 the repair met setup with 6 buffers and 20
resized cells.

============================  ============  ============  ===========
Figure                        cts-4         cts-5         cts-6
============================  ============  ============  ===========
placement, scan stitch        top-3, bands  top-3, bands  top-4, nets
setup WNS before repair       -42.4 ps      -88.9 ps      -144.8 ps
hold WNS before repair        -122.1 ps     -65.4 ps      -65.0 ps
hold endpoints under margin   not read      13,845        1,308
hold buffers                  16,243        14,608        4,079
setup WNS after repair        no database   +3.0 ps       +0.4 ps
hold WNS after repair         no database   -35.5 ps      +9.8 ps
time of the clock-tree step   6:35, failed  11:19         8:46
============================  ============  ============  ===========

cts-4 stopped with RSZ-0060 at a hold margin of 20 ps, cts-5 with RSZ-0064
at 10 ps, on the input registers of the fabric ports
(``g_ingress[1].u_buffer.input_flit_q[189]``). Arrivals from
``top-clock-report`` on cts-6, with placement parasitics and no derates:

==========================  ==================  ==================  ==================
Figure                      SS                  TT                  FF
==========================  ==================  ==================  ==================
top registers (18,441)      626.3 to 716.8 ps   490.9 to 565.4 ps   419.5 to 485.0 ps
slice clock pins            427.5 to 435.6 ps   not recorded        294.9 to 302.0 ps
insertion (limit 595)       723.5 ps, missed    573.3 ps, met       495.0 ps, met
skew (limit 100)            101.2 ps, missed    82.4 ps, met        75.5 ps, met
top against slice target    -2.2 ps             -12.4 ps            -19.1 ps
==========================  ==================  ==================  ==================

In cts-3 the top registers spread from 241.4 to 788.7 ps at SS. Every top
register now lies within the span of the slices' registers at SS, so the
skew is that of the slice view (93.1 ps) and of the slice pins (8.1 ps).
The balance is made at SS only, and at TT and FF the top registers sit 12
to 19 ps ahead of the slices' mean. The insertion delay misses by the length
of the trunk, as cts-3 found.

Slice pin access
----------------

The first global route of cts-6 stopped in pin access:

::

   [ERROR DRT-0073] No access point for g_slice\[4\].u_slice/core_clk (ahc_slice).
   [ERROR DRT-0073] No access point for g_slice\[0\].u_slice/core_clk (ahc_slice).

Only the clock pins of column 0 were named. A test with one slice and no
other cells gave the same error for ``core_rst_n`` when it was the only pin
connected, so the fault was not the clock pin's. The abstract from ``write_abstract_lef
-bloat_occupied_layers`` blocks M1 to M6 from y = -0.022 to 130.433 um, past
the 130.41 um outline, which covers the outer end of every pin. With the
obstruction cut back to the outline the test passed. The top now reads a
copy of the abstract (``flow/top/slice_lef.tcl``, run by ``top-synth``) with
the obstructions clipped to the outline on the layers that carry pins (M1,
M2, M3, M5, M6). M4 keeps the bloat. For cts-6 the clipped master was
swapped into the database in a scratch session, without a new placement.

Parasitics after global routing
-------------------------------

The next global route had no overflow, but the parasitics estimate that
follows it crashed:

::

   estimate_parasitics -global_routing
   Signal 11 received
    2# est::MakeWireParasitics::layerRC(int, int, sta::Scene*, odb::dbNet*, float&, float&) const
    3# est::MakeWireParasitics::makeParasiticsToPin(...)

The trunk's non-default rule named M4 to M7 only, while the trunk buffers'
pins are on M1. With the rule extended to M1, M2 and M3 at their own width
and spacing (``flow/top/clock_trunk.tcl``), the same global route and
estimate ran through, in a scratch session and then in the flow. For cts-6
the rule was extended in the database.

grt-1: global route of cts-6
----------------------------

The global route of cts-6 (``make top-grt``) had no overflow before or
after its repairs:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3268515       1093679           33.46%             0 /  0 /  0
   M3             4489966       1167502           26.00%             0 /  0 /  0
   M4             2734506        865013           31.63%             0 /  0 /  0
   M5             3314918        342433           10.33%             0 /  0 /  0
   M6             3023318        391508           12.95%             0 /  0 /  0
   M7             2653677          6449            0.24%             0 /  0 /  0
   Total         19484900       3866584           19.84%             0 /  0 /  0
   [INFO RSZ-0034] Found 795 slew violations.
   [INFO RSZ-0038] Inserted 1199 buffers in 795 nets.
   [INFO RSZ-0094] Found 175 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 313 hold buffers.
   worst slack max 0.72

Setup started the repair at -83.9 ps (``g_slice[0].u_slice/mrsp_id[9]``, the
read bus at the west end) and ended at +0.7 ps, hold at +9.2 ps, both over
SS and FF with route parasitics. The stage took 34 minutes, 18 of them in
the repair of the 795 slew violations. The placement of top-4 reused the
synthesis of top-3, whose constraints predate the 320 ps transition limit
(``3_place.sdc`` has no ``set_max_transition``), so its repair worked to
the cells' own limits only. The run with the slice's views synthesizes
again and places with the current constraints.

The congestion map of the routed spine (``pictures/top_congestion_grt_interim.png``)
matches top-3, with the two half-spine merges and the diagonal of
memory-side registers as the hot areas:

::

   Spine west quarter    mean use  50.7%,   0.8% of 89858 grid cells above 80%
   Spine second quarter  mean use  55.4%,   3.7% of 90109 grid cells above 80%
   Spine third quarter   mean use  57.6%,   8.8% of 89858 grid cells above 80%
   Spine east quarter    mean use  56.7%,   5.4% of 89858 grid cells above 80%
   Spine eastern 40%     mean use  57.5%,   7.2% of 143823 grid cells above 80%

272 pins still broke the 320 ps transition limit after the stage. Most were
scan enables: the setup repair had removed 13 buffers, one of them in the
scan_en tree, whose 93 scan enables then sat on one net at up to 590 ps. The
flow now keeps the repair from removing buffers (``SKIP_BUFFER_REMOVAL``).
The rest are on long nets that no repair reaches:

- ``test_mode`` to the slices (up to 2.46 ns), which case analysis holds
  constant in both modes, so that no repair buffers it.
- The south-edge scan and register ports in the channel mouths, up to 330 um
  from the last buffer in the spine (``scan_out[10]``, 1.26 ns), because the
  channels hold no rows for a buffer.
- A few slice inputs on the read bus (``g_slice[0].u_slice/mrsp_id[8]``,
  800 ps).

drt-1: detailed route of grt-1
------------------------------

Detailed routing of grt-1 (``make top-route``, 4 threads) left 23,030
violations after its first pass, which took 27 minutes and 11 GB:

::

   [INFO DRT-0199]   Number of violations = 23030.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Metal Spacing       34    596      0   1125      0    198      0     25      0    159      0      6
   Short                0   2722    128    724      5    261      3     37      2     48      5      5
   eolKeepOut           0   5826      0    822      0    254      0     12      0     12      0      5

The run was stopped 36 minutes in, at the start of the second pass, to keep
memory for the slice's detailed route, which needed 30 GB beside it on the
47 GB machine. It was started again, and that run too was ended with the
session, so the top has no detailed route yet.

cts-7, grt-2 and drt-2: the top-5 placement
-------------------------------------------

The tree stage of top-5 (``make top-cts``) built the same trunk and ran
the balancing of cts-6 against the new slice views:

::

   Clock tree: 3761 clock buffers and inverters swapped to SLVT
   Clock tree: slice clock pins at 526.8 ps on average, slice latency 230.1 to 311.0 ps, target 797.4 ps
   Clock tree: 758 delay buffers inserted, branch means from 789.4 to 804.0 ps, 0 early and 0 late by over 8 ps
   worst slack max -215.1
   worst slack min -80.7
   [INFO RSZ-0046] Found 1487 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5324 hold buffers.
   worst slack max 0.5
   worst slack min 9.9

Its estimate puts the slice clock pins about 95 ps later than cts-6 did
(521.2 to 535.8 ps against 427.5 to 435.6 ps at SS). The trunk buffers
stand where they stood in cts-6, and each net has the same load, but the
estimate gives every trunk stage twice the wire resistance (a driver pi
model of 6.03 ohm against 3.00 ohm on ``clock_trunk_root_net``), so each
120 um stage takes 48 ps in place of 25 ps. The trunk's non-default rule
is the only difference found: cts-6 ran on a database whose rule had been
widened by hand, and the flow's rule keeps M1 to M3 at single width. The
routed trunk runs on M4 to M7 at double width, so the extracted figures of
sign-off decide, and the arrivals below are upper estimates.

==========================  ==================  ==================  ==================
Figure (cts-7)              SS                  TT                  FF
==========================  ==================  ==================  ==================
top registers (18,441)      773.8 to 842.5 ps   614.5 to 677.1 ps   530.4 to 588.8 ps
slice clock pins            521.2 to 535.8 ps   433.3 to 447.1 ps   388.4 to 401.6 ps
insertion (limit 595)       846.8 ps, missed    703.5 ps, missed    630.3 ps, missed
skew (limit 100)            95.5 ps, met        89.0 ps, met        99.9 ps, met
top against slice target    +1.1 ps             -22.5 ps            -37.2 ps
==========================  ==================  ==================  ==================

The global route of cts-7 (grt-2, 21 minutes) had no overflow, and its
repair found 203 slew violations where grt-1 found 795:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3269210       1087103           33.25%             0 /  0 /  0
   M3             4489966       1193569           26.58%             0 /  0 /  0
   M4             2734506        857900           31.37%             0 /  0 /  0
   M5             3314926        327857            9.89%             0 /  0 /  0
   M6             3023318        402902           13.33%             0 /  0 /  0
   M7             2653677          6100            0.23%             0 /  0 /  0
   [INFO RSZ-0038] Inserted 215 buffers in 203 nets.
   [INFO RSZ-0094] Found 56 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 535 hold buffers.

After the repair, setup was +0.2 ps and hold +7.7 ps over SS and FF with
route parasitics, and 52 pins were still over a transition limit (272 after
grt-1).

Detailed routing (drt-2, 4 threads, 1 h 25 min, 13.5 GB at most) fell
from 23,649 violations after the first pass to 2,322, 1,114 and 69, and then
stayed at 6 from the eighth pass to the last:

::

   [INFO DRT-0199]   Number of violations = 6.
   Viol/Layer          M5
   Rect Only            6
   violation type: Rect Only
           srcs: net:clock_trunk_half1_2_net
           bbox = (608.4960, 204.4690) - (608.5200, 204.4960) on Layer M5

All six lie at two bends of one trunk net on the east half of the spine,
where the double-width wire on M5 meets a via and the shape is no longer a
rectangle. The antenna check found no violation.

Route repair and final report
-----------------------------

``make top-route-eco`` (``flow/top/route_eco.tcl``) reads the routed
database, collects the nets of the router's remaining violations, gives
the trunk net a copy of its rule with single width on M5, and routes it
again with ``global_route -start_incremental`` and ``detailed_route``:

::

   Route repair: 6 violations on 1 nets: clock_trunk_half1_2_net
   [INFO DRT-0199]   Number of violations = 0.

The final report (``make top-final-report``, slice views of top-5) read
setup -6.8 ps (5 endpoints) and hold -14.3 ps (82 endpoints) over SS and FF
with extracted parasitics, 88,778 standard cells in 12,754 um2, and 127 pins
over a transition limit. The GDS merged with the routed slice's GDS
(``pictures/top_layout_final.png``) went to sign-off, whose record lists the
misses.

Not run
-------

- Flat timing and the flat clock measurement on the final netlists and
  sign-off's parasitics.
- A top run built from the routed slice's own views from synthesis on.
