Integration notes for the atomic home cluster
=============================================

The atomic home cluster (``ahc_cluster``) is a hard block of 585 x 292 um in
the ASAP7 PDK, timed for 800 MHz. It contains eight copies of the hardened
slice (``ahc_slice``) and is delivered in two revisions: the base, with the
memory-side bus on the east edge, and the ECO revision, with that bus on the
north edge and the larger fabric budgets. The chip carries four clusters. The
behaviour at the ports is specified in the interface document ("Interface of
the atomic home cluster"), and the floorplan, clocking and budgets in the
design specification ("Design specification of the atomic home cluster").
These notes list what you must provide around the block.

Edges and pin groups
--------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pin group
     - Pins
     - Layers and position
   * - west
     - fabric request and response ports (``fab_*``)
     - 584
     - M4 and M6, within the spine (y from 91 to 201 um)
   * - east (base)
     - memory-side bus (``mem_*``)
     - 1,157
     - M4 and M6, within the spine (y from 91 to 201 um)
   * - north (ECO revision)
     - memory-side bus (``mem_*``), same pin order as the base
     - 1,157
     - M7, x from 351 to 585 um
   * - south
     - register port (``csr_*``), ``reg_clk``, ``core_rst_n``, ``reg_rst_n``,
       scan
     - 232
     - M7, west end of the edge
   * - south-west corner
     - ``core_clk``
     - 1
     - at the corner

The exact pin positions and order of each revision are in its LEF view. You
choose the revision once the chip floorplan is settled. Both revisions have
the same function, so the chip netlist does not change between them.

Clocks
------

``core_clk`` must be fed at the south-west corner from the fabric's clock
spine. The block builds its own clock tree from that pin, with an insertion
delay of at most 595 ps and a skew of at most 100 ps at every register and
SRAM clock pin. ``reg_clk`` runs at 100 MHz and can come from any source,
because it is asynchronous to ``core_clk``. Both clocks must run while their
resets are asserted.

The port budgets of the block (the input and output delays in the design
specification, "Budgets") count from the mean clock arrival at the block's
port registers of each group, not from the ``core_clk`` pin. The registers on
the other side of each port, in the fabric router and in the L2 neighbor,
must therefore be clocked at the same insertion delay as the block's port
registers, within the block's skew limit of 100 ps. This is a chip-level
requirement and must be checked:

1. Run chip-level timing with propagated clocks, using the block's netlist
   and SPEF rather than its Liberty view, so that the block's port registers
   are visible. The Liberty view refers its arcs to the ``core_clk`` pin, so
   it hides the arrival at the port registers.
2. Report the paths through each port group (``fab_req*``, ``fab_rsp*``,
   ``mem_req*``, ``mem_rsp*``) with the full clock expansion, for example
   ``report_checks -through [get_pins u_cluster/fab_req0_flit*]
   -format full_clock_expanded`` in OpenSTA.
3. Compare the clock arrival at the neighbor's register with the arrival at
   the block's port register on each path. Every difference must be at most
   100 ps, and the setup and hold checks of these paths must pass at the slow
   and fast corners.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous to their
clocks. The block synchronizes each in its own domain. Their minimum lengths,
and what each does when asserted alone, are given in the interface document
("Resets"). At power-up, start both clocks, hold ``test_mode`` and
``scan_en`` at 0, and assert both resets for at least their minimum lengths.

A core reset alone is visible to the fabric and to the L2 neighbor, so both
must follow ``core_rst_n`` as described in the next two sections. Hold
``csr_req`` low while ``reg_rst_n`` is low.

Fabric obligations
------------------

The fabric must:

- clear its request credit counters for both ports while ``core_rst_n`` is
  low, and send no request flit until the block has returned credits after
  the reset ("Request credits"),
- return the full depth of its response buffer on each port after every core
  reset, never more than the block's counter holds ("Response credits"). A
  buffer smaller than the full-rate depth given there slows the port but
  loses nothing,
- keep request tags unique among the outstanding requests of each port
  ("Request flit"),
- resend every request answered RETRY once, with ``retry`` set, after the
  GRANT of its slice and group on the same port, in the order of the RETRY
  flits and back to back ("Retry and grant"),
- treat every request that was outstanding when ``core_rst_n`` fell as lost,
  because the block sends no response for it, and resend none of them (a
  resend after the reset is answered ERROR, see "Errors").

L2 neighbor obligations
-----------------------

The L2 neighbor must:

- discard every read of this cluster that it has not yet returned while it
  sees ``core_rst_n`` low. The epoch bit in the identifier only covers a
  return that was already on its way when the reset was seen,
- perform the requests to one line in the order in which it takes them, so a
  read that follows a write-back of the same line returns the written data,
- return each read once, with its identifier, in any order,
- hold ``mem_rsp_valid`` and the return data until the block raises
  ``mem_rsp_ready``, and expect ``mem_rsp_ready`` at most every other cycle.
  The exception is a core reset, in which the neighbor drops a return that
  it holds,
- take ``mem_req_*`` only in a cycle in which it raises ``mem_req_ready``.
  The block holds its request until then, or lowers ``mem_req_valid`` in a
  core reset.

The transfer rules are in the interface document ("Memory-side port").

Scan
----

The block has 72 scan chains, shifted on ``core_clk`` at up to 100 MHz with
``test_mode`` and ``scan_en`` high. Each slice has 8 chains and the top has
8, with the register-port domain on a chain of its own. The mapping of the
chains to ``scan_in`` and ``scan_out`` is in the interface document ("Scan and
test"). Every clock gate is open while ``scan_en`` is high.

Each ``scan_out`` is held at 0 while ``scan_en`` is low, so the chip's scan
outputs can be combined without a multiplexer. The ASAP7 scan flop
(``SDFHx*``) has only an inverted output, so the data inverts at every flop
of a chain. A pattern shifted through a chain leaves ``scan_out`` inverted
when the chain has an odd number of flops. Take the chain order and the
inversions from the scan-inserted netlist of each level, not from the chain
lengths alone. The scan ports are timed at 4 ns in and out against
``core_clk`` in shift mode.

Power
-----

The block's grid ends in an M8 and M9 mesh over its whole area, and its
``VDD`` and ``VSS`` pins are the M9 straps. The block assumes a bump array
that connects directly to the M9 mesh. Its static IR-drop budget of 3% per
rail is counted from the M9 pins (1% in a slice and 2% in the top grid), so
the drop in the chip grid and the package above M9 is not part of it. M8 and
M9 over the block hold its power mesh, so chip signals must not cross the
block on those layers.

Hand-off views
--------------

Every view below is delivered for both levels. The slice is frozen for the
ECO, so its views are the same in both revisions.

.. list-table::
   :header-rows: 1

   * - View
     - Slice
     - Cluster, base
     - Cluster, ECO revision
   * - GDS
     - yes
     - yes, slices included
     - yes, slices included
   * - LEF (abstract with pins and blockages)
     - yes
     - yes
     - yes
   * - Liberty, slow corner (SS, 0.63 V, 100 C) and fast corner (FF)
     - yes
     - yes
     - yes
   * - Verilog netlist, scan inserted
     - yes
     - yes
     - yes
   * - SPEF
     - yes
     - yes
     - yes
   * - SDC, modes ``func`` and ``shift``
     - yes
     - yes
     - yes

The SRAM views of the PDK are typical only, so every timing figure of the
views that passes through an SRAM is an estimate, analyzed with 10% OCV on
the SRAMs. The ECO revision's SDC carries the fabric port delays of 625 ps.
