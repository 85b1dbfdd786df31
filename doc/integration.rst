Integration notes for the atomic home cluster
=============================================

The atomic home cluster (``ahc_cluster``) is a hard block of
808.22 x 404.19 um in the ASAP7 PDK, timed for 800 MHz at SS, 0.63 V,
100 C. Two rows of four slices (``ahc_slice``, 193.48 x 129.06 um, hardened
once) lie on either side of a horizontal spine that holds the top logic. The
chip carries four clusters. Two revisions with the same function and ports
are delivered: the base, with the memory-side bus on the east edge, and the
ECO revision, with that bus on the north edge and larger fabric budgets. You
choose one once the chip floorplan is settled. The ports are specified in
"Interface of the atomic home cluster", and the floorplan, clocking and
budgets in "Design specification of the atomic home cluster".

Edges and pins
--------------

======================  ==============================================  =====  =====================================================
Edge                    Ports                                           Pins   Layers and position
======================  ==============================================  =====  =====================================================
west                    fabric ports (``fab_*``)                        584    M4 and M6, within the spine (y from 133.2 to 271.0 um)
east, base              memory-side bus (``mem_*``)                     1,157  M4 and M6, within the spine
north, ECO revision     memory-side bus, in the base's order            1,157  M7, eastern 40% of the edge (x from 484.93 um)
south                   register port, both resets, ``reg_clk``, scan   232    M3 and M7, at the mouths of the south row's channels
south-west corner       ``core_clk``                                    1      M7, in the core margin
======================  ==============================================  =====  =====================================================

Clocks
------

You feed ``core_clk`` at the south-west corner from the fabric's clock
spine. The block's own trunk reaches the eight slice clock pins over equal
lengths, and the top's registers, the port registers included, are balanced
to the mean arrival of the slices' registers. The limits are flat from the
pin to every register and SRAM clock pin, 595 ps of insertion delay and
100 ps of skew, shared at SS as given in the design specification, section
"Core clock" (330 ps for the trunk, 230 ps and 40 ps inside a slice).

==========================================  ==================  ==================  ==================  ==================
Figure                                      SS                  TT                  FF                  Run
==========================================  ==================  ==================  ==================  ==================
pin to each slice clock pin                 485.3 to 491.6 ps   401.4 to 407.3 ps   359.3 to 365.0 ps   top-6, tree stage
inside a slice, insertion and skew          244.5 and 52.9 ps   198.1 and 45.1 ps   173.8 and 40.8 ps   slice-11, routed
top registers against the slices' mean      -1.6 ps             -13.1 ps            -20.2 ps            top-6, tree stage
insertion delay, flat                       593.0 ps            481.2 ps            424.4 ps            flat-6, extracted
skew, flat                                  93.3 ps             85.8 ps             84.8 ps             flat-6, extracted
top registers, flat                         499.8 to 593.1 ps   395.6 to 476.8 ps   339.7 to 417.4 ps   flat-3, extracted
slice registers, flat                       528.3 to 592.2 ps   425.6 to 481.4 ps   373.1 to 424.6 ps   flat-3, extracted
==========================================  ==================  ==================  ==================  ==================

