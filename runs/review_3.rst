review-3: clock figures on the signed-off databases
===================================================

review-3 measured the five open rows of the clock tree and trunk review on
the databases that were signed off: the top of top-6-swap
(``build/top/results/asap7/ahc_cluster/base/6_final.odb``, the same file that
signoff-9 read) with signoff-9's extracted parasitics
(``build/signoff/ahc_cluster/parasitics/SS.spef``), and the final database
and SPEF of slice-11 (``build/slice/results/asap7/ahc_slice/base``). Each
session read one corner, with two threads:

::

   env PLATFORM_DIR=$FLOW_HOME/platforms/asap7 REVIEW_OUTPUT=build/review3/top_SS \
     openroad -no_init -threads 2 -exit scripts/review/top_clock.tcl
   env PLATFORM_DIR=$FLOW_HOME/platforms/asap7 REVIEW_CORNER=slow REVIEW_OUTPUT=build/review3/slice_SS \
     openroad -no_init -threads 2 -exit scripts/review/slice_clock.tcl
   (the same with typical into slice_TT and fast into slice_FF)
   openroad -python -no_init -threads 2 -exit scripts/review/slice_pin_spacing.py

The top session loads the SS cells of every threshold voltage and the slice's
slow timing view (``build/slice/ahc_slice_slow.lib``), as the top flow does,
and reads ``constraints/ahc_cluster.sdc`` in func with the tree built. The
slice sessions read ``constraints/ahc_slice.sdc`` in func. Clock arrivals
are read without derates, and setup slack with the constraints' derates.
The sessions peaked at 2.0 GB (top), 1.7 GB (slice) and 0.65 GB (pin
geometry).

Input transition of the trunk
-----------------------------

