Top clock tree and routing
==========================

All figures here come from the interim slice views described under top-3 in
the placement record, so they are estimates. The top is not routed yet.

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

Not run
-------

A clock tree stage that completes, global and detailed routing, fill and
the GDS merge, which waits for the slice's own views and GDS.
