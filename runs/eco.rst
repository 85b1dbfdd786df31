Sign-off ECO of the routed slice
================================

The first sign-off run of the slice (signoff-1) left five kinds of miss
that need no new placement: the bottom row cut off from VSS, 12 scan ports
without a port buffer, 70 pins over the 320 ps transition limit, a clock
net at 65.7 ps of slew at TT, and setup at -50.4 ps. ``make slice-eco``
mends them on the routed database (``build/slice/routed.odb``, the copy of
slice-7's detailed route) in three sessions: extraction
(``flow/common/extract.tcl``), the edits with the incremental global route
(``flow/slice/eco.tcl``), and the detailed route of the changed nets
(``flow/common/eco_route.sh``). The top has the same stages in
``make top-eco``.

Edits (slice-eco-1)
-------------------

The figures are those that ``eco.tcl`` printed, with the extracted
parasitics of the routed slice at SS, TT and FF in one session. New nets
carry no wire parasitics until they are routed (EST-0027), so the figures
after repair are estimates.

==================================  =====================================================
Step                                Result
==================================  =====================================================
before                              setup -50.4 ps, TNS -1,222.2 ps, hold +7.4 ps, 70 slew and load violations
bottom row                          118 taps, decaps and the edge cell, and its two VSS rail shapes removed
scan ports                          12 buffers (BUFx4) between the ports and the first flop or the output gate
clock slew (55 ps at TT)            clkbuf_leaf_290 BUFx8 to BUFx12f; three second-level buffers BUFx12f to BUFx24, still over 55 ps at the largest size
repair_design                       43 buffers in 56 nets, 3 cells resized
repair_timing, setup                139 cells resized (121 to a faster Vt, 18 up)
repair_timing, hold                 1 buffer
after                               setup +10.0 ps, TNS 0, hold +8.3 ps, no slew or load violation
legalization                        193 new, resized or moved cells, 3.6 um at most; 541 nets to route again
==================================  =====================================================

The bottom row lies on the outline. Its VSS rail runs along the die's
lower edge, where the grid placed no via to the M5 straps, so its cells
reached no VSS port. It held only taps, decaps and the edge cell, and the
row above has taps of its own in the n-well that both rows share, so the
row was removed rather than given vias that would reach past the outline.

Detailed route
--------------

=========  ======================================================================  ==============================
Try        What ran                                                                Outcome
=========  ======================================================================  ==============================
1          extraction, edits, fill removed, detailed route in one session          stopped: "Completing 30% with 1500864 violations", 39 GB
2          as 1, with the fill put back before the detailed route                  stopped: "Completing 30% with 1500753 violations", 38 GB
3          extraction in a session of its own                                      "Completing 40% with 2310 violations"; then "[ERROR DRT-1231] Pin u_wbuf.g_entry\[14\].g_word\[2\].data_q\[22\]$_DFF_P_/SE does not have access point"
route 1    the global-route database of try 3, with net16381 (that SE pin) routed again   pass 0: 6,755 violations; pass 1 at 3,818 after 60%, then killed by the kernel for memory (32.6 GB) while sign-off of the cluster ran beside it
=========  ======================================================================  ==============================

Tries 1 and 2 differ from try 3 only in where extraction ran, so the
extraction stays in a session of its own. A pin that stops the router
(DRT-1231) is on an untouched flop whose neighbours are the same as in the
routed database, so ``eco_route.sh`` routes the net of each such pin again
and starts over, up to six times. The slice's detailed route needs about
32 GB, so it must run alone.

The ECO's detailed route was not finished in this session, so the slice's
final database, GDS and views, and the sign-off run signoff-2, are still
those of slice-7.

Top supply connections
----------------------

Sign-off's grid check found 34 supply pins of the trunk and route-repair
cells on no net. ``global_connect`` skips cells marked do-not-touch
("[WARNING ODB-0383] clock_trunk_root is marked do not touch and will be
skipped in global connections"), as the trunk's are. ``make top-connect``
lifts the mark around ``global_connect`` in the final database and fails if
any supply pin is left on no net: 17 do-not-touch cells were connected, and
no wire changed. signoff-2 of the cluster ran on that database.

Top ECO (top-eco-1)
-------------------

``make top-eco`` ran once on the repaired top (drt-2) with slice-7's views.
With the extracted parasitics of all three corners in one session and the
func constraints (scan_en left free), it began at setup -29.7 ps, hold
-10.4 ps, TNS -101.2 ps and 131 slew and load violations, the figures that
sign-off reported. repair_design inserted 353 buffers in 346 nets and
resized 35 cells, and hold repair inserted 560 buffers, for setup +10.0 ps
and hold +10.0 ps (estimates, since the new nets were not yet routed), with
37 slew and load violations left. The run then stopped where it read the
shift constraints into the same session::

  Error: ahc_cluster.sdc, 112 csr_req already has an input delay with a
  reference pin, which OpenSTA can't replace or unset: leave the port out of
  the earlier set_input_delay

The top's final database is still drt-2's.

Both modes in one session (top-eco-2, written, not yet run on the top)
--------------------------------------------------------------------------

OpenSTA of this OpenROAD keeps one SDC per mode: ``read_sdc -mode NAME``
reads a second SDC beside the first, and ``define_scene`` gives each mode
its corners. A scratch case of three cells, with a hold miss only in its
second mode (an input's minimum delay of -60 ps there), showed that
``repair_timing -hold`` repairs across every scene:

::

  r1/D (DFFHQNx1_ASAP7_75t_R)   16.02  -60.00  -76.02 (VIOLATED)   shift, slow
  [INFO RSZ-0032] Inserted 2 hold buffers.
  r1/D (DFFHQNx1_ASAP7_75t_R)   -1.30   11.28   12.58 (MET)        shift, fast

and that ``read_spef -corner`` takes a scene's name. The first try, which
kept ``define_corners`` and added the shift scenes, lost the func scenes
(``No paths found`` in them), so every scene is now defined by
``define_scene``. The top's ECO (``flow/top/eco.tcl``) now reads the cells
once, the cluster's constraints once per mode (func with scan_en held at 0,
as sign-off holds it, and shift with it free), defines six scenes, and
repairs slew, setup and hold in one pass. The scratch case is not part of
the project's tests, and the ECO has not yet run on the top: the machine's
build folder was lost, and the top waits for the slice's new views.

Slice ECO on slice-8 (slice-eco-2, unfinished)
----------------------------------------------

slice-8 passed sign-off's slack, grid, lvs and ir but left 46 pins over the
320 ps transition limit at SS and 8 clock pins over 60 ps at TT
(signoff-3). ``make slice-eco`` ran on its routed database. A first try
added a step that grew the drivers of slow pins one size a round; both
drivers (BUFx10 placement buffers with 54 and 44 loads) reached BUFx24 and
the worst pin still read 365 ps at SS with the extracted parasitics, so the
step was dropped. The ECO's repair_design estimates its wires (``[WARNING
EST-0027] no estimated parasitics. Using wire load models``) and found only
17 of the slow edges. The script now splits the loads of each net whose
extracted edges break 300 ps at SS into four groups by x, each behind a
BUFx8 at its centre. Figures of ``eco.tcl`` (extracted parasitics on the
unchanged nets, estimates on the new ones):

=============================  ============  ============
Figure                         before        after edits
=============================  ============  ============
setup WNS (all corners)        +2.3 ps       +11.5 ps
hold WNS                       +7.4 ps       +8.3 ps
slew and load violations       46            0
=============================  ============  ============

The edits: three clock drivers upsized (``clkbuf_2_3_0_core_clk`` to
BUFx24, ``clkbuf_leaf_311_core_clk_regs`` to BUFx12f,
``clkbuf_2_0_0_fill_clk`` to BUFx16f), 17 repair_design buffers in 18 nets,
8 buffers splitting two nets (``net13956``, 53 loads; ``net13819``, 44),
2 setup buffers and 20 Vt swaps, 8 hold buffers: 170 new, resized or moved
cells and 147 nets to route again. Its detailed route met ``DRT-1231`` on
an untouched flop's scan-enable pin in its first attempt and was running
its second attempt (879 violations at 40% of the first pass) when this
record was written, so neither the routed result nor sign-off on it is
known; the slice's recorded figures remain slice-8's own.
