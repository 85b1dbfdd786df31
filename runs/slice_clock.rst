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
