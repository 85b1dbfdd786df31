Design review
=============

The architecture was reviewed, at each change, by readers who had no part in it
and got only the requirements and the architecture of the time. They worked
concrete cases through it and reported the faults that they could show. Each
row gives the failing case, its severity, the fix or the reason for none, and
the test or run that covers it. Bench runs are named by their plusargs
(``test=groups`` is the run with ``+test=groups``). Where no run covers a
row in full yet, the row says what is still missing.

First review of the architecture
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Ten registers from request pin to response pin used all 10 cycles of
       the hit-latency limit, leaving no reserve.
     - serious
     - The slice response register is loaded from the operand register,
       which holds the old value. A hit took 8 cycles, and 9 once the
       slice's lookup was split for timing.
     - ``test=workload`` (``hit_latency_cycles``, every column, both rows,
       both ports), and placed timing of both levels.
   * - A GRANT inserted at the west end overtook a RETRY that was still in a
       congested response merge, so the requester never resent it.
     - serious
     - GRANT flits travel in their slice's own response stream, and the
       merges keep each slice's order per port.
     - The retry model, ``test=congestion``.
   * - Counters padded to 64 bytes all sit in half 0, so a distinct-line
       stream read and wrote one single-port macro per operation and ran at
       half rate.
     - serious
     - An updated half is written to a free row of the macro that is not
       read, or stays in the write buffer.
     - The pipeline model, ``test=workload`` (``slice_atomics_per_kcycle``).
   * - A released group larger than the free queue held the slice's ingress
       for an L2 latency and blocked both request ports.
     - serious
     - Groups are released only after their lines are filled and locked and
       their entries reserved.
     - The retry model, ``test=groups``.
   * - Back-to-back operations on different words of one half lost an update,
       because the macro has no write mask.
     - serious
     - Forwarding and the write buffer match on line and half and merge word
       by word.
     - The pipeline model, ``test=operations``.
   * - After a core reset, a stale fill with a reused identifier was taken for
       a new one.
     - serious
     - The memory identifier carries an epoch bit that each core reset
       toggles.
     - ``test=core_resets``.
   * - Neither mode could pass the unconstrained-path check, because ports
       lacked delays in one mode or the other.
     - serious
     - Every port has a delay in every mode, and each ``scan_out`` is held at
       0 while ``scan_en`` is low.
     - ``signoff run --early`` on both levels in continuous integration.
   * - The clock budget left out the derate and the gated branches, giving
       about 130 ps of skew and 620 ps of insertion.
     - serious
     - Insertion and skew are measured without derates, the trunk branches
       at the spine's centre, clock buffers are SLVT, and every gated net is
       given to the tree builder.
     - The slice's own tree at the clock-tree stage of slice-9 (242.9 ps
       insertion and 41.3 ps skew at SS against the slice's 230 and 40 ps,
       met at TT and FF), and the trunk sizing of trunk-1 (321.4 ps to
       every slice clock pin against 330 ps, an estimate). The flat clock
       measurement of flat-1 ran on the older trees (slice-7 and drt-2) and
       missed, with 763.3 ps insertion and 87.5 ps skew at SS. On top-6
       with the sized trunk and slice-11's tree, flat-4 (on signoff-8's
       parasitics of the final database) measured 593.0 / 481.2 / 424.4 ps
       insertion and 93.3 / 85.8 / 84.8 ps skew at SS / TT / FF, within 595
       and 100 ps. The slice's own share (slice-11: 244.5 ps and 52.9 ps at
       SS) stays over its 230 and 40 ps.
   * - The spine's routing margin was thinner than stated (78 to 92% of its
       tracks at the busiest section).
     - minor
     - One read bus, one write node per column, a 110 um spine, and memory
       data carried as 256-bit beats.
     - The top's trial global route and its congestion map.
   * - The moved memory bus would crowd the east end of the spine in the ECO.
     - minor
     - The memory-side registers are spread in pin order under the
       north-edge pin sites.
     - north-2, a trial global route of top-5 with the moved pins, which
       overflowed (153,396) because the global router closed M7 over every
       slice. router-1 found the cause, and the top flow now has the fix,
       checked on a small router case (M7 over the slice abstract 97.9%
       free after the fix, 0% before). The ECO revision's pins stage on
       top-6's final database routed the moved bus globally with 0 overflow
       (M7 at 3.95%) and in detail with 0 violations (top-eco-rev-2), and
       its repaired database routed with 0 violations (top-eco-rev-3).
   * - Utilization was counted without the macros.
     - minor
     - None. Utilization is the standard-cell area over the core less the
       macros, and the project's floorplan check prints both figures.
     - The floorplan check in continuous integration.

