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

router-1: M7 over the slices in the global router
-------------------------------------------------

The north-edge trials showed no M7 capacity over the slices, so the
memory-side bus of the ECO could reach its registers only through the
channels. The case ``tests/cases/router_block`` reproduces this in seconds.
It places a 40 x 40 um block of CLASS BLOCK, written like the slice abstract
(pins on M3 and M5 at its south edge, VDD and VSS stripes on M6, obstructions
on M1 to M6 over the whole outline), in a die 2 um wider on each side, and
routes 16 buffered nets from the south edge to M7 pins on the north edge
with ``global_route -verbose`` on M2 to M7. It then sums the router's gcell
capacity and usage over the gcells inside the block for each layer. The
router writes its blockages into the usage, so the free share is what is
neither blocked nor taken by the bus.

With the abstract as written, M7 over the block is closed and the bus
detours through the 2 um margins:

::

   M7          42366            42366     0.0%
   Router block: 0 of 16 bus nets cross the block on M7
   FAIL router block: M7 0.0% free over the block, 0 of 16 bus nets over it, M6 0.0% free

Cause
~~~~~

The router treats a BLOCK instance's obstructions by layer. When the
highest layer with obstructions lies directly below the top routing layer,
it copies that layer's obstructions onto the top routing layer (and likewise
at the bottom). The top routes M2 to M7, and the slice abstract blocks M6 to
its outline, so M7 is closed over every slice. This was read from the
disassembly of ``grt::GlobalRouter::extendObstructions`` in the installed
binary (the range is widened to the top layer only when the highest
obstruction layer plus one equals the top routing layer) and confirmed one
setting at a time in the case:

- An M6 obstruction over the south half of the block closed M7 over that
  half only (50.6% free). A 1 um square on M6 closed nothing on M7.
- With obstructions up to M5 and M6 as the top routing layer, M6 was closed.
  With obstructions up to M4 and M5 as the top layer, M5 was closed.
- Raising the top routing layer to M8 left M7 partly open. Independently of
  the copy, the layer above the highest obstruction layer of a BLOCK
  instance loses about half its capacity over it (50 to 58% in the case,
  M4 to M7). This part was not traced in the binary.
- Pins do not count. M6 power stripes with obstructions up to M5 left M7
  open.
- CLASS RING, COVER and PAD left M7 open. BLOCK BLACKBOX and BLOCK SOFT,
  placement status PLACED, FIRM, LOCKED or COVER, and ``set_macro_extension``
  0 or 2 made no difference.
- Routing obstructions of the top (``dbObstruction``) on M1 to M6 over the
  block leave M7 open, because the copy applies to instance obstructions
  only.

The capacity table of the north-2 trial also lists "every obstruction of
the slice removed" without effect. The master of a loaded database cannot be
edited: ``odb::dbBox_destroy`` on a master's obstruction returns without
error and leaves the obstruction in place (checked in the case: M1 to M6
before and after). If that row was made this way, it did not remove
anything. The case shows that an abstract without obstructions leaves every
layer open.

Fix
~~~

The top reads a copy of the slice abstract without its M6 obstruction and
blocks M6 over each slice with a routing keep-out of its own, which the
router does not copy. ``flow/top/slice_lef.tcl`` takes the layers to leave
out after its two paths. Without them its output is unchanged (checked: the
copy of ``ahc_slice_abstract.lef`` is byte-identical to the current
``build/slice/ahc_slice.lef``), so the slice's hand-off LEF keeps M6.

The top flow makes the copy with ``M6`` left out (the recipe of
``$(TOP_WORK)/ahc_slice.lef`` in ``flow/top/top.mk``), and
``flow/top/keepouts.tcl`` puts an M6 keep-out over the bounding box of every
``ahc_slice`` instance, with ``setExceptPGNetsObstruction`` like the M7 one.
It runs after the grid is built, so the M6 to M7 vias onto the slice's
power stripes are in place.

