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
same-address forwarding, a write buffer of 2 x 40 - 64 + 1 = 17 entries for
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
pins, so each register on the path adds one cycle. A hit passes these nine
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
     - address hash, slice credit check, order check against the other
       port's flits to the same slice
   * - E2
     - slice ingress entry and head register
     - slice
     - crossing of up to about 710 um of spine, to the east column
   * - E3
     - lookup register
     - slice
     - tag compare, hit line and half location
   * - E4
     - SRAM address and pipeline register
     - slice
     - group and queue checks, issue decision, write buffer allocation
   * - E5
     - operand register
     - slice
     - SRAM access, word select from the SRAM, the write buffer or the
       forward path
   * - E6
     - slice response register
     - slice
     - ALU beside it, response loaded from the operand register
   * - E7
     - half-spine merge input entry and grant register
     - top, half-spine centre
     - crossing to the merge, round-robin choice among the four slices
   * - E8
     - fabric output register
     - top, west end
     - 4-to-1 multiplexer of the chosen flit, crossing to the west end,
       2-to-1 selection, response credit check

A hit therefore takes 9 cycles against the requirement of at most 10. The
first synthesis of the slice missed 1.25 ns by 372 ps in a single cycle of
tag compare, issue decision and state update, so the lookup was split over
two cycles, and 1 cycle remains in reserve for a register on a spine
crossing. The response carries the old
value, so it does not wait for the ALU. The same-address loop (operand select,
64-bit add or compare, result multiplexer back to the operand register) must
still close in one cycle.

A request that misses waits in its queue entry while the slice reads the line
from the L2 neighbor. Requests that must wait and find the queue full are
answered RETRY and released later by a GRANT, as the interface document describes in
"Retry and grant".

Credit loops
~~~~~~~~~~~~

Each buffer between two units is flow controlled by credits, or by a count of
free slots, and its loop must carry the rate of the unit that it feeds. These
rates are one flit per cycle on each request port, one operation per cycle in
each slice, including a slice whose responses all leave on one port, and one
read request (one beat) every two cycles on the memory-side bus. A loop is
counted from the cycle in which a credit is spent to the first cycle in which
the returned credit can be spent again, and each register on the way adds
one cycle. A loop of L cycles with C credits therefore carries C / L per
cycle. A credit pulse that reaches a slice is captured in a register, and the
slice spends it in the cycle in which that register holds it, a cycle before
its counter adds it.