The top-6 figures are the flow's estimate at the clock-tree stage
(placement parasitics, no derates, every clock wire with M5's resistance and
the platform's capacitance). The trunk's sizing from the kit's extraction
rules predicts 321.4 ps to the slice pins instead (trunk-1), and only an
extracted trunk decides. top-6 balanced the top's registers, the port
registers among them, to 694.6 ps at SS, with 61 branches more than 8 ps off.

On the routed top, the clock balance stage of the sign-off ECO judges the
tree as built. It walks the tree from ``core_clk`` through buffers and clock
gates, takes each sink's arrival at SS, and adds the slice's own routed
insertion range at each slice clock pin. A top branch that holds no slice
and arrives more than 85 ps before the latest sink (the 100 ps skew limit
less 15 ps of margin) gets up to four delay buffers at its entry, as high
in the tree as it can be delayed without passing the latest sink. A tree
with no early branch is left as it is. On top-6 the early branch was the
west column node's clock gates.

The flat insertion and skew were measured on the final base (flat-6, on
signoff-9's parasitics), and the register ranges below them come from
flat-3, on the database of top-6's balance stage. Both flat limits were met
at every corner, at SS with 2.0 ps of insertion and 6.7 ps of skew to
spare. These figures are of the RTL before the slice fixes. No top of the
present RTL has been routed, so none of its clock figures is measured yet.
The routed slice of the present RTL (release-3) misses its own share, at
236.9 ps and 43.7 ps at SS, which stays open in ``signoff/pending`` as
``slice_clock_tree``.

The ECO revision must keep every register's clock arrival within 5 ps of
the base's. Its clock cells and clock wires are the base's, but its
clock-neighbour stage had to restore the wires beside them: the revision
removed the east-bound output chains that ran beside the east tap's clock
nets, and that alone moved arrivals by up to 20.1 ps at SS (eco-flat-1 on
top-eco-rev-7). On top-eco-rev-11 the arrivals stay within 4.62 ps of the
base's at SS, 3.70 ps at TT and 3.17 ps at FF (eco-flat-3), so the base's
clock figures above serve both revisions within that tolerance. The
revision's latest register at SS, in slice 6, arrives at 594.2 ps (592.1
ps in the base), within the 595 ps limit.

``reg_clk`` runs at 100 MHz, asynchronous to ``core_clk``, and can come from
any source. Its domain holds only the four-phase handshake and its
synchronizers, and in ``shift`` the test clock multiplexer clocks it from
``core_clk``. No record gives the insertion delay of ``reg_clk``. ``core_clk``
must run while either reset is asserted, and ``reg_clk`` while ``reg_rst_n``
is asserted. Either clock may stop at other times; a register access then
completes once both run.

Neighbor register latency
~~~~~~~~~~~~~~~~~~~~~~~~~

Every port budget counts from the block's mean clock arrival at its
registers, not from the clock pin. The constraints refer it to the register
nearest that mean (``-reference_pin``), which the resolved constraints of
each view name. The registers on the other side of each port, in the fabric
router, the L2 neighbor and the register-port master, must therefore be
clocked at the same arrival as the block's port registers. An offset comes
out of the setup budget on one side and the hold margin on the other, so you
must check it at chip level:

1. Run chip timing with propagated clocks on the block's netlist and SPEF,
   because the Liberty view refers its arcs to the clock pin.
2. Report the paths of each port group (``fab_req*``, ``fab_rsp*``,
   ``mem_req*``, ``mem_rsp*``, ``csr_*``) with the full clock expansion, for
   example ``report_checks -through [get_pins u_cluster/fab_req0_flit*]
   -format full_clock_expanded`` in OpenSTA.
3. On each path, the neighbor register's clock arrival must be within
   100 ps of the block's port register, and setup and hold must pass at the
   slow and fast corners.

Port budgets
------------

Every clock has 38 ps of setup and 8 ps of hold uncertainty. Every port is
driven by a ``BUFx4_ASAP7_75t_R``, loaded with 10 fF and has a minimum delay
of 0 ps. The last column is what remains between pin and port register.

============================  ===============  =======  =======  ==============
Ports                         Mode and clock   Base     ECO      Left inside
============================  ===============  =======  =======  ==============
fabric inputs                 func, core_clk   475 ps   625 ps   737 and 587 ps
fabric outputs                func, core_clk   500 ps   625 ps   712 and 587 ps
memory-side, both directions  func, core_clk   550 ps   550 ps   662 ps
register port (``csr_*``)     func, reg_clk    4 ns     4 ns     5,962 ps
scan ports (``scan_*``)       shift, core_clk  4 ns     4 ns     5,962 ps
both resets, maximum delay    every mode       1.25 ns  1.25 ns
============================  ===============  =======  =======  ==============

The fabric inputs are ``fab_req*_valid``, ``fab_req*_flit`` and
``fab_rsp*_credit``, and every other ``fab_*`` port is an output. The resets
have no hold check. In ``shift`` the fabric and memory-side ports keep the
base's ``func`` delays in both revisions, and in ``func`` the idle scan
ports carry 100 ps. Figures through an SRAM are estimates with 10% OCV,
because the kit's SRAM views are typical only.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous. Each is
synchronized in its own domain, takes effect at the fourth rising edge of its
clock after the pin falls and ends at the third after it rises. What each
does alone is given in the interface specification, section "Resets".

==============  ===================================================
Reset           Minimum length
==============  ===================================================
``core_rst_n``  16 cycles of ``core_clk``, with the clock running
``reg_rst_n``   8 cycles of ``reg_clk``, with the clock running
==============  ===================================================

At power-up, start both clocks, hold ``test_mode`` and ``scan_en`` at 0, and
assert both resets for at least these lengths. Hold ``csr_req`` low while
``reg_rst_n`` is low. The fabric and the L2 neighbor must follow
``core_rst_n`` as described below.

Fabric and L2 neighbor duties
-----------------------------

The fabric must:

- clear its request credit counters while ``core_rst_n`` is low, and send
  no flit until the block returns credits (interface specification,
  "Request credits"),
- return its response buffer depth on each port after every core reset, no
  earlier than the first request credit pulse and never above 255 credits
  ("Response credits"),
- keep request tags unique among each port's outstanding requests,
- resend every request answered RETRY once, with ``retry`` set, after the
  GRANT of its slice and group on the same port, in the order of the RETRY
  flits and back to back ("Retry and grant"),
- treat every request outstanding when ``core_rst_n`` fell as lost and
  resend none, since a resend after the reset is answered ERROR ("Errors").

The L2 neighbor must:

- discard every read of this cluster not yet returned while ``core_rst_n``
  is low, because the epoch bit covers only a return already on its way,
- perform the requests to one line in the order in which it takes them, so
  that a read after a write-back of the line returns the written data,
- return each read once, with its identifier, in any order,
- hold ``mem_rsp_valid`` and the data until the block raises
  ``mem_rsp_ready`` (at most every other cycle), and drop a held return in a
  core reset,
- take a request only in a cycle in which it raises ``mem_req_ready``
  ("Memory-side port").

Scan
----

Every register is a scan flop on one of 72 chains, which shift on
``core_clk`` at up to 100 MHz with ``test_mode`` and ``scan_en`` high, and
every clock gate is open while ``scan_en`` is high (interface specification,
"Scan and test").

=====================  ============  ==============================  ========================
Chains                 Bits          Clock in ``shift``              Flops per chain (scan-5)
=====================  ============  ==============================  ========================
8 in slice s           8s to 8s + 7  ``core_clk``                    1,964 or 1,965
7 in the top           64 to 70      ``core_clk``                    2,634 to 2,636
register-port domain   71            ``core_clk``, through the test  86
                                     clock multiplexer
=====================  ============  ==============================  ========================

The lengths come from scan-5, which traced and shifted every chain on the
placements of that time (15,716 flops per slice, 18,527 in the top). The
stitcher cuts each level's core flops into chains of equal count, so the
current slice-11 and top-6 (18,401 scan flops) differ, and neither was
traced. The ASAP7 scan flop (``SDFHx*``) has only an inverted output, so a
chain of odd length inverts its data. Take the chain order and inversions
from the scan-inserted netlist. Each ``scan_out`` is gated by ``scan_en``
and held at 0 while ``scan_en`` is low, so you can combine scan outputs
without a multiplexer.

Power
-----

The block's grid ends in an M8 and M9 mesh over the whole outline (1.6 um
straps at a 10.8 um pitch), and its ``VDD`` and ``VSS`` pins are the M9
straps. M7 straps carry the slices' M6 power pins up to the mesh. The block
assumes a bump array that connects directly to the M9 mesh, so the drop in
the package and in any chip grid above M9 is outside its budget. Because the
drops of the levels add, the static IR-drop limit of 3% per rail is shared
as 1% in a slice, from its power pins, and 2% in the top grid, from the M9
pins. The analysis takes 1.2 mW per ``fakeram7_64x256``, 0.6 mW per
``fakeregfile_128x64`` and the standard cells' power from the testbench's
sustained workload.