Every top database from ``top-floorplan`` on must then be rebuilt, because
each one carries the slice master that it was built with. An ECO on a base
routed with the old copy keeps M7 closed. For that case the only remedy
found is a top routing layer of M8 with ``set_global_routing_layer_adjustment
M8 1.0``, which leaves about 45% of M7 over the slices (row below).

Results
~~~~~~~

Free share of each layer over the block after global routing (capacity that
is neither blocked nor used by the bus). The case rows come from
``make router-block-case`` and ``make router-block-selftest``. The slice rows
place the routed slice's abstract (``build/slice/ahc_slice.lef``,
195.804 x 130.41 um) in a 200 x 200 um die with 64 crossing nets, in a
scratch copy of the case.

==============================================================  ========  ========  ================
Input                                                           M6 free   M7 free   Bus nets on M7
==============================================================  ========  ========  ================
case, abstract as written, M2 to M7                             0.0%      0.0%      0 of 16
case, top copy without M6 obstruction, M6 keep-out              0.0%      97.4%     16 of 16
case, top copy without M6 obstruction, no keep-out              34.5%     97.4%     16 of 16
slice abstract as handed off, M2 to M7                          0.0%      0.0%      0 of 64
slice abstract as handed off, M2 to M8, M8 adjustment 1.0       0.0%      42.8%     64 of 64
slice, top copy (``slice_lef.tcl ... M6``), M6 keep-out         0.0%      97.9%     64 of 64
==============================================================  ========  ========  ================

With the fix, the M7 usage over the case block is 1,104, which is exactly
16 nets across its 69 rows of gcells, so none of it is blockage. The
router's own resource table for the whole die shows the same:

::

   as written:  M7         Vertical        75129         75129          0.00%
   fixed:       M7         Vertical       119712        119712          0.00%

In a scratch detailed route of the fixed case (64 nets, the same abstract
layers), ``detailed_route`` finished with 0 violations and every net had an
M7 wire across the block.

``make router-block-case`` fails when M7 over the block is below 80% free,
when a bus net does not cross the block on M7, or when M6 over the block is
1% free or more. With the layers to leave out set empty
(``ROUTER_BLOCK_OPEN_LAYERS=``) it failed as shown above (exit 2).
``router-block-selftest`` requires that failure on the abstract as written.

Not run
~~~~~~~

The top itself was not rebuilt or routed with the fix, and no top database
was at hand. The north-edge overflow with M7 open over the slices is
therefore still unknown. The M7 power straps over the slices (about a tenth
of M7) and the top's 15% M7 adjustment will reduce what the case shows.
Detailed routing of the top, DRC and LVS with the M6 keep-out in place of
the abstract's M6 obstruction, the CI floorplan check and the CUGR router
(``-use_cugr``) were not run. The cause of the partial loss on the layer
above a block's highest obstruction layer was not found.

trunk-1: sizing of the clock trunk
----------------------------------

The trunk of cts-3 to cts-7 brought the slice clock pins to 427.5 to
435.6 ps at SS (cts-6, placement parasitics), against the 330 ps share of the
clocking budget, because the farthest slice clock pin is now about 990 um of
trunk from the pin. Its ``BUFx16f_ASAP7_75t_SL`` buffers stood 120 um apart
on a rule of five or two times the minimum width and twice the minimum
spacing on M4 to M7.

The cause found in trunk-1 is that the kit's extraction rules hold one width
per layer. A scratch test in ``openroad`` read 100 um wires at 1, 2, 5 and 9
times the minimum width on M4 to M7 and ran ``extract_parasitics`` with the
platform's ``rcx_patterns.rules``:

::

   n1_M4_1_iso            R 1804.0829 C 6.8044
   n7_M4_9_iso            R 1807.5459 C 6.8172
   n17_M6_1_iso           R 1188.3302 C 9.5931
   n23_M6_9_iso           R 1191.3713 C 9.5385

