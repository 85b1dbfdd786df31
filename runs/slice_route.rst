Slice routing
=============

slice-4: global route with the record file in the middle of the south edge
---------------------------------------------------------------------------

The first global route of the slice (placement and tree of slice-4) did not
converge. The router ran three rounds of 30 extra iterations and dropped a
clock net's non-default rule on the way, and the run was stopped:

::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_wbuf.g_entry\[2\].g_word\[1\].gated_clk

A separate global route of the same database with ``-allow_congestion`` and
10 iterations gave the congestion report below. Average use was 46%, so the
slice was not short of tracks overall.

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              513035        312813           60.97%             1 /  0 /  3
   M3              761563        402090           52.80%             0 /  1 /  1
   M4              587803        329154           56.00%             2 /  0 / 173
   M5              597811        145657           24.37%             0 /  3 /  5
   M6              412794        127027           30.77%             1 /  0 / 75
   Total          2873006       1316741           45.83%             4 /  4 / 257

Of the 253 congested cells of the report, 216 lay in the square from x = 80
to 120 um and y = 0 to 20 um, all horizontal, on the nets of the west SRAM's
read and write data. The record file stood there, in the middle of the south
edge, and blocked M2 and M4 across the band that those buses cross on their
way east, which left them M6 alone over the macro.

slice-5: the record file beside the east SRAM
---------------------------------------------

The record file moved to the south edge 4 um west of the east SRAM. The same
diagnostic route then put the overflow (368, of which 247 on M4) at x = 140
to 160 um and y = 0 to 40 um: the record file now stood in front of the east
SRAM's pins, which face west, and blocked their escapes. The run went no
further than the clock tree.

slice-6: the record file on the east edge above the east SRAM
--------------------------------------------------------------

The record file now stands flush with the east edge, 4 um above the east
SRAM, with its pins toward the centre, and the band between the SRAMs is
open on every layer. ``scripts/check_floorplan.tcl`` checks that place.

Global routing of slice-6 ended with no overflow after nine extra
iterations. Detailed routing then stopped in its first pass, because it found
no path to five of the record file's pins:

::

   Failed to find a path between pin u_records.u_macro/wdata_in[30] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net record_read_data\[48\] in worker of routeBox ( 183540 55860 ) ( 187530 59850 ).
   Error: detail_route.tcl, 54 DRT-0255

The record file's pins are 24 nm squares on M4, on the M4 tracks (0.048 um
pitch from 0.012 um) when the macro stands at y = 0. At y = 51.03 um, a whole
number of rows, they fell 6 nm off the tracks. The SRAMs stand at y = 0 and
routed.

slice-7: the record file on the M4 tracks
-----------------------------------------

The record file's place is now rounded up to a 2.16 um grid, which holds both
the rows (0.27 um) and the M4 tracks, so it stands at y = 51.84 um. Global
routing converged without overflow and with margin on every layer:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              513221        322365           62.81%             0 /  0 /  0
   M3              761045        364353           47.88%             0 /  0 /  0
   M4              588042        314108           53.42%             0 /  0 /  0
   M5              598157        126466           21.14%             0 /  0 /  0
   M6              412794        138400           33.53%             0 /  0 /  0

After the repair at global route, setup at SS read WNS -6.5 ps and TNS
-36.6 ps (global-route parasitics), with the worst endpoint a clock gate's
enable, and hold was clean at the flow's 10 ps margin after 81 more hold
buffers.

Detailed routing of slice-7 converged as expected over its first passes, on
8 threads:

=============  ===========  ==========  ==============
Pass           Violations   Time        Memory (peak)
=============  ===========  ==========  ==============
0              43,542       29.6 min    26.9 GB
1              7,504        43.0 min    29.5 GB
=============  ===========  ==========  ==============

Most of the violations after pass 0 were end-of-line keep-outs, shorts and
spacing on M2 (24,487 of 43,542), where the pins are accessed. The run was
then killed by the kernel at the start of pass 2, when other jobs on the
machine took the rest of its 47 GB:

::

   [INFO DRT-0195] Start 2nd optimization iteration.
   Command terminated by signal 9
   Elapsed time: 1:16:53[h:]min:sec. CPU time: user 34626.14 sys 517.50 (761%). Peak memory: 30251096KB.

