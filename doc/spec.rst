Design specification of the atomic home cluster
===============================================

The atomic home cluster (``ahc_cluster``) executes far atomic operations for
one quarter of the accelerator's address space. It contains eight slices
(``ahc_slice``) and the top logic that connects them to two fabric ports on
the west edge, the memory-side bus to the L2 neighbor on the east edge and the
register port on the south edge. The design is built in the ASAP7 PDK for
800 MHz (1.25 ns) at the slow corner (SS, 0.63 V, 100 C) and signed off at two
levels: the slice, hardened once and placed eight times, and the cluster top,
which holds the slices as hard blocks.

Each slice is the home of the lines that the address hash maps to it. It holds
``LINES`` = 40 line-buffer entries of 64-byte lines, whose 256-bit halves sit
in two ``fakeram7_64x256`` macros, an 8-entry ALU queue, the ALU with
same-address forwarding, a write buffer of 2 x 40 - 64 = 16 entries for
operations and 4 for fills, and the retry-chain manager with its
``fakeregfile_128x64`` macro. The cluster therefore contains 24 macros. What is
seen at the ports and registers is given in the interface document
("Interface of the atomic home cluster"), which you should read first.

Normal operation
----------------

A request flit enters on the west edge and is registered at the fabric input
register. The top hashes its address to a slice and loads the steering
register, whose two request buses run east along the spine to the ingress
register of every slice. The slice looks up the line, reads the half from its
SRAM, selects the word and returns the old value in a response flit. The flit
crosses back to the west edge through a half-spine merge and the final merge,
which keep the flits of every slice in order on each port.

Hit latency is counted from the cycle in which the request flit is valid at
the input pins to the cycle in which its response is valid at the output
pins, so each register on the path adds one cycle. A hit passes these eight
registers:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Level
     - Work in the cycle before it
   * - E0
     - fabric input register
     - top, west end
     - capture from the pins
   * - E1
     - steering register
     - top, west end
     - address hash, slice credit check
   * - E2
     - slice ingress register
     - slice
     - crossing of up to about 520 um of spine
   * - E3
     - lookup register
     - slice
     - tag compare of the next request, hit line and half location
   * - E4
     - SRAM address and pipeline register
     - slice
     - group and queue checks, issue decision, write buffer allocation
   * - E5
     - operand register
     - slice
     - word select from the SRAM, the write buffer or the forward path
   * - E6
     - slice response register
     - slice
     - ALU beside it, response loaded from the operand register
   * - E7
     - half-spine merge register
     - top, half-spine centre
     - crossing to the merge, 4-to-1 selection
   * - E8
     - fabric output register
     - top, west end
     - crossing to the west end, 2-to-1 selection

A hit therefore takes 9 cycles against the requirement of at most 10. The
first synthesis of the slice missed 1.25 ns by 372 ps in a single cycle of
tag compare, issue decision and state update, so the lookup was split over
two cycles, and 1 cycle remains in reserve for a register on a spine
crossing. The response carries the old
value, so it does not wait for the ALU. The same-address loop (operand select,
64-bit add or compare, result multiplexer back to the operand register) must
still close in one cycle.

A request that misses waits in its queue entry while the slice reads the line
from the L2 neighbor. Requests that find the queue full are answered RETRY
and released later by a GRANT, as the interface document describes in
"Retry and grant".

Top
---

All top logic sits in the spine, the horizontal band between the two rows of
slices.

.. list-table::
   :header-rows: 1

   * - Unit
     - Where
     - Contents
   * - fabric ingress
     - west end
     - input registers, an 8-flit credited buffer per port, the address hash,
       8 ingress credits per slice shared by both ports, and the steering
       register, whose two 192-bit request buses run east to every slice
   * - response merges
     - a node at each half-spine centre, final merge at the west end
     - per port, a registered 4-to-1 merge of the four slices of each half,
       then a 2-to-1 merge into the fabric output register, each keeping the
       flits of every slice in order
   * - credit-grant arbiter
     - west end
     - holds the fabric's response credits of each port and grants them to
       the slices round-robin, so that no merge stage blocks
   * - write merge chain
     - one node in each column's spine segment, chained eastward
     - a registered 3-to-1 merge of the column's two slices and the upstream
       node, carrying one 256-bit beat per cycle, starvation-free, and never
       separating the two beats of a write-back
   * - read distribution bus
     - east end to west end
     - one bus of 256-bit beats, registered once at mid-spine, from which each
       slice captures the beats whose identifier names it
   * - memory-side I/O registers
     - spread in pin order along the spine's east 230 um
     - output registers that join the two beats of a write-back into one
       512-bit request, and input registers whose 512-bit return is sent west
       as two beats, half 0 first
   * - register port
     - south-west of the spine
     - four-phase handshake in ``reg_clk``, its synchronizers, and a registered
       register bus to the slices in ``core_clk``
   * - reset and scan control
     - south-west of the spine
     - two-flop reset synchronizers, a registered synchronous reset to each
       slice, and the test clock multiplexer