Second review of the architecture
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - 128 requests to distinct lines of one slice and group: after 56 locks
       no victim is left, the walk stops, and the group is never granted.
     - serious
     - At most ``LINES`` - 16 lines are locked, and a group is granted
       whether or not all its lines are resident.
     - ``test=groups`` (128 distinct lines from both ports).
   * - Back-to-back hits to all halves of one macro fill the other macro
       after a few writes and then run at half rate, for any ``LINES`` from
       40 to 56.
     - serious
     - ``LINES`` is 40 and the write buffer holds ``2 * LINES - 64 + 1``
       halves for operations, which is enough for the macro that is not read
       to take a drain in every cycle.
     - The pipeline model, ``test=workload``.
   * - A large group waits for all 8 entries to be free at once while another
       group's hits keep one busy, and starves.
     - serious
     - Free entries are reserved one at a time for the oldest waiting group,
       ahead of new requests.
     - The retry model, ``test=groups`` (starvation case), ``test=miss_burst``
       (a chain of 8 released while another group's hits stream).
   * - A fill needs one free row in each macro in the same cycle, and can wait
       forever when one macro is full.
     - serious
     - A fill writes into two write buffer entries that were reserved when
       its read was requested.
     - The pipeline model with fills, ``test=misses``.
   * - Two core resets in a row toggle the epoch back, so a stale return
       looks current.
     - serious
     - The L2 neighbor discards the cluster's outstanding reads while
       ``core_rst_n`` is low, and the epoch covers a return already on its
       way.
     - ``test=core_resets`` (two resets with a read outstanding).
   * - Port delays had no stated clock latency, so the block and its
       neighbors could both pass while the interface fails.
     - serious
     - Port budgets count from the mean clock arrival at the port registers,
       and the integration notes make equal neighbor latency a chip-level
       requirement.
     - signoff-2, whose sdc check held the port budgets to the
       specification's on both levels and passed, and whose clocks check,
       which also holds the port registers near their mean arrival, failed
       on clock slew only. signoff-3 on slice-8 measured 43.6 ps of port
       skew at SS against 62.5 ps. The cluster's slack check still misses
       (signoff-2).

Review of the changed architecture
----------------------------------

This review read the interface specification and the slice specification
after the changes above.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - At ``LINES`` = 64 the write buffer alone is about 35,000 cells.
     - serious
     - ``LINES`` is 40.
     - Slice synthesis.
   * - A RETRY decided in one cycle reached the response register after a
       GRANT issued in the next, and a RETRY on the second port could leave
       before that port's GRANT.
     - serious
     - A grant takes one pipeline slot at the stage that decides RETRY, and
       puts the GRANT flits of all its ports into their queues in that slot.
     - The retry model, ``test=congestion``.
   * - A group granted again while resends of its first grant were delayed
       left one resend with no entry, and the slice deadlocked.
     - serious
     - A group is not released again while resends are expected, entries are
       reserved for granted groups short of entries, and a waiting resend
       takes a free entry first. The retry model found the same deadlock in
       the rule as first written.
     - The retry model (its counterexample target keeps the trace),
       ``test=groups``.
   * - A request to a dirty victim whose write-back had not been sent lost
       its update, or read the line from the L2 before the write-back.
     - serious
     - The victim stays in the lookup as evicting until its write-back has
       been sent, and requests to it wait.
     - The slice smoke bench (requests to lines being evicted),
       ``test=misses``.
   * - Retry records survive a core reset, so a request rejected before the
       reset matched its record after it. The first fix stored the epoch bit
       in each record, which matches again after two resets. A resend of a
       request answered RETRY two resets earlier was then answered DONE once
       a new chain of its group was granted, and that chain's own resend got
       ERROR.
     - serious
     - The valid bits of the 128 records are held in flops that the core
       reset clears, set when a record is written and cleared when it is
       used up. The records no longer hold a valid bit or the epoch.
     - ``test=core_resets`` (resends of requests answered RETRY two and
       three core resets earlier, each ahead of a new chain's resend), the
       slice smoke bench (a resend across one core reset).
   * - The hold rule of the memory-side port contradicted the neighbor's
       discard in reset.
     - serious
     - A core reset ends every transfer in progress on that port.
     - ``test=core_resets``.
   * - A core reset while ``csr_ack`` was high let a repeated access complete
       the requester's next access.
     - serious
     - ``csr_ack`` stays high until ``csr_req`` falls.
     - ``test=core_resets`` (a reset in each cycle of a register access).
   * - Entries reserved while a group's fills were outstanding answered every
       new request RETRY for several memory latencies.
     - serious
     - Entries are reserved only after the group's fills complete.
     - ``test=groups`` (block rate during a release with misses).
   * - The write buffer stalled one cycle at its bound.
     - minor
     - One more entry.
     - The pipeline model.
   * - Misses take macro cycles from a full hit stream.
     - minor
     - None beyond the stated priority (hit read, write-back read, drain),
       since the throughput target is for hits.
     - ``test=workload`` (one miss in 128 requests at full rate and at 0.9
       per cycle), ``test=miss_burst`` (fills into free line slots beside a
       stream of hits).
   * - A drain could take an entry that the operation in its lookup cycle
       was about to use.
     - minor
     - The drain check covers the lookup cycle.
     - The pipeline model.
   * - Four merge credits per port equal the minimum credit loop, so any
       added register slows a slice's port.
     - minor
     - None. The loop is 4 cycles with no added register, and the bench
       measures the slice rate.
     - ``test=workload``.
   * - The stated need of 24 response credits depended on an unstated fabric
       turnaround.
     - minor
     - The cluster's own part of the loop is stated instead.
     - ``test=congestion``.
   * - Three rows of the ordering table were wrong as written.
     - minor
     - The table was corrected, and the order of requests from both ports is
       free.
     - ``test=random``.
   * - A bad request to a group with a waiting chain matched both the ERROR
       and the RETRY rule.
     - minor
     - Error checks come first.
     - ``test=errors``.
   * - Appending to a chain took two record writes on one write port.
     - minor
     - Each record links to the one written before it, so an append takes one
       write.
     - ``test=groups`` (chains of up to 128 requests), which exercises the
       chains but does not count record writes.
   * - The effect of ``reg_rst_n`` on a write could not be seen at the pins.
     - minor
     - The window is stated in ``reg_clk`` edges.
     - ``test=register_resets``.
   * - The kit's model of ``fakeregfile_128x64`` has other ports than its
       LEF and Liberty.
     - minor
     - The project has its own models of both macros.
     - Sign-off's macros check, which requires each macro's LEF, Liberty
       and model to agree on pins, passed on both levels in signoff-2 and
       on slice-8 in signoff-3.

Review of the clock tree and trunk redesign
-------------------------------------------

This review read the requirements and the specification's sections "Core
clock", "Clock trunk", "Slice clock tree", "Routing layers and power", "Top
outline", "Slice outline", "Budgets" and "ECO revision" after the slice got
its own tree and the top its sized trunk. Stage delays were recomputed by hand
from the kit's SS, TT and FF Liberty tables with the stage model of "Clock
trunk". That model gives the trunk 320.4 ps at SS against the section's
321.4 ps, so figures below that are relative to it carry about 1 ps of error.
They are estimates, not runs. Scan shift, the equivalence of cloned gates, the
ECO's cell count and the use of M7 over the north-east slices were also worked
through and showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The top's leaf clusters are balanced to the slice clock pins (321.4 ps
       at SS), but slice-9's registers lie 201.6 to 242.9 ps below the pin.
       Slice registers then arrive at 523.0 to 564.3 ps and the top's registers
       near 321.4 ps, a flat skew of about 243 ps against 100 ps. To hold 100
       ps the top's registers must arrive between 464.3 and 623.0 ps, which
       takes at least 183.6 ps of tree below the tap input at 280.7 ps. The
       tree builder is given no such target. At FF (trunk 226.0 ps, slice 173.2
       ps) every top-to-slice path would see about 173 ps of late capture for
       hold repair to fill, and at SS every slice-to-top path would lose about
       243 ps of setup.
     - serious
     - Put a fixed delay between each tap and the tree builder's root, built by
       script from trunk buffers and wire, so that the top's registers arrive
       at the mean of the slice registers (about 544 ps at SS with slice-9's
       tree). Avoid small pad cells for it. A BUFx2 scales by 0.62 from SS to
       FF against 0.71 for the slice tree, so 184 ps of BUFx2 would arrive 18
       ps early at FF. Check the flat spread at SS, TT and FF.
     - The top's tree is delayed after it is built so that its registers
       arrive at the slice clock pins plus the mean slice latency, which the
       top's clock report checks (top-early-1 at the tree stage: +1.0 ps at
       SS, -24.2 ps at TT and -40.1 ps at FF). The spread at FF stays open,
       and no flat measurement of the new trees exists yet.
   * - The 330 ps trunk share holds only with horizontal runs on M6 and
       vertical runs on M7, and the flow cannot keep the trunk there. On M4 and
       M5 the section's own figure is 386.9 ps, so the flat insertion is 386.9
       + 230 = 616.9 ps against 595 ps even with the slice on its share. Any
       layer range that includes M5 lets the vertical runs fall there. With M6
       and M5 the same model gives about 333 ps, with 63 ps at the root's input
       and 52 ps at the slice clock pins.
     - serious
     - Route the 16 trunk nets by script before the other nets, on M6 and M7
       only and with the spacing rule, mark the wires fixed, and fail the flow
       when a trunk segment lies on M4 or M5. A clock layer range for the whole
       block would also push the top's own leaf nets onto M6 and M7.
     - Partly. Clock nets route on M5 to M7, which keeps the trunk's
       horizontal runs on M6 but lets its vertical runs take M5. On top-6's
       extracted route the slice registers arrive at 528.3 to 592.2 ps at SS
       (flat-3). The balance stage of the top's sign-off ECO delays every top
       branch that holds no slice and arrives more than 85 ps before the
       latest sink, which on top-6 was the west column node, and with it the
       whole block met 595 ps and 100 ps at SS, TT and FF (593.1 ps and
       93.3 ps at SS). No top of the present RTL has been timed flat.
   * - Paths between the top and the slices are timed only through the slice's
       timing views. The slice's internal clock latency sits inside the views'
       check arcs, which take no OCV derate. The 5% that flat timing would add
       is 0.05 x 173.2 = 8.7 ps of hold at FF, more than the 8 ps hold
       uncertainty, and 0.05 x 242.9 = 12.1 ps of setup at SS. A view written
       from constraints that give ``core_clk`` a driving cell, as sign-off asks
       of every clock port, also counts that cell into every arc (the top's
       port driver ``BUFx4_ASAP7_75t_R`` into the slice's root buffer takes
       18.5 ps at FF and 38.7 ps at SS), where the top's trunk already supplies
       the real delay. Hold at the top's registers that capture slice outputs
       is then 18.5 ps optimistic at FF, and setup into the slices 38.7 ps
       optimistic at SS.
     - serious
     - Time the top-to-slice and slice-to-top paths flat, with each slice's
       routed netlist and parasitics under the top, at SS and FF with 5% OCV
       and common path removal, as the project's flat timing check. Write the
       slice views from constraints without a driving cell on ``core_clk``.
       State the boundary hold margin at FF.
     - The project's flat timing times these paths with both levels'
       netlists and parasitics, and the slice's timing views are written
       with the clock port undriven. On top-6's final database, flat-4 found
       setup in func at SS 6.7 ps short on 3 endpoints, a path from the
       memory return to slice 0's clock-gate enable that the top's own
       timing with the views reads met. The swap stage moved the top's LVT
       and RVT cells on the flat paths below +15 ps to SLVT, and on the
       result (signoff-9's parasitics) flat-5 met every session: func at SS
       setup +9.9 ps and hold +30.3 ps, shift at SS setup +133.1 ps and
       hold +30.3 ps, hold at FF +8.1 ps in func and in shift.
   * - The trunk's 321.4 ps assumes an input transition of about 5 ps at
       ``core_clk``. At 30 ps the trunk grows by 8.9 ps and reaches 330.3 ps,
       over its 330 ps share. At 50 ps it reaches 337.5 ps. The root's input
       slew of 54.1 ps also breaks the section's own rule of at most 50 ps at
       every repeater input at SS, so the claim that ``BUFx12f``, ``BUFx16f``
       and ``BUFx24`` keep every slew under 50 ps does not hold for the first
       stage.
     - minor
     - Give the input transition of ``core_clk`` as a figure in the
       specification and the constraints, and time the trunk at it. With 8.6 ps
       of margin the share holds up to about 29 ps at the pin, and beyond that
       the difference comes out of the 35 ps reserve. Apply the 50 ps rule to
       the repeaters that the trunk drives, since the port driver sets the
       first stage.
     - Open. review-3 timed the trunk on top-6-swap with signoff-9's
       parasitics. The constraints' port driver gives ``core_clk`` 98.6 ps
       of rising transition at SS and the root's input 105.8 ps, and "Clock
       trunk" now states it. At it the trunk reaches the slice clock pins at 336.5
       to 347.2 ps (rising edge), over its 330 ps share, and 11 of the 15
       repeater inputs beyond the root exceed 50 ps (up to 84.5 ps). The
       flat insertion stays within 595 ps (593.0 ps, flat-6).

   * - A clock gate's clock pin is one gate and one leaf ahead of the registers
       whose state makes its enable. At SS an ``ICGx4`` with four leaves and
       about 50 um of wire takes 38.2 ps, a leaf with 16 registers 23.6 ps, and
       the wires about 3 ps, so the gate is clocked about 65 ps early. Its
       enable setup is 42.9 ps against 25.6 ps at a scan flop's D. An enable
       therefore has about 82 ps (6.6% of the cycle) less than a data input,
       and synthesis and placement with ideal clocks do not see it.
     - minor
     - Before the tree is built, give the clock pins of the gate cells a
       latency of about -65 ps (SS) so that synthesis and placement close the
       enables with the margin they will have, and remove it once clocks are
       propagated. Report the worst enable slack of each gate group after the
       slice's tree is built.
     - No gate latency is given before the tree, and the enables close
       without it. review-3 on slice-11's final database and parasitics (func,
       SS, 5% derates) read a worst enable slack of +17.1 ps over the 153
       gate groups (402 gates with their clones), none negative, in the
       ``u_control`` tag gates. The slice's worst setup slack is +10.2 ps.
   * - The root sits at the middle of the spine-side edge and drives a north
       half buffer about 32.3 um away and a south one about 96.8 um away (each
       buffer at the centre of its half). With the M5 clock wire values the
       Elmore delays are 11.5 and 21.4 ps, an offset of 9.8 ps at every corner,
       since it is all wire. It lies under the 20 ps threshold of the
       early-branch rule, so it is never corrected, and it takes a quarter of
       the slice's 40 ps share, which slice-9 missed by 1.3 ps.
     - minor
     - Route the north half's net to the length of the south one (64.5 um more
       wire and about 11 fF more on the root buffer). The far side's insertion
       does not change.
     - Open. The north net has not been lengthened. review-3 on slice-11's
       final database: the south half buffer (102.0 um from the root) is
       reached 8.5, 8.8 and 9.0 ps after the north one (31.9 um) at SS, TT
       and FF, and its registers' mean arrival lies 8.2, 8.6 and 8.8 ps
       later. The registers arrive at 191.6 to 237.2 ps (north) and 200.9 to
       244.5 ps (south) at SS, and the slice's skew of 52.9, 45.1 and 40.8 ps
       misses its 40 ps share at every corner.
   * - The early-branch rule puts a ``BUFx2`` in front of a gate or stand-in in
       up to eight rounds, so a register can sit behind 14 cells, against the
       six that the section states. The pad is 25.2 ps at SS and 15.5 ps at FF,
       a ratio of 0.62 against 0.71 for the slice tree (242.9 and 173.2 ps).
       Each pad leaves its branch 2.5 ps early at FF, and eight leave it 20 ps
       early, half the slice's share. The section does not say at which corner
       the branch means are taken.
     - minor
     - Take the branch means at SS and check the result at FF. Allow at most
       two pads, and correct larger offsets by moving the branch or by the size
       of the gate-stage cell. State the cell count as six plus the pads.
     - Partly. review-3 on slice-11's final database: 12,278 of the 15,252
       register and macro clock pins are six cells from the slice clock pin
       and 2,974 are seven, behind one pad, and "Slice clock tree" now gives
       six cells plus the pads. The slice's tree completion still allows eight
       rounds, and the corner of its branch means is not stated.
   * - The trunk's rule asks for four times the minimum spacing on M4 to M7,
       which on M5 is 0.096 um between edges, or 0.120 um between the centres
       of two minimum-width wires. The slice's pin sites lie two tracks apart,
       which is 0.096 um on M5. A slice clock pin on M5 with a used site beside
       it cannot be reached under the rule.
     - minor
     - Leave the M5 site on each side of the slice clock pin empty, or place
       the pin on M3 and keep the M4 and M5 via landings above it clear. State
       the clock pin's layer and its free sites in "Slice pins".
     - review-3: the slice clock pin is on M5, 0.024 um wide, and because
       pin slots alternate between M3 and M5 the nearest M5 pins are
       0.336 um away on each side (0.312 um between edges), which leaves six
       free M5 tracks on each side. The trunk reaches all eight pins on M5 with its rule (0.024 um
       spacing on M5), and within 1 um of each pin the nearest other M5 shape
       lies 0.120 to 0.312 um away, beyond four times the minimum (0.096 um)
       as well. "Slice pins" states the layer and the free tracks.