The global-route database of slice-7 is kept, and detailed routing starts
again from it. It needs about 30 GB at 8 threads, so it must run with no
other large job beside it.

slice-7 detailed route, run alone
---------------------------------

Detailed routing was started again from the global-route database with no
other large job on the machine. It repeated the first two passes exactly
(43,542 and 7,504 violations) and then converged:

::

   pass 2: 5491, pass 3: 437, pass 4: 102, pass 5: 75, then 62, 54, 52 ... 5, 3
   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 3:31:35[h:]min:sec. CPU time: user 72151.59 sys 1081.66 (576%). Peak memory: 31286632KB.

The final report (``make slice-final``) first stopped in the stock drop
analysis of VSS (``[ERROR PSM-0069] Check connectivity failed on VSS``),
which the flow now leaves out (``GND_NETS_VOLTAGES`` is empty). Sign-off's
grid check found the cause: the bottom row's edge and fill cells are cut
off from VSS (see the sign-off record). Figures of the final report, with
extracted parasitics:

=========================  ==================
Figure (slice-7 final)     value
=========================  ==================
setup WNS at SS            -50.4 ps
setup TNS                  -1.18 ns, 97 endpoints
hold WNS                   +6.1 ps
standard cells             80,452
standard-cell area         12,056 um2
utilization                54.4% (core less macros)
VDD drop, stock analysis   56.5 mV (8.97%)
=========================  ==================

Setup lost 44 ps from global route (-6.5 ps) to the extracted layout. The
stock drop figure feeds the grid from its pins and is not the
specification's figure.

slice-8: clock tree and global route with repair margins
---------------------------------------------------------

slice-8 (placement in ``slice_placement.rst``) went on through the same
clock-tree scripts as slice-7. The tree builder saw a slightly different
netlist from this machine's synthesis: 153 gated nets (148 in slice-7) and
4,615 sinks on the register tree (4,288). Its arrivals, from the tree's
placement parasitics (``make slice-cts``, ``reports/clock.log``):

=========  ==========================  ==========================
Corner     slice-7 tree (ins./skew)    slice-8 tree (ins./skew)
=========  ==========================  ==========================
SS         302.1 / 46.9 ps             335.2 / 63.9 ps
TT         227.5 / 36.9 ps             252.3 / 48.7 ps
FF         188.0 / 32.2 ps             207.6 / 41.4 ps
=========  ==========================  ==========================

All 3,616 tree buffers are SLVT. At SS the flops arrive from 271.3 ps
(``u_wbuf.g_entry[1].g_word[3].data_q[39]``) to 335.2 ps
(``u_control.g_tag[24].tag_q[25]``), so the latest sink is now a register
on the register tree, not a macro. The cause of the 33 ps rise against
slice-7 has not been found; the tree is worse at every corner, and now
misses the 230 ps and 40 ps shares at SS and TT, and the skew share at FF.
After the tree's repair, setup read -0.19 ps and hold +10.02 ps.

Global routing now repairs with a setup margin of 40 ps and a slew margin of
15%, the loss from global route to sign-off in slice-7 (-6.5 to -50.4 ps)
and the margin that cleared the transition misses in the ECO. Global routing
converged without overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              513509        322615           62.83%             0 /  0 /  0
   M3              761045        370190           48.64%             0 /  0 /  0
   M4              588042        315249           53.61%             0 /  0 /  0
   M5              598157        118879           19.87%             0 /  0 /  0
   M6              412794        137845           33.39%             0 /  0 /  0

repair_design fixed 87 slew violations (154 buffers in 84 nets, 26 cells
resized); setup repair found 2,123 endpoints inside the margin and ended at
+40.2 ps with 602 cells resized (538 of them to a faster Vt), 66 buffers and
4 clones; hold repair added 100 buffers for +10.0 ps. The stage took 16.5
minutes. Detailed routing then started alone on the machine, on 14 threads.

Detailed routing of slice-8 ran alone on 14 threads and converged in 27
passes:

::

   41519. 6660. 5292. 327. 56. 38. 38. 33. 27. 27. 27. 8. 8. 8. 8. 7. 7. 7. 7. 7. 3. 3. 3. 3. 3. 3. 0.
   Elapsed time: 1:49:24[h:]min:sec. CPU time: user 76143.81 sys 1396.59 (1181%). Peak memory: 33221780KB.