The wide rule thus bought no resistance at sign-off, and twice the minimum
spacing still left each wire coupled to its neighbours. The fix keeps the
trunk at minimum width and sets four times the minimum spacing on M4 to M7,
where the rules give no coupling. ``BUFx12f_ASAP7_75t_SL`` buffers are placed
at most 160 um apart. ``flow/top/trunk_sizing.py`` derives the design from the
rules, the technology LEF, the deck's width rules and the SLVT SS Liberty:

::

   Chosen: BUFx12f_ASAP7_75t_SL at most 160 um apart, minimum width, spacing 4x the minimum on M4 to M7
     M6: R 1860 ohm, C 12.59 fF + pin 2.34 fF; gate 26.4 ps + 0.38 x 1860 x 12.59 + 0.69 x 1860 x 2.34 = 11.9 ps; 24.5 ps per 100 um, input slew 40.7 ps
   Outline 808.24 x 404.00 um, spine 141.48 um, column pitch 203.472 um, 16 trunk buffers
     arrival at every slice clock pin 321.4 ps, 32.8 ps per 100 um      (M6 and M7)
     arrival at every slice clock pin 386.9 ps, 39.4 ps per 100 um      (M4 and M5)

``tests/cases/trunk/trunk_chain.tcl`` times a chain of ten repeaters in
``sta`` with a distributed RC for each wire. It passed on the chosen design
and failed on the old one (``BUFx16f`` 120 um apart, M4 at twice the minimum
spacing), which was given as a bad input:

::

   Trunk chain: fall edge, u4/A to u8/A 148.1 ps over 626.4 um, 23.65 ps per 100 um, input slew up to 44.3 ps
   PASS trunk chain: 23.65 ps per 100 um (at most 33.0), slew 45.3 ps (at most 50.0)
   Trunk chain: fall edge, u4/A to u8/A 190.8 ps over 480.0 um, 39.75 ps per 100 um, input slew up to 58.9 ps
   FAIL trunk chain: 39.75 ps per 100 um (at most 33.0), slew 59.4 ps (at most 50.0)

The chosen buffers on M4 at four times the minimum spacing also failed
(30.67 ps per 100 um with 68.4 ps slews).

==============================  ==========================  ==========================
Figure at SS                    before                      after (trunk-1)
==============================  ==========================  ==========================
repeater, spacing               ``BUFx16f``, 120 um         ``BUFx12f``, at most 160 um
wire rule on M4 to M7           5x or 2x width, 2x space    1x width, 4x space
chain, ps per 100 um (sta)      39.75 (on M4)               23.65 (on M6)
slew at a repeater input        59.4 ps                     45.3 ps
pin to slice clock pins         427.5 to 435.6 ps (cts-6)   321.4 ps (estimate)
==============================  ==========================  ==========================

The before column mixes a chain timed in trunk-1 with cts-6's placement
estimate on the older outline. The after figure is the script's estimate, not
a measurement.

Not run or not checked:

- No top database was built with the new trunk, so no tree, route,
  extraction or sign-off figure exists for it.
- The router is not yet held to M6 and M7 for the trunk. This OpenROAD sets
  layer ranges for the whole block only (``set_routing_layers -signal`` and
  ``-clock``), and ``dbNet`` has no layer range. The choices are a clock
  range of M6 to M7 for every clock net, which moves the trees below the taps
  too, or a trunk routed by script before global routing. On M4 and M5 the
  trunk misses the share (386.9 ps).
- The flow's estimates before extraction use ``set_wire_rc -clock -layer
  M5`` and the platform's correlated layer values (0.15 to 0.19 fF/um), about
  twice the extracted capacitance of the spaced trunk, so they will read the
  trunk slower than sign-off does.
- The width test was a scratch session and is not committed. The script's
  capacitance at four times the spacing assumes metal on both neighbouring
  layers and takes the largest ground value of the rules past the coupling
  range.
- The slice clock pin load (11.61 fF) comes from the current slice view,
  which has the 195.804 x 130.41 um outline.

north-3: the moved bus over the opened slices
---------------------------------------------

