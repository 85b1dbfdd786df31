trunk-2 to trunk-8: the routed trunk against its 330 ps share
=============================================================

The trunk must bring ``core_clk`` to every slice clock pin in at most 330 ps
at SS, with at most 50 ps of slew at every repeater input that it drives.
Release-5's routed top missed both. These runs found why and built a trunk
that meets both when routed alone. Every figure below is the rising edge at
SS without derates, timed by ``flow/top/trunk_report.tcl`` (``make
top-trunk-report``) in a session with the SS cells of every threshold
voltage and the slice's slow view (``build/slice/ahc_slice_slow.lib``) as
the only corner, and ``constraints/ahc_cluster.sdc`` in func, which drives
the pin from ``BUFx4_ASAP7_75t_R`` with 10 fF.

trunk-2: release-5 as routed
----------------------------

trunk-2 read release-5's ``repaired.odb`` with ``reports/eco/routed.spef``
(commit c36db89). A second extraction with the platform's via resistances
gave the same figures to 0.1 ps, and the balance stage's database
(``hold_route.odb`` and its SPEF) gave 327.4 to 339.6 ps.

::

   Trunk: core_clk input transition 98.4 ps rise
   Trunk: slice clock pins at 327.6 to 339.9 ps rise at SS, share 330 ps
   Trunk: 11 repeater inputs over 50 ps
   Trunk: 7 buffer nets with more than 5.0 um below M6
   Error: trunk_report.tcl, 315 trunk_report.tcl: the trunk misses its share (latest 339.9 ps, 11 slews over 50 ps, 7 nets below M6)

The balance stage's log reads the slice clock pins at 343.9 to 356.6 ps,
because that session keeps the constraints' 5% late derate
(339.6 x 1.05 = 356.6). Without derates, as the clock budget counts, the
trunk is 9.9 ps over its share. Each stage to its latest load:

=============  =====  ===================  =====  =====  =======  =====  =====  =======  =====
Driver         um     Layers (um)          R      C      Slew in  Gate   Wire   Arrival  Slew
=============  =====  ===================  =====  =====  =======  =====  =====  =======  =====
port driver    135.0  M7 132               1824   11.36  98.4     --     53.4   53.4     105.6
``root``       156.7  M6 156               2030   17.63  105.6    26.8   19.6   99.8     67.2
``centre_1``   158.2  M6 156               2056   20.13  67.2     24.0   24.7   148.5    82.4
``centre_2``   156.1  M5 68, M6 87         2500   16.10  82.4     24.7   18.8   192.0    63.7
``centre_3``   203.9  M6 203               2665   20.49  63.7     27.1   10.1   229.3    43.8
``half0_1``    106.1  M6 105               1473   11.00  43.8     21.1   10.0   260.4    36.7
``half0_2``    207.2  M4 13, M5 3, M6 191  4142   21.42  36.7     23.8   21.7   305.9    74.4
``slices1_1``  142.2  M5 142               2768   12.85  74.4     25.9   8.0    339.9    34.9
=============  =====  ===================  =====  =====  =======  =====  =====  =======  =====

R is in ohm and C in fF (the SPEF's total, coupling included), times in
ps. The sizing script's stages (slower edge, 5 ps at the pin, slice-11's
pin load) against the arrivals at each stage's latest load:

==========================  ======  =========
Arrival at                  Sizing  trunk-2
==========================  ======  =========
root input                  66.3    53.4
``centre_1`` input          106.8   99.8
``centre_2`` input          145.3   148.5
``centre_3`` input          183.9   192.0
first half buffer input     218.4   229.3
second half buffer input    246.5   260.4
tap and slice buffers       280.7   305.9
slice clock pins            309.9   339.9
==========================  ======  =========

The time is lost in four places:

- The spine run lies under an M8 strap. Its buffers stand at y 202.0 um
  and its wire at 202.32 um, under the VDD strap at 200.96 to 202.56 um,
  where the grid's M5 to M8 via stacks leave M6 pads every 5.4 um. The
  detailed router took each half net under every pad through M5 and M4: 98
  and 122 vias, 3,833 and 4,142 ohm against about 2,460 for the wire
  alone. Their far loads (the tap and slice buffers of columns 1 and 2) see
  64.6 to 74.4 ps. The run to the centre has its buffers under the VSS
  strap at 132.96 to 134.56 um and its wire 1 um below it, without such
  dips.