against 3 h 32 min and 31.3 GB at 8 threads for slice-7. Fill placed
96,846 filler instances.

The final report (``make slice-final``, extracted parasitics) read::

   worst slack max 2.25
   tns max 0.00
   hold violation count 0
   max slew violation count 46

and the GDS and the hand-off views (LEF, and Liberty one corner a session)
were written from it. Sign-off's figures for slice-8 are in the sign-off
record (signoff-3).

slice-10: routing the netlist that keeps registers apart
--------------------------------------------------------

slice-10 ran the flow of commit e11a5d0 from synthesis to GDS: the
synthesis of rtl-2, the outline of the new limits, the fanout limit in
placement repair and the slice's own clock tree. Placement gave 74,510
cells (11,125 um2, 51.6% of the core less the macros, WNS -2.3 ps), the tree
236.7 ps of insertion at SS (``slice_clock.rst``), and global route no
overflow with setup +20.3 ps and hold +10.0 ps after repair.

Detailed routing on 14 threads ended without violations after 7 passes:

::

   [INFO DRT-0199]   Number of violations = 0.
   Elapsed time: 29:29.39[h:]min:sec. CPU time: user 19380.66 sys 567.65 (1127%). Peak memory: 15783276KB.

against 1 h 49 min and 33.2 GB for slice-8 on the same thread count. The
final report read setup -7.52 ps (TNS -16.4 ps) and hold +5.3 ps, with no
slew or fanout violation. The routed tree, from the final parasitics
(``make slice-clock-final``):

=========  ==========================  ==========================
Corner     slice-8 (ins./skew)         slice-10 (ins./skew)
=========  ==========================  ==========================
SS         328.2 / 72.2 ps             236.3 / 44.2 ps
TT         249.7 / 57.1 ps             189.5 / 37.9 ps
FF         207.1 / 49.6 ps             165.1 / 35.0 ps
=========  ==========================  ==========================

The sign-off ECO (``make slice-eco``) then ran on the routed database with
its extracted parasitics. It found no scan port to buffer and no net to
split, upsized nothing in the tree (the root buffer, whose edge is the one
over its 55 ps aim at TT, has no larger size), and repaired 16 setup and 4
hold endpoints:

::

   [INFO RSZ-0051] Resized 12 instances: 2 up, 0 up match, 0 down, 10 VT
   [INFO RSZ-0032] Inserted 4 hold buffers.
   worst slack max 11.1
   worst slack min 8.1
   ECO: 72 new, resized or moved cells, 62 nets to route again

Its detailed route met DRT-1231 on two scan-enable pins of nets it had not
touched, and the script's retries (the wires of those nets destroyed and
routed again) ended without violations on the third attempt.

slice-11 (the floorplan without the top row, commit b3f2bc0) routed to zero
violations in 30.2 minutes (15.6 GB), and its final report read setup
-7.21 ps and hold +2.7 ps, with no slew or fanout violation. Its ECO, like
slice-10's, and its sign-off were not run.

The first ECO on slice-11 (commit b61123e's parent) closed the estimate to
+10.3 ps setup and +8.1 ps hold, but the final report after its detailed
route read -88.71 ps at SS, and sign-off's slack check agreed (-87.8 ps, 3
endpoints). ``repair_design`` had buffered a long clock-gate enable with two
HB1xp67 cells, because the ECO session had no list of excluded cells and its
own estimate gave the new wires no parasitics:

::

   load_slew19949/Y (HB1xp67_ASAP7_75t_L)   169.45 ps slew   93.38 ps
   wire19948/Y (HB1xp67_ASAP7_75t_R)        271.33 ps slew  173.86 ps
   u_ingress.g_entry[1].u_gate.u_icg_clone_4/ENA          -88.71 ps slack

The ECO sessions now take the flow's excluded cells (``*xp*``, ``*x1p*``,
scan flops, clock gates and DFFHQx4) out of repair. The second ECO, from the
same routed database, changed 109 cells and 75 nets, routed them clean in
three attempts (DRT-1231 on two flop pins of untouched nets), and the final
report read +10.21 ps setup with no negative slack.

==================  =====================  =====================
Figure              first ECO              second ECO
==================  =====================  =====================
Estimate (setup)    +10.3 ps               +10.3 ps
Final (setup, SS)   -88.71 ps              +10.21 ps
Cells changed       103                    109
==================  =====================  =====================