Memory data as beats
~~~~~~~~~~~~~~~~~~~~

The spine carries the memory data as 256-bit beats rather than whole lines,
to relieve the spine's busiest sections and the slices' pin edges.

With whole lines, the write merge chain carries 626 wires and the read bus
523 wires across every spine section. With beats they carry 339 and 268, so
each section loses 542 horizontal wires. The chain does not carry bits 5:0
of the line address, which are 0 in every memory request, and the
memory-side output register drives ``mem_req_addr[5:0]`` low.

The spine was planned 110 um tall, where M4 (pitch 0.048 um) and M6 (pitch
0.064 um) give 2,291 + 1,718 = 4,009 horizontal tracks, or about 3,000 after
the global router's stock reduction of 25%. Both request buses, the response
merges and the control buses come on top, so the saving was about a fifth of
the usable tracks. The spine of the real outline is 143.37 um tall, with
5,227 tracks.

The pin table in "Slice pins" adds up to 1,193 pins. With whole lines the
write data, write mask and read data grow by 256, 32 and 256 bits and the
beat markers ``mreq_last`` and ``mrsp_half`` go away, which gives
1,193 + 544 - 2 = 1,735 pins on the 138.75 um edge (see "Floorplan and
sizes"). The ASAP7 technology LEF gives M3 a pitch of 0.036 um and M5 one of
0.048 um, which is 3,854 and 2,890 tracks on that edge, or 3,372 pin sites at
the pin placer's spacing of two tracks. Both variants fit. The beat interface
uses 35% of the sites and whole lines would use 51%, and each pin is routed
into the spine beside the same pin of the mirrored slice across it, so the
lower density leaves the spine's vertical layers room for the wires that turn
onto M4 and M6.

A consequence is that the read distribution bus takes two cycles for one
return, so the cluster takes at most one return from the memory bus every
two cycles (``mem_rsp_ready`` is raised at most every other cycle). A
write-back likewise takes two cycles on the write merge chain, while a read
request takes one. At 800 MHz one line every two cycles is
64 B x 400 MHz = 25.6 GB/s of read bandwidth for the whole cluster.

Floorplan and sizes
-------------------

The sizes below are estimates, derived from the cell-count estimates in
"Budgets". They are replaced by measured figures after the first placement
of each level, and the die areas then become goals in the limits.

Slice outline
~~~~~~~~~~~~~

The macro sizes come from their LEF views:

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Area (um2)
     - Per slice
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1,556.1
     - 2
   * - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - 280.9
     - 1

The three macros take 2 x 1,556.1 + 280.9 = 3,393 um2. About 4,900 um2 of
standard cells (taps included, fill and decap excluded) at 53% utilization
need 4,900 / 0.53 = 9,245 um2 of core outside the macros, so the slice core
is 9,245 + 3,393 = 12,638 um2. The height follows from the top outline below
and the width from the four columns, which gives 138.75 x 91 um
(12,626 um2, about 139 x 91 um). Its utilization is then
4,900 / (12,626 - 3,393) = 53.1%. Utilization is counted as standard-cell
area over the core less the macros.

The RTL at ``LINES`` = 40 gives far more than the planned 4,900 um2. The
placed slice (run slice-7) holds 11,428 um2 of standard cells in 76,233
cells, so the outline was sized again for that area, at an aspect of about
1.5:1, to 195.804 x 130.41 um (3,626 sites by 483 rows, 25,535 um2), where
its utilization is 11,428 / (25,535 - 3,393) = 51.6%. At exactly 53% the same
area needs 11,428 / 0.53 + 3,393 = 24,955 um2, or 193.48 x 129.06 um (3,583
sites by 478 rows), 2.3% less.

Both ``fakeram7_64x256`` macros sit flush with the far corners, away from the
pin edge, with their pin edges turned toward the centre of the slice. The
``fakeregfile_128x64`` stands on the east edge 4 um above the east SRAM,
with its pins toward the centre. On the far edge between the SRAMs it blocked
M2 and M4 across the band that the SRAM data buses cross, and global routing
overflowed there (runs slice-4 and slice-5 in the slice routing record). Together they take
2 x 33.25 + 8.36 = 74.9 um of the width and 46.8 um of the height, which
leaves a band of 91 - 46.8 = 44.2 um along the pin edge for the ingress and
the port registers.

Top outline
~~~~~~~~~~~

The outline follows from the slice abstract and is a 2:1 rectangle. Two rows
of four slices lie on either side of the spine. The south row is placed R0
with its pins facing north, and the north row is mirrored (MX) with its pins
facing south. With the slice at 195.804 x 130.41 um (run slice-7) and a core
margin of 2.16 um, the figures are these:

- Columns: the column pitch is the multiple of 0.432 um nearest to a slice
  and a 10 um channel, 205.632 um, so that every slice's M3 and M5 pins and
  its sites land on the top's tracks. The channels are 9.828 um wide, and
  the columns start at x = 2.160, 207.792, 413.424 and 619.056 um.
- Width: 3 x 205.632 + 195.804 + 2 x 2.16 = 817.02 um.
- Spine height: what a 2:1 outline leaves, in whole rows, 408.51 - 2 x
  130.41 - 2 x 2.16 = 143.37 um (531 rows). The die is 817.02 x 408.51 um.
- Spine routing: M4 and M6 give 143.37 / 0.048 = 2,987 and 143.37 / 0.064 =
  2,240 horizontal tracks, 5,227 in all, or about 3,900 after the global
  router's stock 25% reduction. Power straps are kept off M4 and M6 in the
  spine, and the layer adjustments of the spine are set from its congestion
  map.

The planned slice of 139 x 91 um gave a 585 x 292 um outline with a 110 um
spine. The real slice is 2.8 times the planned cell count (see Size), and the
top grew with it.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers and position
   * - west
     - fabric request and response ports
     - 2 x (193 + 1) + 2 x (97 + 1) = 584
     - M4 and M6, within the spine's height
   * - east
     - memory-side bus (``mem_req_*``, ``mem_rsp_*``)
     - 632 + 1 + 523 + 1 = 1,157
     - M4 and M6, within the spine's height
   * - south
     - register port, ``core_rst_n``, ``reg_rst_n``, ``reg_clk``, scan
     - 83 + 2 + 1 + 146 = 232
     - M3 and M7, at the mouths of the three channels of the south row
   * - south-west corner
     - ``core_clk``
     - 1
     - at the corner

The east edge holds the most pins. Within the spine's 143.37 um, M4 and M6
give 1,493 + 1,120 = 2,613 sites at two tracks, so the 1,157 memory-side pins
use 44% of them. These pins are on horizontal layers and their wires run straight
west along the spine to their registers, so the half-use rule of the slice
edge does not apply. On the west edge the 584 fabric pins use 22% of the same
2,613 sites. The south pins sit at the mouths of the channels between the
south slices, on M3 and M7, which carry no power straps there, and their
wires run north in the channels to the spine. Each channel takes one group
(the register port and resets, the scan inputs, the scan outputs) at a
0.08 um step.

Routing layers and power
~~~~~~~~~~~~~~~~~~~~~~~~

The slices route signals on M1 to M6 and the top on M1 to M7. M8 and M9 carry
only power. The slice has rails on M1 and M2, straps on M5 and M6 and its
power pins on M6. The top has rails on M1 and M2 in the spine, M7 straps over
the slices and the spine, which connect to the slice power pins and the spine
rails, and an M8 and M9 mesh over
the whole block, which is fed at an assumed bump array on M9.

The static IR-drop limit of 3% per rail is split between the levels, because
their drops add: 1% inside a slice, measured from the slice power pins, and
2% in the top grid, measured from the M9 mesh to the slice power pins and the
spine's cells. For the analysis the 64x256 macros draw 1.2 mW each and the
128x64 macro 0.6 mW, which is 2 x 1.2 + 0.6 = 3.0 mW per slice and 24 mW for
the 24 macros. The power of the standard cells is taken from the activity of
the testbench's sustained workload.

Clocking, reset and test
------------------------

Core clock
~~~~~~~~~~

``core_clk`` enters at the south-west corner. The top builds its own trunk
from the pin to the centre of the spine at (408.51, 204.26) um, where it branches
east and west, with one tap per column in the spine that serves both slices of
the column and the column's spine logic. The farthest slice clock pin is
408.51 + 204.26 = 612.8 um from the pin to the spine centre, then
716.96 - 408.51 = 308.4 um east to the centre of the east column, then 71.7 um
to the slice's pin edge, about 993 um in all (717 um with the planned
outline). Inside a slice the clock pin sits at the middle of the pin edge,
and the farthest register is 195.8 / 2 + 130.4 = 228 um away. All slice clock pins and the top's leaf
clusters are balanced to one latency. Clock buffers are swapped to SLVT by
script while the registers stay LVT, and every gated clock net is handed to
the tree builder so that gated branches are balanced with the rest.

