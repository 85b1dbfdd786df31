Top placement
=============

top-1: the spine with a stand-in slice abstract
-----------------------------------------------

The top was synthesized with the slice as a black box and placed on the
planned 585 x 292 um outline, with eight slice instances from a stand-in
abstract at the planned slice outline (139 x 91 um, pins on one long edge),
the south row R0 and the north row mirrored. All top logic sits in the
110 um spine.

::

   Cells: 63034 standard cells, 18527 flops (18527 scan), 110 clock gates,
          11302 buffers, 5410 taps and end caps, 8 slices
   Area: 10680 um2 of standard cells in 63171 um2 of spine rows, 16.9% utilization
   Threshold voltage: LVT 47.1%, RVT 51.2%, SLVT 1.7% of cells
   worst slack max 118.1
   worst slack min 35.9

The worst setup path is the response merge's pop decision from the east half
node (``g_half[1].u_half.candidate_valid``) to the west end and back into the
other half node's grant register, the one combinational crossing of the
spine that the 8-cycle hit relies on.

The top's own cells are about 2.4 times the planned 16,000 after synthesis
(38,949) and 3.9 times after placement with buffers and taps. The flops are
set by the buffers that the credit loops need: about 5,700 in the response
merge inputs, 6,900 in the write merge chain and 4,100 in the fabric
ingress and steering.

Trial global route, with the stock layer adjustments:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1816822        586829           32.30%             0 /  0 /  0
   M3             2553232        796890           31.21%             0 /  0 /  0
   M4             1554095        722294           46.48%             0 /  0 /  0
   M5             1890713        339275           17.94%             0 /  0 /  0
   M6             1721071        425761           24.74%             0 /  0 /  0
   M7             1502106          5145            0.34%             0 /  0 /  0
   Total         11038039       2876194           26.06%             0 /  0 /  0

There is no overflow. The congestion map (``pictures/top_congestion.png``)
shows the spine at 60 to 90% along the request buses in the west half and
along the diagonal of memory-side registers in the east half, which are
spread in pin order toward the east edge.

top-2: layer adjustments from the congestion map
------------------------------------------------

With the stock adjustment of 0.25 on every layer, M4 carried three times the
demand of M6 in the spine. The adjustments were set from the map to 0.30 on
M2, 0.25 on M3, 0.35 on M4, 0.20 on M5, 0.10 on M6 and 0.15 on M7, which
moved about 160,000 units of demand from M4 to M6 with no overflow.

==========================  ===========  ===========
Figure                      top-1        top-2
==========================  ===========  ===========
placed cells                63,034       63,127
WNS at SS (func)            +118.1 ps    +147.4 ps
hold at SS (ideal clock)    +35.9 ps     +36.0 ps
WNS at SS (shift)           +421.1 ps    +511 ps
global-route overflow       0            0
==========================  ===========  ===========

By quarter of the spine from west to east, the mean use of the routing
resources was 57, 62, 66 and 64%, and 4, 9, 17 and 15% of the grid cells
were above 80%. The worst functional path moved to the steering register's
flit bus (``u_steering.steer_flit``), which fans out to all eight slices.

Not run: the top with the slice's own abstract, which is 195.8 x 130.4 um
and needs a larger outline; the clock trunk; routing; the trial route with
the memory bus moved to the north edge.

Pictures: ``pictures/top_placed.png``, ``pictures/top_congestion.png``.

top-3: the outline of the real slice
------------------------------------

The slice is 195.804 x 130.41 um (3,626 sites by 483 rows), 41% more area
than the planned 139 x 91 um, so the top was sized again from the slice
abstract. Four columns stand at a pitch of 205.632 um, the nearest multiple
of 0.432 um to a 10 um channel, so that the slices' M3 and M5 pins land on
the top's tracks. The spine takes what a 2:1 outline leaves, in whole rows.