- The extracted trunk wire on M6 carries 0.095 to 0.10 fF/um to ground and
  up to 7 fF of coupling (``centre_1``), 0.10 to 0.127 fF/um in all,
  against the sizing's 0.080 at four times the minimum spacing. With it the
  156 um pieces to the centre reach 63.7 to 82.4 ps of slew.
- The vertical runs take M5: all four slice nets (142 um each, about
  2,770 ohm against 1,780 on M7) and 68 um of ``centre_2``.
- The port's driver sets 98.4 ps at the pin and 105.6 ps at the root's
  input. The root's own stage is not slower for it (26.8 ps against the
  sizing's 28.7 ps), and the arrival at the root's input, 53.4 ps, is below
  the sizing's 66.3 ps, so the input transition does not explain the miss.

trunk-3 to trunk-6: the trunk routed alone
------------------------------------------

``flow/top/trunk_trial.tcl`` (``make top-trunk-trial``) builds the trunk
with the flow's ``clock_trunk.tcl`` on release-5's ``placed.odb``, legalizes
it, removes every other cell except the slices, routes the trunk nets alone
(global route, then detailed route with 0 violations) and extracts them with
``flow/common/extract.tcl``. trunk-3 instead kept release-5's trunk from
``cts.odb``. With no signal neighbours these wires see only the grid and the
slices, so their capacitance is a lower bound: 0.094 fF/um on M6 and
0.098 fF/um on M7. In these sessions the global router did not see the
trunk as a clock net, and the port net took M5 (139.9 um, 2,801 ohm,
against M7 on release-5), which costs the trials about 1 ps at the root's
input.

=======  ===========================================  ===============  ===========  =========
Run      Trunk                                        Slice pins (ps)  Worst slew   Inputs
                                                                       (ps)         over 50
=======  ===========================================  ===============  ===========  =========
trunk-2  release-5, routed with the whole top         327.6 to 339.9   82.4         11 of 15
trunk-3  release-5's buffers, guides on M6 and M7     302.4 to 315.0   72.0         7 of 15
trunk-4  runs between M8 straps, guides, 160 um step  305.0 to 309.7   56.1         9 of 15
trunk-5  as trunk-4, one buffer per branch            300.1 to 305.1   67.3         4 of 17
trunk-6  as trunk-5, 120 um step                      306.3 to 311.3   47.3         0 of 17
=======  ===========================================  ===============  ===========  =========

The guides of trunk-3 moved the slice nets to M7 (1,916 ohm), but the half
nets still dipped under the pads (100 and 114 vias). Moving the runs to the
middle of the 6 um gaps (y 140.76 and 205.56 um, trunk-4) removed the dips
(21 and 27 vias) and brought the slice pins within 4.7 ps of each other. In
trunk-4 and trunk-5 the pieces of about 155 um to the centre still reached
52.5 to 56.1 ps, and in trunk-5 the two branch buffers at the centre,
driven over a whole piece, 67.3 ps. With the 120 um step the run to the
centre has four pieces of about 116 um, and trunk-6's stages are:

=============  =====  ============  =====  =====  =======  =====  =====  =======  =====
Driver         um     Layers (um)   R      C      Slew in  Gate   Wire   Arrival  Slew
=============  =====  ============  =====  =====  =======  =====  =====  =======  =====
port driver    142.3  M5 140        2801   9.60   91.9     --     54.5   54.5     106.0
``root``       115.8  M6 114        1543   10.89  106.0    25.9   10.0   90.4     37.5
``centre_1``   115.6  M6 115        1534   10.89  37.5     20.8   9.7    121.0    35.4
``centre_2``   115.9  M6 116        1534   10.94  35.4     20.6   9.7    151.2    35.5
``centre_3``   115.5  M6 50, M7 64  1632   11.63  35.5     20.3   13.5   185.0    47.3
``half0_0``    105.0  M6 104        1408   9.91   47.3     21.7   8.5    215.2    32.0
``half0_1``    105.1  M6 105        1442   10.45  32.0     19.6   12.7   247.4    44.6
``column1``    101.5  M6 101        1403   10.08  44.6     21.1   12.1   280.6    43.3
``slices1_1``  142.2  M7 141        1916   14.00  43.3     23.9   6.8    311.3    32.4
=============  =====  ============  =====  =====  =======  =====  =====  =======  =====