The constraints drive every input from ``BUFx4_ASAP7_75t_R`` with 10 fF on
the port. At ``core_clk`` the port net carries 23.7 fF in all (10 fF of
port load, 11.4 fF of wire and the root buffer's input):

::

   PORT core_clk slew rise  98.6 fall  75.8 ps
   ROOT clock_trunk_root/A    rise   53.5 fall  672.2 ps, slew rise 105.8 fall  85.0 ps
   ROOT clock_trunk_root/Y    rise   80.7 fall  704.1 ps, slew rise  23.9 fall  20.9 ps
   TRUNK repeater inputs that the trunk drives: 15, over 50 ps at SS: 11
   SLICES rise at the clock pins from 336.5 to 347.2 ps, spread 10.7 ps
   SLICES fall at the clock pins from 980.3 to 992.4 ps, spread 12.0 ps

=====================================  ====================  ====================
Figure at SS                           Sizing (trunk-1)      review-3
=====================================  ====================  ====================
transition at ``core_clk``             about 5 ps, assumed   98.6 ps rise, 75.8 ps fall
transition at the root's input         54.1 ps               105.8 ps rise
root buffer output                     66.3 ps               80.7 ps rise
slice clock pins                       321.4 ps              336.5 to 347.2 ps rise,
                                                             355.3 to 367.4 ps fall
repeater inputs over 50 ps             none                  11 of 15, up to 84.5 ps
=====================================  ====================  ====================

The falling edge is given less the half period (625 ps). The first stage is
14.4 ps later than the sizing, whose port net had 13.2 fF of load against
the 23.7 fF here. The rest of the trunk, from the root's output to the slice
pins, takes 255.8 to 266.5 ps against the sizing's 255.1 ps. The slews above
50 ps lie on the spine's run to the centre (70.8 to 84.5 ps) and at all
eight tap and slice buffers of the columns (50.0 to 71.5 ps). Why these
stages are slower than the sizing was not examined.

Clock-gate enables
------------------

Setup slack at the ``ENA`` pin of every ``ICG`` cell of the routed slice, at
SS in func with the constraints' 5% derates. A gate and its clones share
their enables and form one group:

==============  ======  ===============
Unit            Groups  Worst slack
==============  ======  ===============
u_control       40      +17.1 ps
u_ingress       10      +69.9 ps
u_queue         8       +105.7 ps
u_wbuf          84      +159.9 ps
u_fill_gate     1       +167.7 ps
u_mreq_gate     1       +407.9 ps
u_response      8       +484.9 ps
u_datapath      1       +820.5 ps
==============  ======  ===============

All 402 gates (153 groups) close, 26 groups within +50 ps. The worst is
``u_control.g_tag[37].u_gate.u_icg/ENA`` (+17.1 ps), launched from
``u_control.miss_victim[4]``. The gate's clock pin arrives at 139.8 ps
against 228.2 ps at the launching flop (both derated), and the gate's setup
is 43.4 ps. The slice's worst setup slack is +10.2 ps, at an endpoint that
is not a gate enable. The
list of groups is in ``build/review3/slice_SS/enable_slack_groups.txt``.

North and south halves of the slice tree
----------------------------------------

The root stands at (91.10, 128.66) um under the pin. The north half buffer
(``clkbuf_half_1_0``) is 31.9 um from it, the south one
(``clkbuf_half_0_0``) 102.0 um:

::

   ARRIVAL SS clkbuf_half_0_0/A    rise   45.6 fall  673.0 ps, slew  60.6 ps
   ARRIVAL SS clkbuf_half_1_0/A    rise   37.1 fall  664.6 ps, slew  37.1 ps
   SINKS SS clkbuf_half_0_0    7349 sinks,  200.9 to  244.5 ps, mean  217.6 ps, spread  43.6 ps
   SINKS SS clkbuf_half_1_0    7903 sinks,  191.6 to  237.2 ps, mean  209.4 ps, spread  45.6 ps

Arrivals and skew without derates at every corner, in ps:

=======  ==============  ==============  ==============  ==============  =====
Corner   North half in   South half in   North sinks     South sinks     Skew
=======  ==============  ==============  ==============  ==============  =====
SS       37.1            45.6            191.6 to 237.2  200.9 to 244.5  52.9
TT       30.2            39.0            153.0 to 188.7  160.7 to 198.1  45.1
FF       26.8            35.8            133.0 to 163.1  139.9 to 173.8  40.8
=======  ==============  ==============  ==============  ==============  =====

The south half is reached 8.5, 8.8 and 9.0 ps later at SS, TT and FF, and
the mean of its sinks lies 8.2, 8.6 and 8.8 ps later (217.6 against
209.4 ps at SS). The skew and insertion figures equal the specification's
slice-11 figures. The input slew of the south half buffer is 60.6 ps at SS,
59.3 ps at TT and 60.2 ps at FF.

Cells on the slice clock path
-----------------------------

Each register and macro clock pin was traced up to the slice clock pin:

=====  ======  ========
Cells  Pads    Sinks
=====  ======  ========
6      0       12,278
7      1       2,974
=====  ======  ========

The deepest path is root, south half, quadrant, region, pad
(``clock_balance_40``), gate clone, leaf. No path has a second pad.

Slice clock pin spacing
-----------------------

From the abstract the top reads (``build/top/ahc_slice.lef``) the clock pin
is on M5, 0.024 x 0.200 um, at 91.116 um. The abstract also covers the whole
slice with an M5 obstruction, which the script leaves out where it overlaps
the pin.

==================  ======  ==============  ==============
Pin                 Layer   Centre offset   Edge gap
==================  ======  ==============  ==============
``slice_id[2]``     M3      -0.459 um
``epoch``           M5      -0.336 um       0.312 um
``core_rst_n``      M3      -0.171 um
``mreq_valid``      M3      +0.153 um
``mreq_write``      M5      +0.336 um       0.312 um
``mreq_last``       M3      +0.477 um
==================  ======  ==============  ==============

In the routed top every slice clock net carries the ``clock_trunk`` rule
(minimum width, spacing 0.024 um on M4 and M5 and 0.128 um on M6 and M7).
The trunk reaches all eight pins on M5, on a vertical wire from the spine. Within 1 um of each pin the nearest other M5 shape (wires of other
nets, pins, obstructions, power) is 0.312 um away at seven slices, and
0.120 um at ``g_slice[5]``, where ``net50512`` runs on M5 in the spine
below the pin. Every pin keeps the rule and also four times the minimum
spacing (0.096 um):

::

   TOP g_slice\[5\].u_slice core_clk at (296.736, 272.970) um, net clock_trunk_slices1_1_net, rule clock_trunk, ...
     M5: nearest 0.120 um (wire net50512 at (296.880, 270.672) to (296.904, 272.028) um), rule 0.024 um,
     4x minimum 0.096 um, kept
   WORST M5: 0.120 um at g_slice\[5\].u_slice, rule 0.024 um

Not checked
-----------

- The trunk was timed at SS only. No other input transition was tried, and
  the layers of the slow trunk stages were not read.
- Enable slack was read in func at SS only, not in shift and not for hold.
  No latency was given to the gates before the tree, so the margin that
  synthesis and placement saw is not known.
- The slice sessions drive ``core_clk`` with the slice constraints' own
  ``BUFx4_ASAP7_75t_L`` (16.3 ps at the root's input at SS), not with the
  trunk's 33.6 to 38.7 ps, so slice arrivals are a few ps early against
  flat timing.
- At which corner the slice flow takes its branch means was not read.
- Spacing was measured within 1 um of each slice clock pin only, by this
  script, and not along the whole trunk. Sign-off's DRC covers the rule
  checks.