The routed tree of slice-11 (``make slice-clock-final``) reads insertion
244.5 / 198.1 / 173.8 ps and skew 52.9 / 45.1 / 40.8 ps at SS / TT / FF, 8
to 9 ps later and wider than slice-10's. The latest register is in the
write buffer (``u_wbuf.g_entry[18].g_word[0].data_q[8]``), and the earliest
in the control's queue tags.

Slice RTL with the throughput mends (slice-dev-12)
--------------------------------------------------

A development build of commit 28d5457's slice RTL (credit loops spent from
their capture registers, hits performed at once taking no queue entry, the
walk reading its chain once) ran synthesis through global route in the
working copy's build folder, at 8 threads. It was judged at global route,
and the whole build continues in release-5.

==================  ===============  ===============  ===============
Figure              placement        clock tree       global route
==================  ===============  ===============  ===============
Setup WNS (SS)      -494.2 ps        -36.5 ps         +16.2 ps
Hold WS             +6.6 ps          +14.3 ps         +10.0 ps
Standard cells      76,815           78,880           81,239
Cell area           11,360.9 um2     11,954.6 um2     12,144.1 um2
Utilization         52.7%            55.4%            about 56.3%
==================  ===============  ===============  ===============

The placement figure is the report before timing repair. Its worst path
runs from ``u_control.queue_read_index[1]`` through a chain of BUFx2 fanout
buffers (fanout 16 to 24 each) into ``s3_operand[14]``, the queue payload's
read multiplexer, and the repair at the clock tree stage takes it out. The
clock tree stage's worst path starts at the slice input ``req0_valid``
(input delay 500 ps) and ends at ``u_ingress.checked[7]``, logic that did
not change. Global route reads 0 overflow on every layer (M2 at 64.2%, M4
at 54.2%), with 72 setup and 7 hold buffers added. The standard-cell
utilization at global route already exceeds the 56% bound that the final
slice is held to, so `target-utilization` is expected to fail on the final
slice.

The present slice RTL in release-5
----------------------------------

release-5 (`make signoff` on a clean clone of commit 67aaf27) built the
slice through every stage at 8 threads, with the detailed route and the ECO
route at 14. The detailed route ended with 0 violations, the ECO stage
inserted 35 buffers in 24 nets and 40 hold buffers, and its route left no
violation. The final report reads::

   Startpoint: u_control.miss_state[1]$_SDFFE_PN0P_
   Endpoint: u_datapath.old_q[21]$_DFFE_PP_
                                     9.76   slack (MET)
   hold violation count 0

The routed tree (``make slice-clock-final``) reads::

   slow: earliest u_datapath.s4_operand[13]$_DFFE_PP_/CLK 197.5 ps, latest u_wbuf.g_entry[12].g_word[3].data_q[36]$_DFF_P_/CLK 258.4 ps
   CLOCK slow insertion 258.4 ps (limit 230) MISSED
   CLOCK slow skew 60.9 ps (limit 40) MISSED

against 236.9 ps and 43.7 ps on release-3's slice of the previous RTL. The
latest sinks are write buffer flops, and why this placement gives them
21.5 ps more than release-3's was not examined. The slice flow of the two
builds differs only in the ECO route's stop on violations, and their cell
areas are 12,081 and 12,082 um2 (signoff-10, signoff-11), so the rise comes
with the placement of the changed RTL. The utilization script on the final
database (targets-9) reads::

   Core 24970.8 um2, 3 macros 3393.1 um2, 81314 standard cells 12150.9 um2 (taps in, fill and decap out)
   FAIL utilization: 56.3% outside 50% to 56% (53% +/- 3)

The picture is ``runs/pictures/slice_layout_release5.png``
(``make slice-layout-view``).

release-7 and release-8: the slice after the rate mends
-------------------------------------------------------

release-7 ran ``make signoff`` on a clean clone of commit 5bf28bf. Its
slice passed synthesis, floorplan, placement (-3.9 ps and -0.03 ns, as
slice-dev-13), the floorplan check and the clock tree (setup +0.05 ps and
hold +9.9 ps at SS, and 246.5 ps of insertion and 35.2 ps of skew at SS on
placement parasitics). Its global route had no overflow, with M2 at 66.2%.
It was stopped in a later session in its global route's timing repair,
because the slice RTL had changed again (d5730b9, slice-rate-6).