The trial of north-2 ran again (``make top-route-north``) on the early top
(top-early-1), placed at commit a186bf3 with the new top RTL on slice-9's
tree-stage views (``make slice-early-views``), whose copy of the slice
abstract leaves out M6 and whose floorplan blocks M6 over each slice
(router-1). The 1,157 memory-side pins moved to M7 tracks on the eastern
40% of the north edge, the port buffers under them, and the M7 keep-out
over the north-east slices was opened, as in north-2.

::

   Pins: 1157 memory-side pins on the north edge from 484.94 to 807.18 um on M7
   Port buffers moved under the north pins: 1151
   M5             3247721        348901           10.74%             0 /  0 /  0
   M6             3010526        487324           16.19%             0 /  0 /  0
   M7             6450807        246135            3.82%             0 /  0 /  0
   Total         22943521       4377936           19.08%             0 /  0 /  0

==================  ===========================  ===========================
Figure              north-2 (top-5, old copy)    north-3 (top-early-1)
==================  ===========================  ===========================
M7 resource         2,697,598                    6,450,807
M7 demand           75,076                       246,135
Total overflow      153,396                      0
Wire length         2,699,997 um (north-1)       2,645,502 um
==================  ===========================  ===========================

The bus now comes down on M7 over the north-east slices, and the global
route has no overflow (``pictures/top_congestion_north3.png``). The
memory-side registers stayed where the base placed them. This is a global
route only, on a top built from early slice views; a detailed route of the
moved bus, its timing and the ECO revision itself were not run.

top-early-1: the sized trunk on early slice views
-------------------------------------------------

The top was placed and given its clock tree in ``build/top_early`` from the
top RTL of commit 9a13c41 and slice-9's tree-stage views (``make
slice-early-views``: LEF and Liberty from the slice's clock-tree database
with placement parasitics), with the sized trunk (trunk-1) and clock nets on
M5 to M7 (commit a186bf3). The slice outline is that of the new limits, so
the top is 808.22 x 404.19 um.

The first two tree runs stopped. The tree builder's clock-net repair took
the trunk's nets too and inserted buffers on them, and with the trunk held
from repair it stopped on the held nets:

::

   [WARNING ODB-1202] InsertBufferBeforeLoads: Target net 'clock_trunk_centre_2_net' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net clock_trunk_centre_2_net

The repair is now left off, and the trunk's nets are held from repair. The
tree stage then gave, by the flow's estimate (clock wires on M5 with the
platform's per-unit values, placement parasitics, no derates):

=========  ====================  ==============  ===============  ===========
Corner     Slice clock pins      Insertion       Skew             Top against
                                                                  slices
=========  ====================  ==============  ===============  ===========
SS         485.4 to 492.6 ps     805.9 ps        112.2 ps         +1.0 ps
TT         401.4 to 408.2 ps     657.8 ps        89.2 ps          -24.2 ps
FF         359.3 to 365.9 ps     592.6 ps        99.0 ps          -40.1 ps
=========  ====================  ==============  ===============  ===========

The last column is the top's registers against the slice clock pins plus the
slices' mean latency. The trunk reads 485 to 493 ps here against the 321.4 ps
of its sizing, because the estimate gives every clock wire M5's resistance
and a capacitance about twice what the extraction rules give a wire at four
times the minimum spacing (trunk-1). Which figure holds is decided only by
a routed and extracted trunk, which this run did not reach. The slice
latency in these views (up to 290.8 ps at SS) also comes from the early
views and counts the estimate.

The global route of this tree did not converge: after 50 extra iterations
over about 40 minutes it was stopped, and it had taken the spacing rule off
a trunk net to a slice clock pin:

::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clock_trunk_slices3_1_net

This agrees with the finding of the clock redesign review that four times
the minimum spacing cannot be kept at a slice clock pin whose neighbouring
pin sites are used. Where else the route overflowed was not read. The
trunk's spacing at the slice pins and the clock layer range are the next
work on the top; no detailed route, extraction or flat measurement was made.