==========================  ==================  ==================
Figure                      top-2               top-3
==========================  ==================  ==================
die                         590.7 x 296.3 um    817.02 x 408.51 um
slice                       139 x 91 um         195.804 x 130.41 um
column pitch, channel       149, 10 um          205.632, 9.828 um
spine height                110 um              143.37 um (531 rows)
spine rows                  63,171 um2          114,761 um2
M4 and M6 tracks in spine   4,009               5,227
==========================  ==================  ==================

The slices stand at x = 2.160, 207.792, 413.424 and 619.056 um, the south
row R0 at y = 2.16 um and the north row MX at y = 275.94 um. The pins keep
their edges: 584 fabric pins on the west edge and 1,157 memory-side pins on
the east edge, both from y = 134.57 to 274.0 um on M4 and M6, and the south
pins in the mouths of the three channels.

The slice views were interim ones. The abstract was written from the
earlier slice floorplan by ``write_abstract_lef``, with the final outline
and pins. The timing model was written by ``write_timing_model`` from that
slice's trial clock tree, because a model of the placed slice with its
ideal clock gave the clock pin the whole unbuffered clock net: 2,387 fF and
a latency of 0 to 767 ps. With the tree the clock pin is 10.8 fF and the
latency 194.7 to 287.8 ps at SS. Every figure below is an estimate from
these views.

::

   Cells: 67570 standard cells, 18527 flops (18527 scan), 110 clock gates,
          15687 buffers, 9446 taps and end caps, 8 slices
   Area: 11201 um2 of standard cells in 114761 um2 of spine rows, 9.8% utilization
   Threshold voltage: LVT 49.9%, RVT 48.4%, SLVT 1.7% of cells
   worst slack max -170.5
   tns max -191.3
   worst slack min 35.9

==========================  ===========  ===========
Figure (SS, ideal clock)    top-2        top-3
==========================  ===========  ===========
placed cells                63,127       67,570
WNS (func)                  +147.4 ps    -170.5 ps
TNS (func)                  0.0 ns       -0.19 ns
hold                        +36.0 ps     +35.9 ps
WNS (shift)                 +511 ps      -78.2 ps
global-route overflow       0            0
global placement time       3:50         32:54
==========================  ===========  ===========

Both failing paths are unbuffered nets, not logic. In func, ``scan_in[56]``
runs from the south edge at the mouth of channel 1 to the scan input of
slice 7 in the north-east corner on one 123 fF net, which takes 980 ps and
arrives with a 2.96 ns transition. The repair left it alone because the
slice's timing view gives its input pins no transition limit. In shift,
``scan_out[70]`` misses by 78.2 ps on the same kind of net. The constraints
now set a 320 ps limit on every pin, and the flow reads them again before
global routing, so the repair after global routing buffers these nets. That
has not been run on a placed database yet. The next paths are the steering
bus to slice 7 (``req1_valid``, +35.3 ps), which crosses about 700 um of
spine, and the column 0 write node (+40.8 ps).

Global placement took 33 minutes, against 4 for top-2, in routability
iterations that reverted to their snapshot each time (GPL-0087).

The trial global route on the placed database had no overflow. The spine
has 30% more horizontal tracks than at 110 um, and its use fell:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             3267164       1039963           31.83%             0 /  0 /  0
   M3             4489966       1155916           25.74%             0 /  0 /  0
   M4             2734506        858820           31.41%             0 /  0 /  0
   M5             3314918        311606            9.40%             0 /  0 /  0
   M6             3021944        364340           12.06%             0 /  0 /  0
   M7             2653677          7661            0.29%             0 /  0 /  0
   Total         19482175       3738306           19.19%             0 /  0 /  0

===========================  ===============  ===============
Spine section                top-2            top-3
===========================  ===============  ===============
west quarter                 57%, 4% > 80%    50%, 0.7% > 80%
second quarter               62%, 9% > 80%    55%, 2.9% > 80%
third quarter                66%, 17% > 80%   57%, 8.2% > 80%
east quarter                 64%, 15% > 80%   57%, 5.4% > 80%
eastern 40% of the outline   66%, 19% > 80%   57%, 7.3% > 80%
===========================  ===============  ===============