.. list-table::
   :header-rows: 1

   * - Loop
     - Credits
     - Cycles
     - Registers on the loop
     - Needed
     - Carried
   * - fabric request buffer, per port
     - 8
     - 3 in the cluster
     - input register, pending count, credit output register
     - 1
     - 8 / (3 + the fabric's cycles)
   * - slice ingress, per slice, both ports
     - 8
     - 6
     - steering register, ingress entry, lookup register, ``req_credit``,
       steering credit register, credit counter
     - 1
     - 1.33
   * - merge input, per slice and port
     - 4
     - 4
     - slice response register, merge input entry, merge credit register,
       slice credit register
     - 1
     - 1
   * - response slots (``avail``), per slice and port
     - 4
     - 4
     - pipeline register (E4), operand register (E5), response register
       (E6), slot counter
     - 1
     - 1
   * - write merge node, per slice
     - 2
     - 4
     - slice request register, node entry, node credit register, slice
       credit register
     - 0.5
     - 0.5
   * - fabric response credits, per port
     - the fabric's
     - 3 in the cluster
     - output register, credit input register, credit counter
     - 1
     - credits / (3 + the fabric's cycles)

A flit at the request input pins in cycle t gives its credit pulse at the
output pins in cycle t + 3 at the earliest. A fabric that sends in the cycle
after a pulse closes that loop in 4 cycles, so the 8 credits leave 4 cycles
for a slower fabric. The response credits follow the interface document's
rule ("Response credits"), and a fabric that returns each credit in the cycle
after its flit closes that loop in 4 cycles.

The merge input, the response slots and the write merge node have no slack,
so they carry exactly their rate. A flit leaves its merge input at the
earliest in the cycle after it arrives, when the final merge takes the
half's candidate. A register added on the response crossing, for which the
hit latency keeps one cycle in reserve, therefore makes that loop 5 cycles
long, and it then needs a fifth merge entry and credit for each slice and
port. The credit of a write-back beat read from a macro is spent at the
macro read, a cycle before the beat is loaded, so that beat's loop takes
5 cycles.

A hit that is performed at once holds no entry of the ALU queue (see
"Retry-chain manager"), so the queue's 8 entries limit only requests that
wait for a line and resends, and a stream of hits is limited by the
response slots.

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
     - one bus of 256-bit beats, loaded at the east end from the memory-side
       input registers and repeated along the spine, from which each slice
       captures the beats whose identifier names it
   * - memory-side I/O registers
     - spread in pin order along the eastern 40% of the spine (323.3 um)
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

The spine is 141.75 um tall (see "Top outline"), where M4 (pitch 0.048 um)
and M6 (pitch 0.064 um) give 2,953 + 2,214 = 5,167 horizontal tracks, or
about 3,910 after the flow's capacity reductions of 35% on M4 and 10% on M6.
Both request buses, the response merges and the control buses come on top,
so the saving is about a seventh of the usable tracks. It was a fifth on the 110 um spine
of the first plan, for which the choice was made.

The pin table in "Slice pins" adds up to 1,193 pins. With whole lines the
write data, write mask and read data grow by 256, 32 and 256 bits and the
beat markers ``mreq_last`` and ``mrsp_half`` go away, which gives
1,193 + 544 - 2 = 1,735 pins on the slice's 193.482 um pin edge. The ASAP7
technology LEF gives M3 a pitch of 0.036 um and M5 one of 0.048 um, which is
5,374 and 4,030 tracks on that edge, or 4,702 pin sites at the pin placer's
spacing of two tracks. Both variants fit. The beat interface uses 25% of the
sites and whole lines would use 37%, and each pin is routed into the spine
beside the same pin of the mirrored slice across it, so the lower density
leaves the spine's vertical layers room for the wires that turn onto M4 and
M6.

A consequence is that the read distribution bus takes two cycles for one
return, so the cluster takes at most one return from the memory bus every
two cycles (``mem_rsp_ready`` is raised at most every other cycle). A
write-back likewise takes two cycles on the write merge chain, while a read
request takes one. At 800 MHz one line every two cycles is
64 B x 400 MHz = 25.6 GB/s of read bandwidth for the whole cluster.

Floorplan and sizes
-------------------

The outlines are sized from the measured standard-cell area of the placed
slice. The first plan, from the requirements' cell estimates, gave a
139 x 91 um slice and a 585 x 292 um top. It was replaced after the first
full pass, because the placed slice held 2.3 times the planned
standard-cell area (11,428 against 4,900 um2), as the estimate did not count
the write buffer. Runs before slice-9 used a slightly larger interim outline.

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

The three macros take 2 x 1,556.1 + 280.9 = 3,393 um2. Utilization is
counted as standard-cell area (taps included, fill and decap excluded) over
the core less the macros, and its target is 53%. The placed slice of run
slice-7 holds 11,428 um2 of standard cells, which at 53% needs
11,428 / 0.53 + 3,393 = 24,955 um2. At an aspect of about 1.5:1, in whole
sites of 0.054 um and rows of 0.27 um, this is 3,583 sites by 478 rows, or
193.482 x 129.06 um (24,971 um2). The core fills the outline. The bottom and
top rows are removed, because their outer rails would lie on the outline,
half outside the die, where the grid reaches them only from its end straps.
With the top row in place, the IR script read a VSS drop of 2.022% on
slice-10's tree-stage database, against 0.605% on slice-11's without it
(run targets-5-ir). 476 rows remain.

On the final database of slice-11 the standard cells fill 54.9% of the core
less the macros, or 61.0% with the macros counted as sign-off counts them
(run targets-6).

The outline is sized at placement, but the clock tree, hold and slew repair
and the sign-off ECO add cells after it. slice-7 grew from 51.6% placed to
54.4% final on one outline (runs slice-7 and targets-2). The slice is
therefore held to 53% within 3 points, from 50% to 56%, once placed and
again on its final database, and a figure outside that band fails. Above
56% the final slice has less room for routing and repair than the outline
was sized for, and below 50% the outline, and with it the top, is larger
than the logic needs. In either case the cell area or the outline must be
derived again, within the 25,000 um2 allowed for the slice outline.

Both ``fakeram7_64x256`` macros sit flush with the far corners, away from the
pin edge, with their pin edges turned toward the centre of the slice. The
``fakeregfile_128x64`` stands on the east edge about 5 um above the east
SRAM, on a 2.16 um grid, with its pins toward the centre. On the far edge
between the SRAMs it blocked M2 and M4 across the band that the SRAM data
buses cross, and global routing overflowed there (runs slice-4 and slice-5
in the slice routing record). The SRAMs take 66.5 um of the width along the
far edge, and the record file reaches 85.44 um up the east edge, which
leaves a band of 129.06 - 85.44 = 43.6 um along the pin edge, over the whole
width, for the ingress and the port registers.

Top outline
~~~~~~~~~~~

The outline follows from the slice outline and is a 2:1 rectangle. Two rows
of four slices lie on either side of the spine. The south row is placed R0
with its pins facing north, and the north row is mirrored (MX) with its pins
facing south. With the 193.482 x 129.06 um slice and a core margin of
2.16 um, the figures are these:

- Columns: the column pitch is the multiple of 0.432 um nearest to a slice
  and a 10 um channel, round((193.482 + 10) / 0.432) x 0.432 = 203.472 um,
  so that every slice's M3 and M5 pins and its sites land on the top's
  tracks. The channels are 9.99 um wide, within the 12 um limit, and the
  columns start at x = 2.160, 205.632, 409.104 and 612.576 um.
- Width: 3 x 203.472 + 193.482 + 2 x 2.16 = 808.218 um.
- Spine height: what a 2:1 outline leaves, in whole rows,
  808.218 / 2 - 2 x 129.06 - 2 x 2.16 = 141.67 um, which is 525 rows or
  141.75 um.
- Height: 2 x 129.06 + 141.75 + 2 x 2.16 = 404.19 um. The die is
  808.218 x 404.19 um, or 326,674 um2.
- Spine routing: M4 and M6 give 141.75 / 0.048 = 2,953 and 141.75 / 0.064 =
  2,214 horizontal tracks, 5,167 in all. The global router's capacity is
  reduced by 35% on M4 and 10% on M6, which leaves about
  0.65 x 2,953 + 0.9 x 2,214 = 3,910, and the reductions were set from trial
  routes of the placed spine. The spine's power straps are on M5 only, so M4
  and M6 stay free for the buses.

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

The east edge holds the most pins. Within the spine's 141.75 um, M4 and M6
give 1,476 + 1,107 = 2,583 sites at two tracks, so the 1,157 memory-side pins
use 45% of them. These pins are on horizontal layers and their wires run straight
west along the spine to their registers, so the half-use rule of the slice
edge does not apply. On the west edge the 584 fabric pins use 23% of the same
2,583 sites. The south pins sit at the mouths of the channels between the
south slices, on M3 and M7, which carry no power straps there, and their
wires run north in the channels to the spine. Each channel takes one group
(the register port with its clock and the resets, the scan inputs, the scan
outputs) at a 0.08 um step.

Routing layers and power
~~~~~~~~~~~~~~~~~~~~~~~~

The slices route signals on M2 to M6 and the top on M2 to M7, with M1 left
to the cells' pins and rails. M8 and M9 carry only power. The slice has rails
on M1 and M2, straps on M5 and M6 and its power pins on M6. Its abstract
also marks the rails and the M5 straps as shapes of the power pins, which
the top does not join. The top has rails
on M1 and M2 and vertical M5 straps (0.12 um wide, pitch 5.4 um) in the spine,
M7 straps over the slices, which connect to the slice power pins, and an M8
and M9 mesh over the whole block, which is fed at an assumed bump array on M9.
The spine's M5 straps reach the mesh through M5 to M8 via stacks.

The top blocks M6 over every slice with a routing keep-out of its own, and
its copy of the slice abstract leaves out the abstract's M6 obstructions.
The global router copies a block's highest obstruction layer onto the top
routing layer when the two are adjacent, so the abstract's M6 obstructions
would close M7 over every slice (run router-1).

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

``core_clk`` enters at the south-west corner. The top builds its own trunk,
which runs north to the west end of the spine and along the spine's middle
to its branch point midway between the taps of the two middle columns,
5.6 um west of the spine's centre at (404.11, 202.10) um. There it branches
east and west to the half-spine centres, and each half feeds the taps of its
two columns. A tap
stands in the spine under its column's two slice clock pins, so both slice
clock pins of a column are the same length of trunk from the pin, and the
columns of one half are too. A second buffer beside each tap drives the two
slice clock pins, and the tree builder builds the trees of the top's own
registers below the taps, below the clock gates and below the test clock
multiplexer, with every gated clock net handed to it.
Inside a slice the clock pin sits near the middle of the edge that faces
the spine (91.1 um from the west end), and the farthest register is
193.482 - 91.1 + 129.06 = about 231 um away. The slice builds its own tree (see
"Slice clock tree"). All slice clock pins and the top's leaf clusters are
balanced to one latency. Clock buffers are swapped to SLVT by script while
the registers stay LVT.

Insertion delay and skew are measured flat across both levels, with extracted
parasitics and without OCV derates, at every register and SRAM clock pin, at
every corner. Insertion delay is the largest arrival and skew the spread of
the arrivals. OCV and uncertainty act on slack, not on these figures. The
insertion delay limit of 595 ps is shared out at SS as follows:

.. list-table::
   :header-rows: 1

   * - Part
     - Insertion delay (ps)
     - Skew (ps)
   * - trunk, from ``core_clk`` to each slice clock pin
     - at most 330
     -
   * - inside a slice, from its clock pin
     - at most 230
     - at most 40
   * - reserve
     - 35
     -
   * - limit, flat
     - 595
     - 100

Skew is limited flat only. The slice's 40 ps is its own share, and the rest
of the 100 ps covers the spread of the slice clock pins and the offset of the
top's own registers against the slices.

The ECO revision keeps the base's clock tree, so its clock arrival at every
register is compared flat with the base's at SS, TT and FF, and the
comparison fails when a register's arrival moves by more than 5 ps, or a
register is missing or added. No ECO stage edits a clock cell, but the signal
wires beside a clock wire are part of its load, and the ECO removes some of
them and routes new ones. About 1 fF of coupling on a leaf net moves its
arrival by about 1 ps (an estimate from the leaf buffers' drive), while an
added, removed or resized clock buffer moves the registers below it by about
one balance step, 16 ps at SS. The 5 ps tolerance is also 5% of the skew
limit. On top-eco-rev-7, before the clock-neighbour stage, the east tap's
clock nets were up to 12.1 fF lighter than in the base, because the east-bound
output chains that ran beside them had been removed, and register arrivals
moved by up to 20.1 ps at SS (run eco-flat-1). The clock-neighbour stage
(see "ECO revision") therefore puts back the neighbours that the base's clock
wires had.

Clock trunk
~~~~~~~~~~~

The trunk must bring ``core_clk`` from the pin to every slice clock pin in at
most 330 ps at SS. The trunk runs 135 um north from the pin to the root
buffer at the west end of the spine, 464 um on to the branch point, 203.5 um
east or west to a half-spine centre, 102 um to a tap and 71 um to the slice
clock pin, 976 um in all to every slice. The branch point stands midway
between the middle columns' taps rather than at the spine's centre, because
the slice clock pin sits 91.1 um from the slice's west end, 5.6 um west of
its middle: at the spine's centre the west slices were 987 um of trunk from
the pin and the east ones 976 um (release-5's trunk and trunk-9). Over that
path the trunk must average 33.8 ps per 100 um, the port's driver and the
unbuffered run to the root included. The sizing script
(``flow/top/trunk_sizing.py``) derives the trunk from the kit's data and the
slice's slow timing view, and prints every figure below for the slice view
that it reads. You run it from the repository root with ``python3``.

Wire resistance and capacitance are taken from the kit's extraction rules,
which sign-off's extraction also reads, with metal assumed on both
neighbouring layers. The rules hold a single width per layer. A 100 um wire
extracted at 1, 2, 5 and 9 times the minimum width on M4 to M7 gave the same
resistance and capacitance at every width, within 0.6% (1,804 ohm and
6.80 fF on M4 at 1x against 1,808 ohm and 6.82 fF at 9x, and 1,188 ohm and
9.59 fF on M6 at 1x against 1,191 ohm and 9.54 fF at 9x, run trunk-1). A
wider trunk wire therefore gains nothing at sign-off, and the trunk uses the
minimum width. Spacing does count. At four times the
minimum spacing the rules give no coupling to a neighbour on the same layer,
and the capacitance falls to 0.08 to 0.09 fF/um, under half of the value at
the minimum spacing:

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - R (ohm/um)
     - C at 1x spacing (fF/um)
     - C at 2x spacing (fF/um)
     - C at 4x spacing (fF/um)
   * - M4
     - horizontal
     - 18.04
     - 0.224
     - 0.134
     - 0.090
   * - M5
     - vertical
     - 18.99
     - 0.227
     - 0.135
     - 0.080
   * - M6
     - horizontal
     - 11.88
     - 0.217
     - 0.123
     - 0.080
   * - M7
     - vertical
     - 12.51
     - 0.238
     - 0.136
     - 0.080

Each repeater stage is timed as the buffer's SS table delay at its input slew
and total load, plus 0.38 RC of the wire and 0.69 R times the next input's
capacitance. The slew at the next input is the table slew combined in
quadrature with ln 9 times the wire's Elmore delay. The input slew is
iterated until it settles, and the slower of the two edges is kept. The table
delay is taken at the total load, which leaves out resistive shielding, so
the estimate is slightly high. The repeater spacing is limited by the slew,
which must stay at or under 50 ps at SS at every input that a trunk buffer
drives. The root's own input is driven by the port's driver and is not held
to this (54.1 ps in the table below). This keeps the trunk well clear of the
60 ps clock slew limit at TT.

The script times the trunk as the flow builds it, with each branch point
driving the first piece of every branch, but it places each tap under the
middle of its slice, which puts every slice clock pin 981 um from the pin.
Run trunk-1 read a slice clock pin of 11.61 fF from the slice view of that
time. With that load, of the SLVT buffers from ``BUFx4`` to ``BUFx24`` only
``BUFx12f``, ``BUFx16f`` and ``BUFx24`` keep every slew at or under 50 ps.
``BUFx12f_ASAP7_75t_SL`` at most 160 um apart, with four times the minimum
spacing, reaches the slice clock pins earliest. The trunk then has 16
buffers, and on M6 and M7 its stages are these (run trunk-1):

.. list-table::
   :header-rows: 1

   * - Stage
     - Length (um)
     - Load (fF)
     - Buffer (ps)
     - Wire (ps)
     - Slew (ps)
     - Arrival (ps)
   * - port driver (``BUFx4_ASAP7_75t_R``) to root
     - 135.3
     - 13.2
     - 56.5
     - 9.7
     - 54.1
     - 66.3
   * - root to centre, 3 stages
     - 3 x 156.6
     - 14.9
     - 28.7, 26.5, 26.4
     - 11.9 to 12.2
     - 40.4
     - 183.9
   * - centre to half-spine centre, 2 stages
     - 2 x 101.7
     - 21.0, 10.5
     - 28.8, 22.4
     - 5.7
     - 27.7
     - 246.5
   * - half-spine centre to tap
     - 101.7
     - 25.7
     - 26.6
     - 7.7
     - 33.2
     - 280.7
   * - tap to the two slice clock pins
     - 70.7
     - 34.6
     - 31.7
     - 9.0
     - 41.2
     - 321.4

The trunk reaches the slice clock pins at 321.4 ps, 8.6 ps within the
330 ps share. The script's default slice size is rounded to
193.5 x 129.1 um, which makes its spine one row shorter than the flow's.
With the exact size every arrival moves by at most 0.1 ps. With the taps
where the flow puts them, the same stage model and slice pin load give
322.6 ps to the west slices and 320.4 ps to the east ones (run
spec-check-2), so the trunk itself
spreads the slice clock pins by about 2 ps, and the rest of their spread
comes from placement and routing.

The slow view of slice-11, the last slice to pass sign-off, gives its
clock pin 2.57 fF. With it the script prints a load of 16.5 fF, 25.7 ps
and 3.5 ps for the last stage, a slew of 21.3 ps at the slice clock pins and an arrival of
309.9 ps, and with four times the minimum wire spacing every buffer from
``BUFx4`` to ``BUFx24`` then keeps the slews at or under 50 ps at some
repeater step. It chooses the same buffer, step and wire rule (run
spec-check-2).

On M4 and M5 at four times the minimum spacing the same trunk would take
386.9 ps, with slews up to 63 ps. The trunk's wire rule keeps the minimum
spacing on M4 and M5 (see below), where the same stage model gives about
637 ps with trunk-1's slice pin load, and slews of about 137 ps (run
spec-check-2). The horizontal runs must therefore stay on M6 and the
vertical runs on M7. This OpenROAD sets routing layer ranges for the whole
block only, so the flow writes the trunk's guides again on those layers
after global routing (below).
Note also that the flow's estimates before extraction take the platform's
clock wire values, about twice the extracted capacitance of the spaced
trunk, so they read the trunk slower than sign-off does.

A uniform chain of these buffers 156.6 um apart on M6, with a distributed RC
for each wire, was timed by OpenSTA (``tests/cases/trunk/trunk_chain.tcl``).
It took 23.65 ps per 100 um on the falling edge and 21.79 ps on the rising
edge, with input slews up to 45.3 ps, against the script's 24.5 ps per
100 um and 40.7 ps (run trunk-1).

The trunk's non-default rule keeps the minimum width on every layer and four
times the minimum spacing on M6 and M7, where the sizing puts its runs. M4
and M5 keep the minimum spacing, because a global route with the wide rule
there dropped the trunk at a slice pin (top-early-1). The slice's M5 pin
sites lie 0.096 um apart, although the clock pin's nearest M5 pins are
0.336 um away (see "Slice pins"). Clock nets
route on M5 to M7, so the horizontal runs take M6, while vertical runs can
still fall on M5. The choice stands in the flow's settings
``TOP_TRUNK_BUFFER``, ``TOP_TRUNK_STEP`` and ``TOP_TRUNK_SPACING``. The
trunk's figures above are the sizing's estimates.

The constraints drive ``core_clk`` from a ``BUFx4_ASAP7_75t_R`` with 10 fF
on the port, where the sizing assumed about 5 ps of input transition and no
port load. With sign-off's parasitics of the last base to pass sign-off
this gives an input transition at SS of 98.6 ps rising and 75.8 ps
falling at the pin, and 105.8 ps at the root buffer's input (run review-3). Timed from the pin
on its own, without derates, the trunk reaches the slice clock pins at
336.5 to 347.2 ps at SS on the rising edge, which clocks the registers, and
355.3 to 367.4 ps on the falling edge, over the 330 ps share. The sizing's
66.3 ps in the first row is the arrival at the root's input, which review-3
reads at 53.5 ps. At the root's output review-3 reads 80.7 ps against the
sizing's 95.0 ps (66.3 ps and the root's own 28.7 ps). The extra delay
therefore lies beyond the root: from the root's output to the slice clock
pins the trunk takes 255.8 to 266.5 ps against the sizing's 226.4 ps, and
11 of the 15 repeater inputs beyond the root see more than 50 ps, up to
84.5 ps. Together with the slice's own excess, this takes 31.7 ps of the
35 ps reserve on the rising edge.

At the tree stage of top-6 the flow's own estimate, which gives every clock
wire M5's resistance and the platform's capacitance, put the slice clock
pins at 485.3 to 491.6 ps at SS.
Extracted and timed flat, the clock of that base reaches every
register in at most 593.0, 481.2 and 424.4 ps, with 93.3, 85.8 and 84.8 ps
of skew, at SS, TT and FF (run flat-6).

The trunk as the flow now builds it
'''''''''''''''''''''''''''''''''''

release-5's routed trunk, timed alone on its extracted parasitics at SS on
the rising edge without derates, reached the slice clock pins at 327.6 to
339.9 ps, with 11 of its 15 repeater inputs over 50 ps (run trunk-2). The
clock balance stage's log of that build reads 343.9 to 356.6 ps, because it
carries the constraints' 5% late derate. Three causes were found. The spine
run lay under an M8 strap, where the grid's via stacks leave M6 pads every
5.4 um, and the router took it down to M5 and M4 under each pad (98 and 122
vias on the two half nets). The extracted M6 trunk wire has 0.10 to 0.127
fF/um with its coupling, against the sizing's 0.080. The four vertical
runs to the slice clock pins lay on M5.

The flow therefore builds the trunk so:

- the horizontal runs lie in the middle of the gap between M8 straps
  nearest to the spine's middle and to the entry height, found from the
  grid;
- every branch point has one buffer for each branch, so that no repeater
  drives two runs (19 buffers in all);
- the repeaters of ``BUFx12f_ASAP7_75t_SL`` stand at most 120 um apart
  (``TOP_TRUNK_STEP``), shorter than the sizing's 160 um because of the
  wire's higher capacitance;
- after global routing, ``flow/top/trunk_guides.tcl`` writes every trunk
  buffer net's guides again as runs on M6 and M7. The port net keeps the
  global router's guides.

``make top-trunk-report`` times every trunk net on a routed database and
its parasitics and fails on a slice clock pin over the 330 ps share, a
repeater input over 50 ps, or a buffer net with more than 5 um of wire
below M6. Routed alone, with no signal neighbours, the trunk that the flow
builds reaches the slice clock pins at 303.7 to 310.3 ps with every
repeater input at or under 47.3 ps (run trunk-7). With its extracted
capacitance scaled up by 20%, as signal neighbours may add, it reads 329.3
to 335.1 ps (run trunk-6). Routed in a whole top among the signal wires it
reads 331.4 to 337.3 ps, with 4 repeater inputs over 50 ps (up to 57.5 ps
on the runs to the spine centre), and misses its share (run trunk-9). The
largest single stage is the unbuffered port net, 142.8 um from the pin to
the root, which takes 55.9 ps behind the constraints' driver. The sizing script still models the earlier trunk (0.080 fF/um, one
buffer at each branch point, 5 ps at the pin) and does not give the 120 um
step.

Slice clock tree
~~~~~~~~~~~~~~~~

The slice's clock tree is built by script, not by the tree builder. The tree
builder clocked the clock gates as one macro tree and delayed it with chains
of buffers to match the free registers, which put up to ten cells between
the pin and a register (slice-8), and its options moved the insertion delay
by 20 ps at most (run tree-1). In the tree built by script every register
reaches the clock pin through the six cells below, gated or not, plus the
balance pads described further on. On the final database of slice-11,
12,278 of the 15,252 register and macro clock pins are six cells from the
pin and 2,974 are seven, behind one pad (run review-3):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cell
     - Loads
   * - root
     - ``BUFx24``
     - under the clock pin, drives the two half buffers
   * - half
     - ``BUFx24``
     - one for the north half and one for the south half
   * - quadrant
     - ``BUFx24``
     - at most 8 region buffers of one quadrant
   * - region
     - ``BUFx24``
     - at most 12 gates or stand-ins within 32 um
   * - gate or stand-in
     - ``ICGx2`` or ``ICGx4``, or ``BUFx16f``
     - a gate drives at most 4 leaves within 20 um, a stand-in at most 6
       leaves within 30 um
   * - leaf
     - ``BUFx12f``
     - at most 16 registers within 16 um

A stand-in buffer takes the place of a clock gate above the free registers.
A clock gate with more leaves, or with leaves spread wider, is cloned, one
copy for each group of at most four leaves, and the copies share the gate's
enables. A gate with one leaf is an ``ICGx2`` and the others are ``ICGx4``,
all SLVT, because the stock ``ICGx1`` would have to drive several leaf
buffers and their wire.

A clock gate is slower than the buffer in its place, so gated branches come
out later than free ones. After the tree is built, every branch below a gate
or stand-in whose mean arrival lies more than 20 ps ahead of the 90th
percentile of the branch means gets a ``BUFx2`` in front of it. This is
repeated, in at most eight rounds, until no branch is early. Each SRAM and
the record file are held off the tree while it is built, and each then gets
a leaf buffer of its own beside its clock pin, fed from the same net as the
nearest leaf buffer of its clock net. On a shared leaf the macro clock pins
made that leaf the latest in the slice. Every buffer and inverter of the tree
is SLVT.

Routed and timed with the final parasitics of run slice-11, without
derates, the tree gives these figures:

.. list-table::
   :header-rows: 1

   * - Corner
     - Insertion delay (ps)
     - Skew (ps)
   * - SS
     - 244.5
     - 52.9
   * - TT
     - 198.1
     - 45.1
   * - FF
     - 173.8
     - 40.8

The tree misses the slice's share of 230 ps insertion delay at SS by
14.5 ps, and its 40 ps skew share at every corner. The latest register is in
the write buffer and the earliest in the queue tags of the control.

Register-port clock and crossings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_clk`` runs at 100 MHz, asynchronous to ``core_clk``. Its domain holds
only the four-phase handshake and its synchronizers. The request and the
acknowledge cross through two-flop synchronizers behind a wrapper, and the
command and read data cross without one, because the handshake holds them
stable until the synchronized level arrives. Every crossing is bounded by a
``set_max_delay`` of at most 1.25 ns and has no hold check.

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
   * - cells, buffers and ties aside
     - at most 68,000 per slice and 52,000 of the top's own,
       8 x 68,000 + 52,000 = 596,000 in all
     -
   * - die area (goal)
     - at most 25,000 um2 for the slice and 327,000 um2 for the top
     -

Port budgets are counted from the mean clock arrival at the port registers of
each port group, so the block's insertion delay does not enter them. The
figures in the last column are what remains for the path between the pin and
its port register, before the 5% OCV. Timing figures that rest on the SRAM
views are estimates, because those views are typical only.

The cell limits are planned from synthesis of the frozen RTL. The slice gave
67,965 cells (run signoff-3), where the requirements' estimate of 27,000 did
not count the write buffer. The top gave 51,833 of its own (run signoff-2),
and 51,364 once it stopped storing the slices' tied ``mreq_addr[5:0]`` (run
rtl-top-1). The die area goals follow from "Floorplan and sizes".

ECO revision
------------

After base sign-off, one ECO revision is made on the frozen top's routed
database. It raises the fabric input and output delays to 625 ps, which
leaves 1,250 - 625 - 38 = 587 ps inside the block in both directions. It also
moves the memory-side bus from the east edge to the eastern 40% of the north
edge, from x = 0.6 x 808.218 = 484.93 um to 808.218 um, in the same pin
order. Function is unchanged: the ECO is proved equivalent to the frozen RTL and
signed off again with the same insertion-delay and skew limits.

The following are frozen: the slice databases, the top clock tree (no clock
cell is added, removed, resized or moved), the clock latency and the flop
count. At most 12% of the top's cells may be added or moved, which is about
0.12 x 67,710 = 8,100 cells with the top's placed size (run top-6).

Two choices in the base make the move possible:

- The memory-side I/O registers are spread in pin order along the eastern
  40% of the spine, under the 323.29 um of north-edge pin sites. Each moved
  pin therefore lands a few micrometres from its register, and its wire runs
  on M7 over the north slice (129.06 um) into the spine, with little
  horizontal wire added to the spine.
- M7 over the north-east slices is kept free of top signal routes. From
  x = 484.93 to 808.218 um, M7 gives 323.29 / 0.064 = 5,051 tracks, or 2,525
  sites at two tracks, so the 1,157 pins use 46% of them. The top's M7 power
  straps in that span must therefore leave at least 2 x 1,157 = 2,314
  tracks, and take at most 5,051 - 2,314 = 2,737 tracks (54%).

A trial global route of the moved bus on the placement of top-early-1 had
no overflow (run north-3), and so did the revision's own route of the moved
pins (run top-eco-rev-2). On the revision's database after its slew
stages, sign-off counted 724 cells added and 3,405 moved, 5.23% of the top's
cells (run signoff-eco-1b).

The revision is made by ``make top-eco-rev``, a chain of stages on the
base's routed database:

1. The memory-side pins move to the north edge, their port buffers move
   under them, and the changed nets are routed and extracted.
2. The repair takes apart the base's east-bound buffer chains of the
   memory-side outputs and repairs slew, setup and hold with the ECO
   constraints, on data nets only.
3. Hold is repaired again at FF alone, in func and then in shift, and the
   changed nets are routed.
4. A flat timing session of the routed revision with its constraints lists
   the top cells on flat setup paths below 15 ps, and those are swapped to
   SLVT. The base's own swaps are already in its database.
5. A slew session at SS runs on the extracted route, a north port stage
   gives every north output a ``BUFx12f`` driver and routes the long north
   input nets again on M4 to M7, and a second slew session follows it.
6. A final hold stage repeats the hold repair at FF on the extracted route
   of the slew sessions, which moved port buffers and sized up drivers after
   the first hold repair.
7. The clock-neighbour stage (``flow/top_eco/clock_neighbours.py``) compares
   the tracks beside every clock wire, up to two tracks away and up to five
   beside the trunk's own wires, with the base's. It takes off the nets that the revision routed beside a clock
   wire on M4 to M7 and routes them again with the free tracks beside that
   wire kept out. Where the base had a signal wire beside a clock wire and
   the revision left the track empty, it then puts a VSS shield wire on M4
   or M6 over the same length, joined to a VSS strap by one via. A clock
   net whose lost length could not all be shielded in place (no room, no
   strap within reach, or a run on M2, M3 or M5) gets shields on free
   tracks beside its own M4 and M6 wires until the length is made up.
8. The pin-width stage narrows the north pins to M7's minimum width of
   0.032 um. The pins stage places them 0.064 um wide, an even multiple of
   the minimum width, which the kit's deck rejects (rule M7.W.3).
9. The final stage writes the final report, connects the supplies and merges
   the GDS with the slice's.

The revision's VSS shields add power shapes on M4 and M6 in the spine,
which the base's grid does not use.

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
column's write merge node. A slice captures a read return beat when
``mrsp_id`` names its slice and the current epoch. A slice has at most 2
fills outstanding and always accepts their returns. The response bus carries
one flit per cycle for either port, sent only while the slice holds a credit
for that port's merge input. Every credit counter starts full at reset,
without credit pulses. The slice then holds 2 write merge credits and 4
response credits per port, and the top holds 8 ingress credits for each
slice, shared by both request buses. After that each credit pin pulses once
for each entry freed.

The ``core_clk`` pin is on M5, 0.024 um wide and 0.2 um deep. Pin slots
alternate between M3 and M5, so the nearest M5 pins (``epoch`` to the west
and ``mreq_write`` to the east) lie 0.336 um away, centre to centre, with
0.312 um between edges. This leaves six free M5 tracks, or three pin sites
at two tracks, on each side of the clock pin. Only the M3 pins
``core_rst_n`` and ``mreq_valid`` stand between. The trunk reaches all eight
slice clock pins on M5, and within 1 um of a pin the nearest other M5 shape
lies 0.120 to 0.312 um from the trunk's wire, beyond the trunk's spacing on
M5 and beyond four times the minimum spacing, 0.096 um (run review-3).

Pipeline
~~~~~~~~

A hit passes these registers, numbered by the cluster's hit-latency count:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work in the cycle before it
   * - E2
     - ingress FIFO entry and head register
     - capture from the steering register
   * - E3
     - lookup register
     - tag compare of the ingress head, or of the request behind it while the
       head is being decided, hit line and half location
   * - E4
     - SRAM address and pipeline register
     - group and queue checks, issue decision, write buffer allocation, SRAM
       address
   * - E5
     - operand and half registers
     - SRAM access, word select from the SRAM, the write buffer or the
       forward path
   * - E6
     - result into the write buffer, response register
     - ALU, merge of the result word into the half

The head register holds the control fields of the oldest ingress entry, so
that the lookup and the decision start from flops. The SRAM samples its
address at E4, and its data is used in the next cycle. A hit's response is
valid at the slice's response pins 5 cycles after its flit is valid at the
slice's request pins (run spec-check-2).

The lookup register is loaded for a line of the chain that the retry-chain
manager walks, or else for the ingress head. While the head waits in the
decision stage, the lookup works on the request behind it, so a stream of
hits is decided one per cycle.

Queued operations issue from a queue issue stage beside the decision stage.
It holds the oldest queued operation of a landed fill whose port has a
response slot, with its line slot and half location, and issues it in a
cycle in which the decision stage cannot issue: its register is empty, it
holds a walk lookup, it queues a new request, it waits for a resend check,
or its request's port has no response slot. It goes ahead of the decision
stage, which then waits, after ready operations were held off for 4 cycles,
while at most one queue entry is free and not reserved, and for the next
operation of the fill whose operation it issued last. The operations of one
fill issue in the order in which they were queued, one per cycle while
their ports have response slots: while the operation in the queue issue
stage has a response slot, it no longer holds back the operations behind
it, so the next operation of its fill is loaded in the cycle in which it
issues. An operation whose port loses its last response slot is given back
and offered again later, so a stalled response port holds up only the fills that its own operations wait on. A
miss therefore costs the decision stage only the cycle in which it is
queued, and the queue issue stage fills that cycle. The GRANT slot and the
queue issue stage never share a cycle.

Updates of half locations, dirty masks and locks land one cycle after their
decision. The decision stage and the queue issue stage bring their half
locations up to date with the write buffer allocations and drains of the
last two cycles. An update decided in one cycle is seen by the lookup in
the next. A change of line state (an allocation, the end of an eviction,
the release of a fill pair, a lock release) discards the lookup result
loaded in that cycle, or the one held, only when it concerns the looked-up
line, by its slot or, for an allocation or the end of an eviction, by its
tag. A lock release discards a walk's lookup. The request whose own miss
allocates the line is not discarded, because it leaves the decision stage
in that cycle. A discarded request is looked up again.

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
that macro is not read, as long as no operation uses the entry from its
decision (in the decision stage or the queue issue stage) to its result
write.

A fill writes its two halves into the two write buffer entries of its fill
pair. The first operation on a half in a fill entry reads it, allocates an
operation entry, and moves the half there, like an operation on a half in a
macro, so a run of operations on one word never holds a fill entry. A half
that no operation touches drains from its fill entry into a macro row.

The write buffer is read in two banks, even entries and odd entries, with
one read port each. The operand of an operation in its operand stage takes
its bank's port first, and a write-back of a victim half or else a drain
takes a port that the operand leaves free. A write-back of a half in the
write buffer holds its bank's port from the first cycle of its state, also
in cycles in which it waits for a write merge credit, so that each port's
entry is chosen from registers alone and the operand read behind it does
not wait for the credit check; a drain from that bank waits meanwhile. In a
stream over many lines
most operations read a macro and allocate an entry, so the drains need
nearly every cycle that the operands leave free. With one port the buffer
fills and the decision stage waits for a free entry (run slice-rate-5). The
drain chooses its entry a
cycle ahead, from the bank that the next operand does not read, and fill
entries first, since the next fill waits for their pair.

A stream of operations on halves in one bank could still hold that bank's
port for as long as it lasts. After 8 cycles in which operands kept a
needed read from its bank, the decision stage and the queue issue stage
issue no operation from the write buffer for one cycle. A read is needed
when it is a write-back, the drain of a fill entry, or any drain while no
operation entry is free.

The write buffer has ``2 * LINES - 64 + 1`` entries for operations and 4 more
for fill data. With fewer entries a stream of hits to the halves of one macro
stalls. When the macro that is not read is full, it holds 64 halves, so the
other macro holds at most ``2 * LINES - 64 - w`` halves when ``w`` halves are
in the write buffer. With ``w`` at ``2 * LINES - 64`` that macro holds none
and is not read, so an entry can always drain, and the one extra entry lets
the next hit allocate in the cycle of that drain. Macro accesses are given in
this order: the read of an operation, the read of a write-back, a drain. A steady
stream of hits to one macro can therefore hold off a write-back, and the miss
behind it, for as long as the stream lasts.

The two entries of a fill pair are reserved when the read is requested,
so a fill never waits for a free macro row.

Forwarding matches on line and half and merges word by word. An operation
in its word select (the cycle before E5) whose half the operation ahead of
it is updating in the ALU (the cycle before E6) takes the ALU's new value for
the same word, and for the other words the half that the operation ahead
read from its macro, if it read one.

Miss engine
~~~~~~~~~~~

A request whose line is not in the buffer takes a queue entry and waits. A
miss at the ingress head starts its fill in its decision cycle when the
miss engine is idle, a fill pair and a victim are free and no older miss
waits. Otherwise it waits in the queue, and the oldest waiting miss starts
its fill beside the decision stage as soon as those are free, without
another lookup. A walk that needs a fill pair goes first. When a line is
allocated, or the eviction ahead of its fill ends, every waiting miss to
that line is attached to its fill in the same cycle, so the line of a
waiting miss is never resident. A request to a line that is being evicted
waits as a waiting miss. It cannot start a fill before the eviction ends,
because the miss engine is busy, and the evicted line is gone by then. A
request to a line that is being filled joins that fill's operations in its
decision cycle, and the fill's pair is not released in that cycle.

The miss engine takes a line that is not valid, the lowest-numbered one, while
there is one, and needs no write-back for it. Otherwise it chooses a victim
among the eligible lines: lines that are valid, not locked, not being
filled or evicted, not the line looked up in the decision stage (a
request's or a walk's), and used by no operation in the cycles before E5
and E6 (its operand and ALU cycles) and by no write buffer drain. A line
counts as being filled until every queued operation that waited for its
fill has issued. A line that a hit used is therefore eligible from the
cycle after its result write, when its dirty mask has landed.

The choice is round-robin from the line after the last victim, starting
at line 0 after a reset, and it passes over a line that an operation has
used since the pointer last passed it (a second chance). Each allocation clears the use marks of the lines
that the pointer passed, and of every line when all eligible lines were
marked. A few hot lines therefore stay resident while lines that were used
once, such as the line of a single miss, are evicted first. A dirty victim is
written back in two beats, half 0 first, with a byte mask from its dirty
words. The read of the new line is then requested with the identifier
{epoch, slice, slot}.

Retry-chain manager
~~~~~~~~~~~~~~~~~~~

The 16 groups hold, in flops, the tail, length and port mask of the waiting
chain, the generation bit of that chain and the one last granted, the count
of resends still expected and the count of reserved queue entries. A
16-entry FIFO of group numbers keeps the waiting groups in the order in which
their chains began, and the walk, the reservations for a waiting group and
the grant serve only the group at its head.

One record per rejected request sits in the ``fakeregfile_128x64`` macro at
address {port, tag}:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - 0 (the valid bit is held in flops)
   * - 1
     - chain generation
   * - 5:2
     - group
   * - 43:6
     - line address (request address bits 43:6)
   * - 50:44
     - address of the record written before it in the chain
   * - 63:51
     - 0

Linking a record therefore takes one write, and the macro is written only at
a RETRY. The macro keeps its contents through a core reset, so the valid
bits of the 128 records are held in flops of the ingress, which the core
reset clears. A bit is set a cycle after its record is written and cleared a
cycle after a resend uses the record up. The walk before a grant reads the
records that the chain holds when it starts, from the newest along the
links. Records added later are released by the same grant without being
read, so a chain that grows faster than the walk cannot hold the grant
back. Each group's generation bit
toggles at its grant slot, and a resend matches its record only while the
record's generation is the granted one and the group still expects resends.
This separates a resend of a granted chain from a member of a newer chain of
the same group.

A new request that hits and is performed at once takes no queue entry, so
it is never answered RETRY, and chains form only from requests that must
wait (misses, and requests to a line that is being filled or evicted or that
a queued miss waits for) while the queue is full. Such a hit is bounded by
the pipeline, the response slots and the write buffer, not by the queue.
The requirement that a request is answered RETRY when the ALU queue is full
is therefore read as applying to requests that need a queue entry. If hits held entries, the reserved entries of a chain of 8 would
stand idle from the grant slot until the first resend is decided, a round
trip through the spine and the fabric, and every new request decided
meanwhile would start another chain.

The walk reads, then looks up, one record in at least 4 cycles (read, data,
lookup), and it takes the lookup register ahead of the ingress head, so
while a chain is read the slice decides at most 3 new requests in 4 cycles.
A chain of n records is ready about 4n cycles after its walk starts. Before
the first reservation, the manager waits for the fills that the walk started
and for those that it found in progress on a line of the chain. It does not wait
for other fills of the group, because new requests of the group are
accepted while its chain waits and a stream of their misses could otherwise
hold the grant back without end. For the same reason a walk that needs a
fill pair takes the next one that frees: from the cycle after its lookup
finds that it cannot start its fill until the walk moves to its next record,
no queued miss and no new miss at the ingress head starts a fill. A walk
looks its line up again, every other cycle, until it can decide: while the
line is being evicted, and while it cannot start the fill. A line allocated
behind an eviction shows its new tag from the end of the eviction, so such
a lookup then finds the fill in progress and waits for it.