release-8 ran ``make signoff`` at 8 threads on a clean clone of commit
d5730b9. Every slice stage passed as a build. The clock tree read 246.1 ps
of insertion and 39.5 ps of skew at SS on placement parasitics. The global
route had no overflow (46.4% of the routing resources, M2 at 65.6%) and
read -1.7 ps after its repair with a 40 ps margin, and the detailed route
ended with no violation in 61.6 minutes. With extracted parasitics the
routed slice read -28.9 ps at SS, so detailed routing cost about 27 ps
against the global route. The ECO stage's log (excerpts in
``release8_slice_excerpt.txt``) reads::

   ECO before: setup, hold and total negative setup slack over every corner
   worst slack max -28.9
   [INFO RSZ-0038] Inserted 63 buffers in 40 nets.
   [INFO RSZ-0045] Inserted 12 buffers, 12 to split loads.
   [INFO RSZ-0051] Resized 246 instances: 66 up, 0 up match, 0 down, 180 VT
   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -15.6

and the final report::

   tns max -1685.79
   worst slack max -54.99
   setup violation count 111
   hold violation count 0

with hold at +6.85 ps. The worst path runs from the miss engine's state
(``u_control.miss_state[1]``) through the write buffer's operand select
into ``u_datapath.old_q[42]``, as on release-5, with 31 ps of clock skew
against it. It now passes through two LVT load-split buffers that the ECO's
``repair_timing`` inserted::

     6   12.67   62.65   49.73  835.40 v split25127/Y (BUFx2_ASAP7_75t_L)
    12   20.81   72.15   55.93  891.60 v split25126/Y (BUFx3_ASAP7_75t_L)

The ECO session gives new wires no parasitics (EST-0027), so its estimate
of -15.6 ps did not see them.

The routed tree (``make slice-clock-final``) has its latest sinks in the
write buffer (``u_wbuf.g_entry[3]``). The routed slice's standard cells
cover 12,754.7 um2 by the flow's cell report (taps in, fill and decap out),
about 59.1% of the core less the macros. The project's utilization script
was not run on it.

==========================  ==========================  ==========================
Figure                      release-5 (67aaf27)         release-8 (d5730b9)
==========================  ==========================  ==========================
final setup at SS           +9.76 ps                    -54.99 ps (111 endpoints)
final hold                  0 violations                +6.85 ps, 0 violations
detailed route              0 violations                0 violations (61.6 min)
clock insertion SS/TT/FF    258.4 / 210.8 / 186.4 ps    252.7 / 205.6 / 182.1 ps
clock skew SS/TT/FF         60.9 / 52.9 / 49.4 ps       48.3 / 42.8 / 42.4 ps
standard-cell area          12,150.9 um2                12,754.7 um2
utilization                 56.3% (targets-9)           about 59.1% (cell report)
==========================  ==========================  ==========================

The picture is ``runs/pictures/slice_layout_release8.png``
(``make slice-layout-view``).

This slice could not pass sign-off, so release-8 could not be release 1.0.
Its top stages were resumed on the same slice views with ``make signoff
RESUME=1`` on commit cc2ebd4, which adds to d5730b9 only the trunk's branch
point (9a6e426), the bench, the records and the documents, for the top's
timing and the flat clock. The top's synthesis and floorplan passed, and
its placement was running at the last record of the build. The build
folders were lost when the machine was replaced, so release-8's top stages
never finished. Sign-off and the utilization script did not run on
release-8's slice.

Two slice commits followed. In commit 00b106b a write-back of a write
buffer half holds its bank's port from the first cycle of its state, so the
port's entry comes from registers only, and a drain from that bank waits
while the write-back waits for a credit. The slice ECO's ``repair_timing
-setup`` no longer inserts buffers. release-9's placement of 00b106b still
read -24.28 ps at SS with ideal clocks on the same path into ``old_q``
(``release9_place_excerpt.txt``), because each bank's read, an if chain
over its entries, had been mapped as a chain of about ten AND-OR gates. In
commit 9aa197a each entry is masked by its select and the bank ORs them,
which gives the same function and lets synthesis build a tree. Neither
commit has been routed.