The figures are the mean use of the spine's grid cells and the share above
80%, from the congestion map. The map (``pictures/top_congestion_full_slice.png``)
shows the diagonal of memory-side registers in the east half and the two
half-spine response merges as the hot areas. M4 still carries about 2.4
times the demand of M6, so the adjustments of top-2 stand.

Not run: placement again with the transition limit, and flat timing.

top-4: scan chains stitched by clock net
----------------------------------------

The clock-tree runs on top-3 (``top_route.rst``) showed that the scan links
between registers of different gated branches made most of the hold
endpoints. Each chain still takes one seventh of the spine by x, but the
stitch (``flow/top/scan_stitch.tcl``) now orders the flops of its region by
clock net first, the nets in two columns down the west half and up the east
half, and by place within each net. A chain then changes branch only where
it moves from one clock net to the next. The seven core regions held 9 to
43 clock nets:

::

   Scan chain region: 20 clock nets, 2634 units
   Scan chain region: 43 clock nets, 2634 units
   Scan chain region: 9 clock nets, 2635 units
   Scan chain 70: 2635 flops from g_column\[3\].u_node.u_north_fifo.g_entry\[0\].entry_q\[315\]$_DFF_P_ to u_memory_return.return_id_q\[8\]$_DFF_P_

Placement was run again from the placed I/O (``3_3_place_gp`` on) in
``build/top_interim`` with the same interim views. The chain order does not
change the placement targets:

==========================  ===========  ===========
Figure (SS, ideal clock)    top-3        top-4
==========================  ===========  ===========
placed cells                67,570       67,581
WNS (func)                  -170.5 ps    -170.5 ps
TNS (func)                  -0.19 ns     -0.19 ns
hold                        +35.9 ps     +35.9 ps
global placement time       32:54        28:06
==========================  ===========  ===========

The worst path is still ``scan_in[56]`` to slice 7, which the repair after
global routing buffers.

The clock-tree stage now starts from the repaired placement
(``3_6_place_repair_timing``). The stock stage reads ``3_place.odb``, the copy
made before the repair, so ``top-place`` copies the repaired database over
it.

The placement picture of ``top-report`` showed no standard cells. At 2,400
pixels across 817 um a row is 0.8 pixel tall, against 1.1 pixels at the
591 um outline of top-1, whose picture showed them, so the GUI appears to
leave out cells below a pixel. The report now writes the boxes of the
placement and draws them with the slice's picture script
(``pictures/top_placement_interim.png``, flops dark blue, other logic light
blue, buffers green, clock gates orange).


top-5: placement with the routed slice's floorplan and tree
-----------------------------------------------------------

top-5 synthesizes the top again with the current constraints, whose 320 ps
transition limit top-4 did not have, and places it against views of the
slice-7 build. The LEF is the abstract of slice-7's floorplan and equals
the interim one in every pin (only some 18 nm rectangles on the east edge
differ). The timing views come from slice-7's global-route database with
placement parasitics, one corner per session and without a driving cell on
the clock port (``make top-slice-views TOP_VIEWS=build/top_views7``). The
slice views of the routed slice were not ready when the top had to start,
so the figures of top-5 and the runs built on it are estimates until
sign-off reads the routed slice's own views.

==========================  ===========  ===========
Figure (SS, ideal clock)    top-4        top-5
==========================  ===========  ===========
placed cells                67,581       68,393
buffers                     not read     16,510
WNS (func)                  -170.5 ps    +6.9 ps
TNS (func)                  -0.19 ns     0.0 ns
hold                        +35.9 ps     +35.8 ps
standard-cell area          11,203 um2   11,275 um2
SLVT share                  not read     1.5%
==========================  ===========  ===========

The unbuffered scan nets of top-4 are gone, because the repair now works to
the 320 ps limit. Placement took 24 minutes on 4 threads
(``pictures/top_placement_top5.png``).