slice-11 drops 0.569% on VDD and 0.620% on VSS in sign-off (signoff-5), and
0.638% and 0.631% in the project's own IR script (targets-6). The top grid
of the final base drops 0.433% on VDD and 0.415% on VSS from its M9 pins in
the same script (targets-6, with signoff-9's workload power), so the two
levels together stay near 1.1% on each rail against 3%. The LEF view
blocks every layer that the block uses, M1 to M9, over its outline, so no
chip wire may cross it.

Pin orders
----------

Each pin-order file lists every signal pin with its edge, layer and
position (the pin centre in um from the west end of a north or south edge,
or the south end of an east or west edge). Its header names the make target
and the database that wrote it.

=========================================  ==============================  =====================================
File                                       Written by                      From
=========================================  ==============================  =====================================
``handoff/pins/ahc_slice.pins``            ``make handoff-pins-slice``     the final slice database (slice-11)
``handoff/pins/ahc_cluster_base.pins``     ``make handoff-pins-base``      the final base top database
``handoff/pins/ahc_cluster_eco.pins``      ``make handoff-pins-eco``       the final ECO database
=========================================  ==============================  =====================================

``make pin-order-check`` compares the memory-side bus (``mem_*``) of the two
top files. It fails unless the base has every bus pin on the east edge, the
ECO revision every bus pin on the north edge east of 0.6 of the die width,
and the names follow in the same sequence from the start of each edge, so
the base's southernmost bus pin is the ECO revision's westernmost. All
three files are written from the final databases (the base after the swap
stage, the ECO revision of top-eco-rev-11), and the check passes on them:
1,157 bus pins, the ECO's on the north edge from x = 484.93 um, in the
base's order.

Hand-off views
--------------

``make handoff`` writes the views of each level from the final database and
GDS that its sign-off configuration names, into ``build/handoff/ahc_slice``,
``build/handoff/ahc_cluster_base`` and ``build/handoff/ahc_cluster_eco``.
Each level first rewrites its pin-order file and copies it there, and the
target ends with ``make pin-order-check``. ``make handoff-slice``,
``make handoff-base`` and ``make handoff-eco`` build one level, and
``HANDOFF_SLICE_ODB``, ``HANDOFF_BASE_ODB`` or ``HANDOFF_ECO_ODB`` (with the
matching ``_GDS``) point it at another database.

=======================================  ==============================================================
File (``NAME`` is the level's design)    Contents
=======================================  ==============================================================
``NAME.gds``                             the final layout, the top's with the slices merged
``NAME.lef``                             abstract with every used layer blocked over the outline
``NAME_slow.lib``, ``_typ``, ``_fast``   timing models at SS, TT and FF, one corner a session, from the
                                         routed database and its extraction, clock ports undriven
``NAME.v``                               netlist, scan inserted, without fill, decap, tap and supply pins
``NAME_slow.spef``, ``_typ``, ``_fast``  parasitics, three copies of the one extraction that the kit's
                                         single set of rules gives
``NAME_func.sdc``, ``NAME_shift.sdc``    constraints of each mode, resolved as sign-off reads them
=======================================  ==============================================================

The top's netlist holds the slices as ``ahc_slice`` instances and its SPEF
covers the top's own nets, so you read the slice's views under each
instance. The top's timing models come from ``func``. The frozen slice's
views serve both revisions. The slice's and the base's views were written by ``make handoff-slice``
and ``make handoff-base`` (handoff-1), and the ECO revision's by ``make
handoff-eco`` on top-eco-rev-11 (handoff-3); the combined ``make handoff``
target, which runs the same three and the pin-order check, was not run as
one command.

Sign-off status
---------------

No layout of the present RTL is signed off. The slice RTL has changed since
the layouts below, so the slice and both revisions of the top are to be
laid out again and signed off by one ``make signoff`` run, which also
shifts every scan chain on the three final databases. The last layouts, of
the older RTL, passed the sign-off command, but no scan shift ran on any of
their final databases:

==============  ======================================================================
Level           Last layout and its sign-off run (older RTL)
==============  ======================================================================
slice           slice-11, SIGNOFF PASS in signoff-5: setup +10.2 ps and hold +8.1 ps
                at the worst corners, 0 pins over the 320 ps transition limit, IR
                drop 0.569% on VDD and 0.620% on VSS against 1%, DRC and LVS pass
base top        top-6 after its second ECO round and the swap stage: SIGNOFF PASS
                (signoff-9), setup +24.3 ps, hold +7.8 ps; flat timing met in func
                and shift at SS and FF (flat-5), flat clock met (flat-6)
ECO revision    top-eco-rev-11, SIGNOFF PASS in signoff-eco-4: setup +44.5 ps, hold
                +8.2 ps, clock slew 59.2 ps, 5.26% of the base's cells added or
                moved; flat timing met, flat clock met (594.2 ps at SS) and
                register arrivals within 4.62 ps of the base's (eco-flat-3)
==============  ======================================================================

The slice's clock share, which sign-off does not judge, stays open (see
"Clocks").
