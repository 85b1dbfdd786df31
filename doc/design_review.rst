Design review
=============

The architecture was reviewed three times by readers who had no part in it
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
       missed, with 763.3 ps insertion and 87.5 ps skew at SS. A flat
       measurement of a top built with the sized trunk and slice-9's tree
       is still missing.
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
       free after the fix, 0% before). A trial route of a top rebuilt with
       the fix and the moved pins is still missing.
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
     - The retry model, ``test=groups`` (starvation case).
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
       reset matched its record after it.
     - serious
     - Each record holds the epoch, and such a resend gets ERROR.
     - The slice smoke bench (a resend across a core reset).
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
     - ``test=workload``.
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