Insertion delay and skew are measured flat across both levels, with extracted
parasitics and without OCV derates, at every register and SRAM clock pin, at
every corner. Insertion delay is the largest arrival and skew the spread of
the arrivals. OCV and uncertainty act on slack, not on these figures.

.. list-table::
   :header-rows: 1

   * - Part
     - Insertion delay (ps)
     - Skew (ps)
   * - top trunk, from the pin to the slice clock pins
     - 330
     - 30 between slice clock pins
   * - inside a slice
     - 230
     - 40
   * - top registers against the slices
     -
     - 30
   * - margin
     - 35
     -
   * - limit
     - 595
     - 100

Register-port clock and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_clk`` runs at 100 MHz, asynchronous to ``core_clk``. Its domain holds
only the four-phase handshake and its synchronizers. Every crossing between
the two domains goes through a two-flop synchronizer behind a wrapper and is
bounded by a ``set_max_delay`` of at most 1.25 ns.

Modes and scan
~~~~~~~~~~~~~~

The design has two modes, ``func`` and ``shift``. In ``func`` ``core_clk`` has
a period of 1.25 ns and ``reg_clk`` of 10 ns. In ``shift`` every chain shifts
on ``core_clk`` at 100 MHz (10 ns), and ``test_mode`` selects ``core_clk`` for
the register-port domain through the test clock multiplexer. Every register
is scanned. Each slice has 8 chains and the top has 8, with the register-port
domain alone on the last of them, so 8 x 8 + 8 = 72 chains in all. No chain
ends on the first stage of a synchronizer. Every port has a delay in every
mode. In ``shift`` the functional ports are constrained against ``core_clk``,
and in ``func`` each ``scan_out`` is gated by ``scan_en`` so that case
analysis holds it at 0.