top-6: the top on slice-11's routed views
-----------------------------------------

The top was built in ``build/top`` from the top RTL of commit 9a13c41 on
slice-11's views: synthesis, floorplan and placement on the views written
from the routed slice before its ECO (the abstract is the same as after
it), the tree stage and global route on their timing views, and the ECO
stages on the final views. Placement gave 67,710 cells (18,401 scan flops,
110 clock gates) at 10.0% of the spine rows, with setup -97.7 ps by the
ideal clock (a steering path of six placement buffers to slice 7, which the
tree's balancing and the repair after it take up) and hold +35.8 ps.

The first tree run stopped in its hook, because the slice view's path
reached the hook only when given on make's command line; the flow now
exports it. The tree stage then gave, by the flow's estimate (clock wires on
M5 with the platform's values, placement parasitics):

=========  ====================  ==============  ===============  ===========
Corner     Slice clock pins      Insertion       Skew             Top against
                                                                  slices
=========  ====================  ==============  ===============  ===========
SS         485.3 to 491.6 ps     761.5 ps        130.7 ps         -1.6 ps
TT         401.4 to 407.3 ps     617.4 ps        109.6 ps         -13.1 ps
FF         359.3 to 365.0 ps     541.9 ps        99.0 ps          -20.2 ps
=========  ====================  ==============  ===============  ===========

The balancing took 8 rounds and 293 delay buffers, and 61 branches stay
more than 8 ps off the 694.6 ps target. As in top-early-1 the trunk reads
about 490 ps here against the 321.4 ps of its sizing, because the estimate
gives every clock wire M5's resistance; only the extracted trunk decides.

The global route did not converge twice, for two causes found in its
congestion reports:

::

   srcs: net:clock_balance_net53514      (GRT-0273: NDR disabled, trial route)
   srcs: net:g_column\[2\].u_node.north_valid net:clock_trunk_slices2_1_net
   comment: capacity:4 usage:301 overflow:297
   bbox = (500.4600, 272.4600) - (501.0300, 273.0300) on Layer -

A balance buffer in front of a tap's load copied the tap net's wire rule
onto 51 new nets, and the router could not keep the rule on one of them.
The tree hook now takes the rule off every net outside the trunk. Then the
route still overflowed at the clock pins of the north slices in columns 2
and 3, whose pin cells have no capacity: the slices block M1 to M6 there,
and the M7 keep-out kept for the ECO revision's bus started at the slices'
edge. The routing hook now starts that keep-out six rows (1.62 um) above
the edge. The global route then converged in 49 seconds with no overflow,
and its repair left setup +0.46 ps and no negative hold slack (19.5 min
for the stage).

The detailed route of top-6 ended with no violations after 5 passes
(22,457 after the first) in 30.2 minutes at 12 threads and 14.3 GB. The
route repair found nothing to repair. The sign-off ECO then ran in two
sessions on the extracted route: the shift session found hold -22.3 ps on
151 endpoints and inserted 17 hold buffers (+10.0 ps after), and the func
session found setup +33.7 ps and hold +10.0 ps, with 158 pins over the
transition limit. ``repair_design`` took 100 of them, and 58 were left:

::

   scan_out[47]     320.00  884.38 -564.38 (VIOLATED)
   csr_rdata[26]    320.00  497.72 -177.72 (VIOLATED)
   wire60318/A      320.00  359.06  -39.06 (VIOLATED)

Each is a long routed wire behind a single driver, from the spine down a
south channel to a port, or a register behind a heavy load, which the
repair's own wire estimate does not see. The ECO now finds them with the
extracted parasitics (300 ps at SS) and puts a BUFx4 repeater every 90 um
along the wire, one beside each port and one beside each register. On
top-6 that step placed 77 repeaters on 88 slow loads and left 18 pins on 6
register nets, for which the step beside the register was then added. That
last run, its detailed route and the final stages were not finished in this
session.