Fix
---

Commit 341c73f puts trunk-6 into the flow. ``clock_trunk.tcl`` finds the
core grid's M8 straps by query and places both horizontal runs in the
middle of the nearest gap of at least 3 um, gives every branch point one
buffer for each branch (``clock_trunk_half0_0``, ``clock_trunk_column1`` and
so on, 19 buffers in all), and ``TOP_TRUNK_STEP`` is 120.
``flow/top/trunk_guides.tcl``, the global route's ``POST_GLOBAL_ROUTE_TCL``,
writes each trunk net's guides again as a run on M6 along its driver's row,
runs on M7 in each load's column, and a stack from the pin's layer to M7 at
every pin. The port net keeps the global router's guides.

trunk-7: the trunk of the flow's tree stage
-------------------------------------------

trunk-7 ran ``make top-cts`` (commit bb78234) in a build folder holding
copies of release-5's placed top (``3_place.odb`` and its constraints), the
slice views and the synthesis objects. The trunk script placed 19 buffers
with its runs at 140.62 and 205.43 um, the tree builder built the trees
below the taps in 34 s, and the stage took 8 min 47 s. The flow's clock
report, on the estimate with M5's clock wire values, reads:

=======  ===========================  ===========================  ========
Corner   Slice clock pins, release-5  Slice clock pins, trunk-7    Skew
=======  ===========================  ===========================  ========
SS       484.7 to 490.3 ps            473.3 to 482.4 ps            79.3 ps
=======  ===========================  ===========================  ========

``make top-trunk-trial TOP_TRIAL_INPUT=build/top/cts.odb TOP_TRIAL_BUILD=0``
then routed that database's trunk alone, as in trunk-6, with 0 violations:

::

   Trunk: slice clock pins at 303.7 to 310.3 ps rise at SS, share 330 ps
   Trunk: 0 repeater inputs over 50 ps
   Trunk: 0 buffer nets with more than 5.0 um below M6
   Trunk: within its share

The worst repeater input is again ``clock_trunk_half0_0/A`` at 47.3 ps, at
the end of the corner net (50 um of M6 and 64 um of M7 into the two branch
buffers at the centre).

trunk-8: global route
---------------------

``make top-grt TOP_THREADS=3`` continued from trunk-7's database (18 min 18
s). The hook wrote the trunk's guides after the repairs
(``Trunk guides: 16 nets on M6 and M7``), and in ``5_1_grt.odb`` every
guide of the 16 buffer nets longer than 2 um lies on M6 or M7. The port net
kept the router's guides, 140 um on M7.

=======================  ============  =========
Global route             release-5     trunk-8
=======================  ============  =========
overflow                 0             0
wirelength               2,327,256 um  2,325,275 um
setup WNS (flow, SS)     +0.49 ps      +2.69 ps
setup TNS                0             0
hold WNS                 +7.69 ps      +10.03 ps
=======================  ============  =========

Not run or still open
---------------------

- The trunk has not been detail-routed with the rest of the top, nor
  extracted there: ``make top-route`` was not run on trunk-8. With no
  signal neighbours trunk-6 has 18.7 ps of margin, and that margin is not
  safe. On release-5's buffers, the whole route gave the M6 nets 6 to 37%
  more capacitance than the same trunk routed alone (trunk-2 against
  trunk-3: 17.63 against 14.72 fF on ``root``, 20.13 against 14.72 fF on
  ``centre_1``, 20.49 against 19.36 fF on ``centre_3``), from the crossing
  and neighbouring signal wires. trunk-6's own parasitics with every
  capacitance scaled, timed by the same report, give these estimates:

  ================  ===============  ==========  =========
  Capacitance       Slice pins (ps)  Worst slew  Inputs
                                     (ps)        over 50
  ================  ===============  ==========  =========
  as extracted      306.3 to 311.3   47.3        0
  x 1.20            329.3 to 335.1   52.6        2
  x 1.37            348.3 to 354.8   57.1        10
  ================  ===============  ==========  =========

  At the mean increase of about 20% the trunk would miss its share by about
  5 ps and the two branch buffers at the centre would see 52.6 ps. The
  whole top must be routed once to settle it.