Clock gates are ICG cells behind a wrapper (``ahc_clock_gate``) with their
test enable on ``scan_en``, so every gate is open while the chains shift.

Resets
~~~~~~

Each reset is synchronized by two flops in its own clock domain and then
distributed as a registered synchronous reset, because no ASAP7 scan flop has
an asynchronous reset. The top registers the core reset once more for each
slice. The reset inputs are bounded like the crossings. What each reset does
and its minimum length are given in the interface document ("Resets").

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
     - Left inside the block per cycle
   * - setup uncertainty, hold uncertainty
     - 38 ps, 8 ps, every clock and mode
     -
   * - OCV
     - 5% early and late on cells and nets, 10% on the SRAMs, whose views are
       typical only
     -
   * - fabric port delays (``func``)
     - input 475 ps, output 500 ps
     - 1,250 - 475 - 38 = 737 ps in, 1,250 - 500 - 38 = 712 ps out
   * - memory-side port delays (``func``)
     - 550 ps in and out
     - 1,250 - 550 - 38 = 662 ps
   * - register port delays (``func``)
     - 4 ns in and out, against ``reg_clk``
     - 10,000 - 4,000 - 38 = 5,962 ps
   * - scan port delays (``shift``)
     - 4 ns in and out, against ``core_clk``
     - 10,000 - 4,000 - 38 = 5,962 ps
   * - crossings and reset inputs
     - ``set_max_delay`` of at most 1.25 ns
     -
   * - insertion delay, skew
     - at most 595 ps, at most 100 ps
     -
   * - static IR drop
     - 1% in a slice, 2% in the top, 3% per rail
     -
   * - SLVT
     - at most 28% of the cells at each level and overall
     -
   * - cells (estimate)
     - about 27,000 placed cells per slice and 16,000 of the top's own,
       8 x 27,000 + 16,000 = 232,000 in all
     -

Port budgets are counted from the mean clock arrival at the port registers of
each port group, so the block's insertion delay does not enter them. The
figures in the last column are what remains for the path between the pin and
its port register, before the 5% OCV. Timing figures that rest on the SRAM
views are estimates, because those views are typical only.

