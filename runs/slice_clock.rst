Slice clock tree
================

slice-4: clock tree with balanced gated branches
------------------------------------------------

The trial tree of slice-1 missed its skew share at every corner, and timing
repair after it needed 3,226 hold buffers and an hour, with 13,384 hold
endpoints failing first (most of them scan inputs). Two trial trees were
built on the slice-3 placement without repair to find the cause, one with
the stock options and one with ``-balance_levels``. Both gave the same tree
(3,473 buffers), so the option changed nothing here. The tree builder's own
lines show that it clocks the 148 clock gates as one macro tree:

::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 148 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 4288 sinks.
   [INFO CTS-0010]  Clock net "u_wbuf.g_entry\[9\].g_word\[3\].gated_clk" has 64 sinks.

Arrivals at SS, grouped by the clock net above each register, showed where
the skew came from (placement parasitics, clock wires on M5, no derates, no
SLVT swap):

==============================  =======  =====================
Group                           Sinks    Arrival
==============================  =======  =====================
registers on core_clk           4,288    295.4 to 316.4 ps
registers behind clock gates    10,945   245.1 to 340.3 ps
clock gate inputs               148      137.4 to 238.6 ps
==============================  =======  =====================

The ungated registers were balanced to 21 ps. The clock gates' own inputs
spread over 100 ps, so whole gated branches came out early (the fill register
at 245 ps) or late (write-buffer words 2 and 3 at 330 to 340 ps).

Three changes went into slice-4:

- After the tree, each gated branch whose mean arrival lies more than one
  buffer delay (12 ps) ahead of the register tree's mean gets an SLVT buffer
  in front of its clock gate, in rounds until none is early
  (``flow/slice/cts_post.tcl``). On slice-4 it took 12 buffers in two rounds.
- The scan stitch orders the flops of each strip by clock net and then by
  place (``flow/common/scan_stitch.tcl``), so that consecutive flops of a
  chain share a branch of the tree.
- The flow's hold margin fell from 20 to 10 ps. Flat timing is expected to
  read hold 4 to 6 ps worse than the block alone, and the remaining margin
  covers routing.

Results on the same RTL (slice-1 tree on ffca982, slice-4 on the current RTL),
from ``make slice-cts``:

=======================  ====================  ====================
Figure                   slice-1 trial tree    slice-4
=======================  ====================  ====================
insertion SS / TT / FF   274.6 / 210.5 / 176.1  294.2 / 222.0 / 183.1 ps
skew SS / TT / FF        86.8 / 68.1 / 58.4     53.6 / 40.7 / 36.1 ps
hold endpoints failing   13,384                 541
hold buffers             3,226                  654
repair time              3,673 s                119 s
setup WNS after repair   -50.7 ps               -0.15 ps
hold WNS after repair    -24.3 ps               +10.0 ps
=======================  ====================  ====================

Skew now meets its 40 ps share at FF only, and insertion at TT and FF only.
The SS insertion of 294 ps is 64 ps over the slice's 230 ps share of the
clock budget. The latest sinks are the register file's read clock and the
write-buffer words that the macro tree clocks late, and the earliest are
ingress flops on the register tree. Both misses stay listed in
``signoff/pending``.

slice-5 and slice-6: the tree after the record file moved
---------------------------------------------------------

In slice-5 the record file stood beside the east SRAM, and its clock pins
hung on a leaf 30 um away. Its read clock became the latest sink, at 348.5 ps
at SS, and skew rose to 62.8 ps. From slice-6 on, a macro whose nearest leaf
buffer lies more than 10 um from its clock pin gets a buffer of its own beside
the pin, fed from the same net as that leaf buffer. In slice-6 the east SRAM
got one (14.0 um), and the record file, now on the east edge, hangs on a leaf
5.3 um away.

=========  ===================  ===================  ===================
Run        Insertion SS/TT/FF   Skew SS/TT/FF        Hold buffers
=========  ===================  ===================  ===================
slice-4    294.2/222.0/183.1    53.6/40.7/36.1       654
slice-5    348.5/270.4/228.8    62.8/56.8/54.5       96
slice-6    303.0/228.1/187.4    49.7/39.0/33.4       534
=========  ===================  ===================  ===================