Review of the retry rule and credit changes
-------------------------------------------

Two reviews read the requirements, the interface specification and the
design specification, the first after a new request of a group with a
waiting chain was allowed to take a free entry, the second after the rules
below and the credit loops had been changed. Both worked cases cycle by
cycle through the documents. The first also used a cycle model of the stated
rules that it did not keep, so its rates are estimates of that model, not
runs of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A stream of requests to the oldest waiting group keeps adding records
       while its entries are reserved. Each new record restarts the walk,
       and rule 3 and the grant wait for the walk, so the group is not
       granted while the stream lasts (about 0.5 operations per cycle in the
       first review's model).
     - serious
     - The walk reads the records that the chain holds when it starts.
       Records added later are released by the same grant without being
       read.
     - The retry model (``retry_grant``: members that join after the fill
       step need none). ``test=miss_burst``.
   * - Before its first reservation, a chain that grows by more than one
       record in 4 cycles (misses of one hot group) is never read to its
       end, so no group is granted until the fabric has no tags left
       (second review).
     - serious
     - As above: the walk is bounded by the chain length at its start.
     - As above.
   * - After a grant, its reserved entries stand idle until the first
       resend is decided, a round trip through the spine and the fabric.
       Every new request decided meanwhile is answered RETRY and starts
       another chain, so a slice under load never recovers after a burst of
       misses (0.4 to 0.55 operations per cycle in the first review's
       model).
     - serious
     - A new request that hits and is performed at once takes no queue
       entry and is never answered RETRY. A first fix lent reserved entries
       to such hits instead, and a stream of hits then held the last entry
       that the oldest group needed, so that group was never granted.
     - ``test=groups`` (seed 5) found the starvation of the first fix. The
       retry model with hits and misses. ``test=miss_burst``.
   * - A hit that holds no queue entry seemed not to protect its line from
       eviction, since the documented victim rule named only queued
       operations (second review).
     - serious as read, none in the design
     - The victim rule already excludes lines used in E5 and E6 and by a
       drain, and a line stays in its fill until its queued operations
       have issued. "Miss engine" now says so.
     - ``test=random`` and ``test=workload`` compare every DONE with the
       reference model.
   * - A walk that needs a fill pair loses every pair that frees to queued
       misses while a stream of misses lasts, so the oldest group and every
       group behind it wait.
     - moderate
     - A walk that needs a fill pair takes the next one that frees, ahead of
       queued misses.
     - ``test=congestion`` (walk behind a stalled response port, with the
       refused request a cycle later in each of four passes): the chain's
       line must be the slice's first line read. The retry model leaves out
       fills and pairs.
   * - A line of the chain that a new request of the group is already
       filling is not waited for, so the grant goes out and its resends sit
       in their entries for the fill.
     - moderate
     - Before the first reservation, the manager also waits for a fill that
       the walk found in progress on a line of the chain.
     - ``test=operations`` and ``test=groups`` check that the lines of a
       granted chain were filled before its GRANT.
   * - Two requests to one address from one port can be performed out of
       order when the first is answered RETRY, against the first row of
       "Where requests meet".
     - moderate
     - The row is limited to requests that are not answered RETRY, and a
       requester that needs the order waits for the DONE.
     - ``test=random``.
   * - While a chain is read, the walk takes one lookup cycle in 4, so the
       slice decides at most 3 new requests in 4 cycles, against one
       operation per cycle (second review).
     - moderate
     - None. A walk follows only a queue that was full, and it lasts about
       4 cycles per record. Deciding the fill and the lock at the RETRY
       itself would remove it, at the cost of a second lookup port.
     - Listed as open. ``test=miss_burst`` measures the rate
       with walks included.
   * - A resend that finds no entry waits at the ingress head and holds up
       the hits behind it while the resends ahead of it wait for a fill of
       a line that was not read before the grant (second review).
     - moderate
     - None. Only records added after the walk started can miss this way.
     - Listed as open.
   * - A grant to both ports was read as two flits in one cycle of the
       slice's single response register (second review).
     - minor
     - None needed: each port has its own response queue in the slice, and
       the grant slot needs a response slot on each port of the chain.
     - ``test=groups``.
   * - Rule 1 of the reservation order let a waiting resend take "a free
       entry", against the text above it (second review).
     - minor
     - Rule 1 now says a free entry that is not reserved.
     - Document change only.
   * - The write merge loop's budget counted only read beats. A miss with a
       dirty victim needs three beats on a 5-cycle loop for the macro beat
       (second review).
     - minor
     - None. The memory-side bus, one beat per cycle for the cluster,
       limits dirty misses first.
     - Listed as open. ``test=misses``.
   * - A group's locks could be released by the last resend of its earlier
       grant after its next chain was walked (second review).
     - minor
     - None needed: the walk of a group starts only after every resend of
       its earlier grant has arrived, and "Retry and grant" now says so.
     - The retry model (release gate).
   * - The ERROR row of "Where requests meet", the row on a line whose fill
       is outstanding, "Normal operation" and "Retry and grant" still
       assumed the earlier rule.
     - minor
     - All were brought up to the rule as it stands.
     - Document change only.
   * - The requirements answer a request RETRY "when the ALU queue is
       full", and a hit that is performed at once is not answered RETRY
       when it is full (second review).
     - minor
     - None. The specification reads the rule as applying to requests that
       need a queue entry, and says so in "Retry-chain manager".
     - Listed as open for the block owner.
   * - The merge input of each slice and port carried 4 flits in 5 cycles
       with its 4 credits (second review checked the mended loops).
     - serious
     - The slice spends a returned credit from its capture register, which
       makes the loop 4 cycles long. The write merge credit is spent the
       same way. The loops are tabulated in "Credit loops".
     - ``test=workload`` (port 0 alone into each slice, and 16 resends to
       one line).

Review of the decision and queue stages
---------------------------------------

This review read the requirements, the interface specification and the
design specification after the slice's write buffer port rule, the queue
issue stage, the start of waiting misses beside the decision stage and the
narrower discard of lookups had been written into "Pipeline", "Line buffer
and half placement" and "Miss engine". It worked cases by hand from the
documents and ran nothing. Where the RTL already did what the fix asks, the
fix is to the text.

.. list-table::
   :header-rows: 1
   :widths: 34 8 34 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A drain can take a write buffer entry in the cycle in which an
       operation on that entry is decided, so the operation writes its
       result into a freed entry and the update is lost. The queue issue
       stage holds such operations for several cycles.
     - serious as read
     - None in the RTL, whose drain skips the entries of the operations in
       the decision stage and the queue issue stage. "Line buffer and half
       placement" now says that an entry is in use from the decision to the
       result write.
     - Every run compares each DONE and the final read-back with the
       reference model. No directed run.
   * - A run of operations on one word whose half sits in a fill entry
       keeps that entry in use in every cycle, and a one-cycle pause of the
       write buffer port cannot free it. Two such runs hold both fill pairs,
       and a walk that waits for a pair, and its group's GRANT, wait for as
       long as the runs last.
     - moderate
     - The first operation on a half in a fill entry moves it to an
       operation entry, as an operation on a macro half does, so a fill
       entry is read at most once and an untouched half drains.
     - ``test=miss_burst`` (misses beside a stream of hits). No directed
       run of two runs on fresh fills with a walk waiting.
   * - While a stream reads the write buffer in every cycle, each fill's
       untouched half and each write buffer half of a dirty victim wait for
       the port's pause, which costs the stream a cycle each.
     - moderate
     - Partly: a run on one word no longer holds a fill entry. The pauses
       for an untouched fill half and for the victim's halves stay, at most
       3 cycles per miss. A second read port, or a path from the fill
       entries to the macros, would remove them at the cost of another
       256-bit read path, which the slice's utilization, already above its
       target, cannot take.
     - Listed as open. ``test=workload`` measures the rate with one miss in
       128 requests. ``test=miss_burst`` (misses beside a stream to one word)
       needs the pause for a walk fill's half in the stream's bank.
       ``test=misses`` (a write-back of write buffer halves that waits for a
       write merge credit beside a stream of hits) reads back every half that
       drained meanwhile.
   * - A line that a walk has just locked could be chosen as a victim before
       its lock lands.
     - moderate as read
     - None in the RTL. The victim excludes the line looked up in the
       decision stage, a walk's included, and the lock is seen from the next
       cycle. "Miss engine" now says so.
     - ``test=groups`` and ``test=operations`` check the lines of a granted
       chain.
   * - Queued operations of one line issue 5 cycles apart while the decision
       stage issues hits, although the requirements ask that retried
       operations to one line issue back to back.
     - minor
     - The queue issue stage goes first for the next operation of the fill
       that it issued last, and the operation in that stage no longer holds
       back the ones behind it while its port has a response slot, so the
       next is loaded in the cycle in which the one ahead issues. Queued
       operations of one fill issue in consecutive cycles.
     - ``test=workload``: 16 resends to one line, which hit, and 7 requests
       to a line that join a chain after its read has started, resent back
       to back and queued on one fill after the GRANT, whose 7 DONE flits
       must leave in 7 consecutive cycles, from one port and from both.
   * - The text did not say how a request joins a fill that has landed, nor
       that the release of a fill pair discards a lookup of its line. Under
       one reading the request is never issued and the queue fills for good.
     - serious as read
     - None in the RTL. "Miss engine" now says that such a request joins the
       fill's operations in its decision cycle and holds the pair, and
       "Pipeline" lists the release among the discards.
     - ``test=random`` and ``test=misses``. ``test=congestion`` (a request
       held in the decision stage while its line is allocated) reads the
       line once.
   * - The text did not say what a walk does with a line being evicted, or
       with a line allocated behind an eviction. Under one reading the line
       is filled into two slots.
     - serious as read
     - None in the RTL. The walk looks its line up again until it can
       decide. "Retry-chain manager" now says so.
     - ``test=groups`` and ``test=random``.
   * - A decision stage that waits for a response slot did not count as
       idle, so with one response port stalled the queued operations of the
       other port issued one in 5 cycles.
     - moderate
     - The queue issue stage also takes a cycle in which the head's port
       has no response slot.
     - ``test=congestion``. No run measures the rate in this case.
   * - Whether the oldest operation that cannot respond is held or skipped,
       and whether the wait count restarts when the held operation changes,
       was open. Restarting it could hold both operations off for as long as
       a stream of hits lasts.
     - moderate
     - Such operations are skipped, and the count restarts only when the
       stage issues.
     - ``test=congestion``.
   * - Whether an allocation discards its own request's lookup, what E5 and
       E6 mean in the victim rule, and when a request that waits for an
       eviction becomes a waiting miss, were open.
     - minor
     - The text now states each.
     - Document change only.