ECO revision
------------

After base sign-off, one ECO revision is made on the frozen top's routed
database. It raises the fabric input and output delays to 625 ps, which
leaves 1,250 - 625 - 38 = 587 ps inside the block in both directions. It also
moves the memory-side bus from the east edge to the eastern 40% of the north
edge, from x = 817.02 - 0.4 x 817.02 = 490.21 um to 817.02 um, in the same
pin order.
Function is unchanged: the ECO is proved equivalent to the frozen RTL and
signed off again with the same insertion-delay and skew limits.

The following are frozen: the slice databases, the top clock tree (no clock
cell is added, removed, resized or moved), the clock latency and the flop
count. At most 12% of the top's cells may be added or moved, which is about
0.12 x 67,570 = 8,100 cells with the top's placed size (run top-3).

Two choices in the base make the move possible:

- The memory-side I/O registers are spread in pin order along the spine's
  east 327 um, which lies under the 326.8 um of north-edge pin sites. Each
  moved pin therefore lands a few micrometres from its register, and its
  wire runs on M7 over the north slice (130.4 um) into the spine, with little
  horizontal wire added to the spine.
- M7 over the north-east slices is kept free of top signal routes. From
  x = 490.21 to 817.02 um, M7 gives 326.81 / 0.064 = 5,106 tracks, or 2,553
  sites at two tracks, so the 1,157 pins use 45% of them. The top's M7 power
  straps in that span must therefore leave at least 2 x 1,157 = 2,314
  tracks, and take at most 2,792 tracks (55%).

Moving the buffers of the 1,157 moved ports and rerouting their nets is
estimated at about 1,200 cells, or 1.8% of the top's 67,570 placed cells,
within the 12% limit. A trial global route of the east section with the moved
pins is run before the base is frozen.

Slice
-----

The slice (``ahc_slice``) is hardened once and placed eight times. Every slice
port is registered inside the slice, and no path passes combinationally
through it. Its pins face the spine.

Slice pins
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Width
     - Direction
     - Description
   * - ``core_clk``
     - 1
     - in
     - Core clock
   * - ``core_rst_n``
     - 1
     - in
     - Synchronous reset, active low, registered in the top
   * - ``slice_id``
     - 3
     - in
     - Slice number, tied in the top
   * - ``epoch``
     - 1
     - in
     - Current reset epoch, static outside reset
   * - ``req0_valid``, ``req1_valid``
     - 1
     - in
     - Steered request for this slice from fabric port 0 or 1
   * - ``req0_flit``, ``req1_flit``
     - 192
     - in
     - Request flit, shared by every slice
   * - ``req_credit``
     - 1
     - out
     - One pulse for each ingress entry freed
   * - ``rsp_valid``
     - 1
     - out
     - Response flit present
   * - ``rsp_port``
     - 1
     - out
     - Fabric port of the flit
   * - ``rsp_flit``
     - 96
     - out
     - Response flit
   * - ``rsp0_credit``, ``rsp1_credit``
     - 1
     - in
     - One pulse for each entry freed in the top's response merge input of
       that port
   * - ``mreq_valid``
     - 1
     - out
     - Memory request beat present
   * - ``mreq_write``
     - 1
     - out
     - Write-back beat
   * - ``mreq_last``
     - 1
     - out
     - Last beat of a request (a read has one beat, a write-back two)
   * - ``mreq_addr``
     - 44
     - out
     - Byte address of the line, bits 5:0 are 0 and the top does not read
       them
   * - ``mreq_wdata``
     - 256
     - out
     - Half of a write-back, half 0 in the first beat
   * - ``mreq_wmask``
     - 32
     - out
     - Byte mask of that half
   * - ``mreq_id``
     - 10
     - out
     - Request identifier
   * - ``mreq_credit``
     - 1
     - in
     - One pulse for each beat entry freed in the column's write merge node
   * - ``mrsp_valid``
     - 1
     - in
     - Read return beat present on the read bus
   * - ``mrsp_half``
     - 1
     - in
     - Half carried by the beat, half 0 first
   * - ``mrsp_rdata``
     - 256
     - in
     - Half of a line
   * - ``mrsp_id``
     - 10
     - in
     - Identifier of the read
   * - ``reg_sel``
     - 1
     - in
     - Register access to this slice
   * - ``reg_write``
     - 1
     - in
     - Write access
   * - ``reg_addr``
     - 2
     - in
     - Counter number: 0 OPS, 1 RETRIES, 2 MISSES, 3 GRANTS
   * - ``reg_wdata``
     - 32
     - in
     - Write data
   * - ``reg_rdata``
     - 32
     - out
     - Read data, 0 unless the slice is selected, two cycles after ``reg_sel``
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - Scan shift enable and test mode
   * - ``scan_in``
     - 8
     - in
     - Chain inputs
   * - ``scan_out``
     - 8
     - out
     - Chain outputs