slice-6 meets both shares at TT and FF. At SS the flops arrive from 253.3 to
295.7 ps, and the record file's read clock at 303.0 ps sets both the
insertion (73 ps over its 230 ps share) and the skew (9.7 ps over 40 ps).
After the tree and its repair, setup WNS was +0.93 ps and hold WNS +10.0 ps
at the flow's margins.

slice-9: a tree of six stages built by script
---------------------------------------------

Why slice-8's tree was late was read level by level on its own clock-tree
database (``make slice-clock-levels``: every sink's chain from the pin,
placement parasitics, SS, no derates). slice-7's database was built on an earlier machine and no
longer exists, so the two trees could not be compared level by level; only
their reports (``slice_route.rst``) were compared. The tree builder's lines
and slice-8's chains show three causes:

::

   [INFO CTS-0204] A clustering solution was found from clustering size of 4 and clustering diameter of 94.
   [INFO CTS-0101]  Average sink wire length 169.01 um        (the 153 clock gates, one macro tree)
   [INFO CTS-0102]  Path depth 5 - 6                          (the 4,615 free registers)
   [INFO CTS-0207]  Dummy loads inserted 424

- The clock gates are one macro tree, clustered four at a time over up to
  94 um, so a gate's clock input arrives from 97 to 250 ps.
- The free registers' tree is six levels deep, and the tree builder delays
  the gates' tree to match it with chains of up to five delay buffers
  (``delaybuf_*``). Below each gate the tree builder builds a tree of its
  own, whose first buffer drives a single load.
- The latest register, ``u_control.g_tag[24].tag_q[25]``, therefore sat
  behind ten cells: the root, four delay buffers, two tree buffers, the
  gate and two more buffers (335.2 ps).

slice-8's synthesis gave 153 gated nets and 4,615 free registers against
148 and 4,288 in slice-7, and with a deeper free tree the delay chains in
front of the gates grow too, which is the likely reason for the 33 ps
difference. That was not shown on slice-7's own tree.

Three kinds of attempt were judged at the clock-tree stage on slice-8's
placement (run tree-1), each in a scratch session that built the tree,
swapped its buffers to SLVT and ran ``flow/slice/clock_levels.tcl``'s
measurement (placement parasitics, clock wires on M5, SS, no derates). The
scratch session itself is not committed; each tree it built is either the
tree builder with the options shown or a state of
``flow/slice/clock_tree.tcl``:

================================================  ==================  =========
Tree                                              SS arrivals (ps)    Skew (ps)
================================================  ==================  =========
Stock options (slice-8's tree, before balancing)  243.9 to 334.5      90.6
Tree builder, SLVT, BUFx24 root, BUFx16f tree     249.5 to 314.2      64.7
The same, clusters of 30 in 40 um, gates by 8     256.6 to 320.1      63.5
Own tree, centre buffer, gates cloned by 8 leaves 201.6 to 257.6      56.0
Own tree, north and south halves, by 4 leaves     195.3 to 235.6      40.3
Own tree, west and east halves                    205.4 to 246.7      41.3
Own tree, gates cloned by 2 leaves                185.8 to 232.6      46.8
Own tree, by 4 leaves, branches balanced          198.1 to 230.5      32.4
================================================  ==================  =========

The tree builder's options moved the insertion by 20 ps at most, because its
structure stays. The own tree (``flow/slice/clock_tree.tcl``) gives every
register six cells from the pin: a BUFx24 root under the pin at the middle of
the north edge, a half buffer for the north and the south, quadrant buffers,
region buffers (at most 12 loads within 32 um), a clock gate or a BUFx16f
stand-in for the free registers, and BUFx12f leaves of at most 16 registers
within 16 um. A gate whose leaves spread wider is cloned, one copy for each
group of at most four leaves, with its enables shared, and sized ICGx2 or
ICGx4 in SLVT. After the tree, every branch whose mean arrival lies more than
20 ps ahead of the tenth-latest branch mean gets a BUFx2 in front of its gate
or stand-in (``flow/slice/cts_post.tcl``), and each macro clock pin gets a leaf
buffer of its own. The west and east halves were tried and dropped, because
their two long wires from the root cost more than they balanced.

slice-9 (flow at commit f2adb34) is the first full run of it,
on the new outline, from ``make slice-cts`` (``reports/clock.log``):

=========  ==========================  ==========================
Corner     slice-8 tree (ins./skew)    slice-9 tree (ins./skew)
=========  ==========================  ==========================
SS         335.2 / 63.9 ps             242.9 / 41.3 ps
TT         252.3 / 48.7 ps             196.7 / 35.1 ps
FF         207.6 / 41.4 ps             173.2 / 33.6 ps
=========  ==========================  ==========================

The tree has 1,784 leaf buffers, 128 stand-ins, 387 gate clones and 270
balance buffers. At SS it is 12.9 ps over the slice's 230 ps share and
1.3 ps over its 40 ps skew share, and it meets both at TT and FF. The first
slice-9 run hung the macros on shared leaves, and the record file's read
clock came 4 ps after the last flop (246.6 ps); with a buffer of its own it
arrives at 242.9 ps, with the flops from 201.6 to 242.5 ps. What sets the
rest: the root's wire to the south half is about 65 um longer than to the
north half (9 ps), and the south half drives six quadrant buffers against
four. The tree's hold repair took 2,033 buffers (643 in slice-8), because
scan links now cross between gate clones whose arrivals differ.

slice-10: the same tree on the netlist that keeps registers apart
------------------------------------------------------------------

slice-10 is slice-9's flow on the synthesis of rtl-2 (commit e11a5d0), in
which registers are no longer merged or padded (15,249 flops against
15,716). The tree has fewer sinks and came out more even
(``reports/clock.log``, placement parasitics, no derates):

=========  ==========================  ==========================
Corner     slice-9 tree (ins./skew)    slice-10 tree (ins./skew)
=========  ==========================  ==========================
SS         242.9 / 41.3 ps             236.7 / 39.4 ps
TT         196.7 / 35.1 ps             187.9 / 31.5 ps
FF         173.2 / 33.6 ps             162.0 / 27.1 ps
=========  ==========================  ==========================

It has 1,469 leaf buffers, 65 stand-ins and 282 gate clones, and its hold
repair took 1,840 buffers. The flops arrive from 197.3 to 230.4 ps at SS;
the latest sink is the record file's read clock at 236.7 ps, on the macro's
own BUFx12f, which drives both of its clock pins. At this stage the slice
meets its 40 ps skew share at every corner and its 230 ps insertion share at
TT and FF, and misses it at SS by 6.7 ps, all of it the record file's clock
pins.

slice-11, with the top row removed, gave 235.4 / 186.5 / 160.7 ps of
insertion and 39.5 / 29.6 / 24.8 ps of skew at SS / TT / FF at the tree
stage, within 1.3 ps of slice-10's.

leaf-6: smaller leaf buffers on release-10's placement
------------------------------------------------------

release-10's tree (commit 9aa197a) has 1,879 BUFx12f leaf buffers, 128
stand-ins, 418 gate clones and 253 balance buffers, and its clock cells
take 595 um2 of the slice's standard-cell area (``runs/tools/area_by_kind.tcl``), against 11,732 um2 for the
placed slice (54.4% of the core less the macros, ``make slice-check``). A
leaf drives at most 16 registers within 16 um, so a smaller leaf was tried
to win back area for the utilization target. leaf-6 ran ``make slice-cts``
(4 threads) on a copy of release-10's placed database with BUFx6f leaves
and nothing else changed (``reports/clock.log``, placement parasitics):

=========  ==========================  ==========================
Corner     release-10 (BUFx12f)        leaf-6 (BUFx6f)
=========  ==========================  ==========================
SS         249.1 / 45.4 ps             250.9 / 50.4 ps
TT         200.5 / 38.5 ps             199.5 / 39.4 ps
FF         175.2 / 35.4 ps             173.8 / 36.0 ps
=========  ==========================  ==========================

The design area before the tree's repair fell from 15,834 to 15,614 um2
(about 1 point of utilization), the hold repair took 1,588 buffers against
1,632, and setup after the repair read -0.07 ps against +0.18 ps. The skew
at SS rose by 5 ps against a share that is already missed, so the flow
keeps BUFx12f leaves. The trial's database was not routed.