- The sizing script still models 0.080 fF/um, one buffer at each branch
  point and a 5 ps input transition, so it prints neither the step of 120 um
  nor trunk-6's arrivals. The chain case (``tests/cases/trunk/trunk_chain.tcl``)
  now defaults to the 116.4 um piece with trunk-6's extracted 13.3 ohm and
  0.094 fF per um, and passes at 27.80 ps per 100 um with 36.1 ps of slew.
  At the former 156.6 um piece the same wire fails with 55.2 ps.
- Why the detailed router left the port net on M5 under guides of this
  script, and on M7 under the global router's, was not examined. In the
  trials the global router did not see the port net as a clock net, so
  their port net on M5 does not show what the flow does.
- The ECO stages route changed nets again with incremental global routes.
  Whether those leave the trunk's guides and wires on M6 and M7 was not
  checked.
- The trunk report's own failure was seen on trunk-2, trunk-3, trunk-4 and
  trunk-5, and its pass on trunk-6.

trunk-9: the new trunk in a whole routed top
--------------------------------------------

``make top-route`` (``TOP_ROUTE_THREADS=6``) ran from trunk-8's global
route, in the same scratch build on release-5's placement, with the flow of
commit 33970fd (the trunk as merged). The routed database was extracted by
``flow/common/extract.tcl`` with ``EXTRACT_VIA_RESISTANCE=0``, as the top's
ECO stage extracts, and ``make top-trunk-report`` timed the trunk on it with
release-5's slow slice view. Every buffer net keeps its runs on M6 and M7
(no net has more than 5 um below M6), and the four vertical runs to the
slice pins lie on M7 (140.8 um each). From its log:

::

   Trunk stage core_clk                   -> clock_trunk_root/A             in    0.0 ps slew 101.5, gate   0.0, wire  55.9 (path R  1936 ohm), at   55.9 ps slew 110.1
   Trunk stage clock_trunk_centre_1       -> clock_trunk_centre_2/A         in   96.0 ps slew  49.2, gate  22.1, wire  16.6 (path R  1544 ohm), at  134.7 ps slew  57.5
   Trunk stage clock_trunk_centre_2       -> clock_trunk_centre_3/A         in  134.7 ps slew  57.5, gate  22.5, wire  16.0 (path R  1534 ohm), at  173.2 ps slew  55.7
   Trunk: slice clock pins at 331.4 to 337.3 ps rise at SS, share 330 ps
   Trunk: 4 repeater inputs over 50 ps
   Trunk:   clock_trunk_centre_2/A 57.5 ps
   Trunk:   clock_trunk_centre_3/A 55.7 ps
   Trunk:   clock_trunk_half1_0/A 51.1 ps
   Trunk:   clock_trunk_half0_0/A 51.2 ps
   Error: trunk_report.tcl, 315 trunk_report.tcl: the trunk misses its share (latest 337.3 ps, 4 slews over 50 ps, 0 nets below M6)

Routed among the signal wires, the trunk reads 331.4 to 337.3 ps against
release-5's 327.6 to 339.9 ps (trunk-2): the layers are now right, but the
signal neighbours add about the capacitance that trunk-6's scaled estimate
gave, and the latest slice pin is only 2.6 ps earlier. With release-5's
slice (258.4 ps inside at SS) the flat insertion would be about 595.7 ps
against 595. The unbuffered port net is the largest single stage: 142.8 um
on M7 from the pin to the root, driven by the constraints' ``BUFx4``
through 101.5 ps of input transition, takes 55.9 ps. The three 116 um runs
to the spine centre each take 14 to 17 ps of wire and leave 49 to 58 ps of
slew. Neither was changed here.