A beat on ``mreq`` is sent only while the slice holds a credit for the
column's write merge node, which returns 2 credits after reset. A slice
captures a read return beat when ``mrsp_id`` names its slice and the current
epoch. A slice has at most 2 fills outstanding and always accepts their
returns. The response bus carries one flit per cycle for either port, sent
only while the slice holds a credit for that port's merge input, which
returns 4 credits per port after reset. The top returns 8 ingress credits
for each slice after reset, shared by both request buses.

Pipeline
~~~~~~~~

A hit passes these registers, numbered by the cluster's hit-latency count:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work in the cycle before it
   * - E2
     - ingress FIFO entry
     - capture from the steering register
   * - E3
     - lookup register
     - tag compare of the request behind the ingress head, hit line and half
       location
   * - E4
     - SRAM address and pipeline register
     - group and queue checks, issue decision, write buffer allocation, SRAM
       read
   * - E5
     - operand and half registers
     - word select from the SRAM, the write buffer or the forward path
   * - E6
     - result into the write buffer, response register
     - ALU, merge of the result word into the half

Updates of half locations, dirty masks and locks land one cycle after their
decision, and bypasses give the lookup stage the updated values. A line event
(allocation, end of an eviction, fill, lock release) discards the lookup
result of that cycle, and the request is looked up again.

The same-address loop runs from the operand register through the ALU and the
forward multiplexer back into the operand register in one cycle. The response
register is loaded from the operand register, which holds the old value.

Line buffer and half placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The line buffer has ``LINES`` entries with the line address, state, dirty
word mask, lock and the location of each half in flops, and a fully
associative lookup. A half is in a row of either ``fakeram7_64x256`` macro or
in a write buffer entry. The macros are single ported and have no write mask.

An operation whose half is in a macro reads it and allocates a write buffer
entry. The half's location moves to that entry at once, and its row is freed.
The operation's result half is written into the entry. An operation whose
half is in the write buffer reads and writes that entry and reads no macro.
A write buffer entry drains into a free row of a macro in any cycle in which
that macro is not read, as long as no operation in flight uses the entry.

The write buffer has ``2 * LINES - 64 + 1`` entries for operations and 4 more
for fill data. With fewer entries a stream of hits to the halves of one macro
stalls. When the macro that is not read is full, it holds 64 halves, so the
other macro holds at most ``2 * LINES - 64 - w`` halves when ``w`` halves are
in the write buffer. With ``w`` at ``2 * LINES - 64`` that macro holds none
and is not read, so an entry can always drain, and the one extra entry lets
the next hit allocate in the cycle of that drain. Macro accesses are given in
this order: the read of a hit, the read of a write-back, a drain. A steady
stream of hits to one macro can therefore hold off a write-back, and the miss
behind it, for as long as the stream lasts.

A fill writes its two halves into two write buffer entries that were reserved
when the read was requested, so a fill never waits for a free macro row.

Forwarding matches on line and half and merges word by word. A later
operation to a half that an operation in the E4 stage is updating takes that
operation's half with its new word.

Miss engine
~~~~~~~~~~~

A request whose line is not in the buffer takes a queue entry and waits. The
miss engine chooses a victim round-robin among lines that are valid, not
locked, not being filled and used by no queued operation. A dirty victim is
written back in two beats, half 0 first, with a byte mask from its dirty
words. The read of the new line is then requested with the identifier
{epoch, slice, slot}.

Retry-chain manager
~~~~~~~~~~~~~~~~~~~

The 16 groups hold, in flops, the chain's head, tail, length and port mask,
the count of resends still expected, and the state. One record per rejected
request sits in the ``fakeregfile_128x64`` macro at address {port, tag}. It
holds a valid bit, the reset epoch, the group, the chain generation, the line
address and the address of the record written before it in the chain, so
that linking a record takes one write. The walk before a grant starts at the
newest record. Each group's generation bit toggles at its grant slot, and a
resend matches its record only while the record's generation is the granted
one and the group still expects resends. This separates a resend of a
granted chain from a member of a newer chain of the same group.
