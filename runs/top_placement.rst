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
