Slice rate from one port and after a burst of misses
====================================================

Two workloads that the earlier runs never produced hold a slice below one
operation per cycle on the present RTL. A stream from one request port into
one slice leaves at 800 operations per kcycle, because each slice holds only
4 credits for its input FIFO of a half-spine response merge while the credit
loop takes 5 cycles. A burst of 10 misses under a stream of 0.6 requests per
cycle to one slice drops that slice to about 0.3 operations per cycle for as
long as the stream lasts, because every new request to a group with a
waiting chain is answered RETRY and the chains are walked and granted at
about 0.25 requests per cycle. Both are defects against "Latency and
throughput" in the interface specification. The testbench now measures both
and fails on the present RTL. The RTL is not changed here.

The RETRY rule of "Retry and grant" is changing, so that a new request is
answered RETRY only when no queue entry is free that is not reserved. The
scoreboard now holds every RETRY to that rule, as far as the pins show it.
The present RTL, which also refuses requests to a group with a waiting
chain, fails that check in five runs that passed before.

What the runs do
----------------

The workload run gained two parts, and its figure
``slice_atomics_per_kcycle`` is now the lowest of the one-address,
distinct-line and one-port streams.

- Port 0 alone sends ADD to one word of a line of slice s in every cycle in
  which it holds a request credit, with each response credit returned in the
  cycle after its flit. The slice must give 990 DONE flits per 1,000 cycles,
  on each of the 8 slices.
- Port 1 fills the queue of slice s with 8 misses whose fills are held, and
  port 0 sends 16 requests to one resident line, which are answered RETRY.
  Once the fills return, the 16 resends follow their GRANT back to back, and
  their DONE flits must leave in 16 consecutive cycles.

The new run ``test=miss_burst`` makes 24 lines of one slice resident (line k
in group k mod 16). Each port then draws, with probability 0.3 in every
cycle, a random operation of any opcode and size to a random word of those
lines. The fabric takes its lowest free tag, returns each response credit in
the cycle after its flit and resends every request answered RETRY at once
after its GRANT, ahead of new requests. The L2 neighbor returns each read 2
to 6 cycles after taking it. After 3,000 cycles both ports send 5 ADD
requests back to back to lines of the slice that are not resident. Over the
4,000 cycles from 1,000 cycles after the burst, the slice must perform the
requests drawn in that window less 2%. Before the burst the draws and the
DONE flits of a 1,000-cycle period differ by at most 11 on seeds 1 to 6, so
the margin of 48 covers that 4 times. The run ends with a directed case, a
new request to a group whose chain waits for a held fill while every queue
entry is free.

The register map and register-port reset tests now run together as
``test=register_resets``, so that the bench keeps the 12 runs that sign-off
allows.

Results
-------

``signoff run signoff/ahc_cluster.toml --only lock,design,bench`` on commit
0c52eea, with the present RTL:

::

   FAIL  bench        9 of 16 items passed, 534 s
           fail run/test=workload,seed=2: BENCH FAIL: 16 mismatches, the first in cycle 8937, after: MISMATCH cycle 8937: slice 0 fed by port 0 alone: 800 operations per kcycle, bound 990
           fail run/test=miss_burst: BENCH FAIL: 2 mismatches, the first in cycle 8520, after: MISMATCH cycle 8520: slice 4 performed 1201 operations in the 4000 cycles from 1000 cycles after a burst of misses, 2445 were offered, bound 2397
           fail run/test=misses: ... MISMATCH cycle 14125: slice 0 answered RETRY in cycle 4894 with an unreserved queue entry free: 34 other requests open, 32 of them waiting for a later GRANT, largest chain 5, 3 of its own group
           fail run/test=core_resets: ... slice 5 answered RETRY in cycle 4547 with an unreserved queue entry free: 15 other requests open, 11 of them waiting for a later GRANT, largest chain 3
           fail run/test=random,seed=1: ... slice 0 answered RETRY in cycle 2452 with an unreserved queue entry free
           fail run/test=random,seed=2: ... slice 1 answered RETRY in cycle 854 with an unreserved queue entry free
           fail run/test=random,seed=4: ... slice 1 answered RETRY in cycle 2384 with an unreserved queue entry free
   figures: rtl_simulation_s=18.073

The other five runs pass. With the workload run failing, sign-off records no
throughput figure. The workload run itself prints:

::

   [8937] slice 0: 800 per kcycle from port 0 alone, 200 cycles with no request credit
   [18213] slice 0: 16 resends to one line: resent over 16 cycles, DONE flits over 19 cycles
   FIGURE slice_atomics_per_kcycle 800

and ``test=miss_burst`` prints, per 1,000 cycles:

::

   [3518] slice 4: 614 offered, 614 DONE, 0 RETRY and 0 GRANT in 1000 cycles, 0 requests waiting for a GRANT, tags in use 2 and 1, 1 and 0 requests not yet sent
   [3518] burst of 10 misses to slice 4
   [5518] slice 4: 601 offered, 266 DONE, 179 RETRY and 18 GRANT in 1000 cycles, 118 requests waiting for a GRANT, tags in use 64 and 64, 318 and 307 requests not yet sent
   [9485] slice 4: new request beside a chain that waits for a fill: answered RETRY

The same figures came out of a private build with the sign-off bench
stage's command line, which also ran ``test=miss_burst`` with seeds 2 to 6.
A second private build took a copy of the RTL with three changes: 7 response
credits per slice, 8-entry merge FIFOs and the new RETRY condition alone. It
is a trial of the bench, not a fix.

==========================================  ==========================  ==========================
Figure                                      Present RTL                 Trial copy
==========================================  ==========================  ==========================
port 0 alone, each slice (per kcycle)       800                         1,000
cycles with no request credit, of 1,000     200                         0
16 resends to one line, DONE flits over     19 cycles                   16 cycles
``slice_atomics_per_kcycle``                800                         1,000
``block_atomics_per_kcycle``                1,999                       2,000
miss_burst seed 1, before the burst         606 per kcycle              606 per kcycle
miss_burst seed 1, window (drawn 2,445)     1,201, fail                 2,308, fail
miss_burst seeds 2 to 6, window             303 to 376 per kcycle,      562 to 589 per kcycle,
                                            all fail                    seeds 4 and 6 pass
RETRY check                                 fails in 6 runs             no failure in any run
==========================================  ==========================  ==========================

The trial copy passes every other listed run, random seeds 3 and 5 to 8,
congestion seeds 2 and 3 and groups seeds 2 and 3. In ``test=miss_burst``
its slice stays in a RETRY state, with 110 to 120 requests waiting for a
GRANT, every tag held and the unsent requests growing. The new condition
alone therefore does not restore the rate, and the retry path itself has to
carry more.

RETRY check
-----------

From the pins, the check bounds the entries in use or reserved when a new
request was refused. It counts the other requests of the slice that were
open between the request's send and its RETRY, less chain members whose
GRANT provably left the slice later, plus the largest chain up to 8, since
only the oldest waiting group reserves entries. Fewer than 8 means that an
unreserved entry was free. The bound is weak while any chain is 8 or longer,
so in ``test=miss_burst`` the stream itself is flagged only rarely, and the
directed case at the end of the run gives the sure failure.

To test the check, a probe bound into the slice control printed the RTL's
own count of free unreserved entries at every RETRY. Over 23 runs (the
listed ones and further seeds) the check flagged 149 RETRYs, and the probe
showed each of them refused with a free unreserved entry, which the new rule
forbids. The trial copy, which follows the new rule, was flagged nowhere.

Reads after a GRANT
-------------------

The trial copy failed ``test=random +seed=7`` in the check that no line of a
granted chain is read from memory before its resends find it:

::

   MISMATCH cycle 4775: port 1: line 00014010140 of slice 5 group 2 read from memory in cycle 3730, after the GRANT in cycle 3629 and before the resend that found it

A probe of the lock release showed the three resends of that chain accepted
in cycles 3635 to 3637 and the locks released in 3637. The line was written
back in 3675 and read again in 3730, while the DONE flits waited for port 1's
slow response credits until 3773 and 3791. The check took each resend's
response as the end of the locks, which holds only while responses leave
promptly. It now ends the window at the send of the chain's last resend,
before which the locks must hold. A copy of the present RTL whose chain walk
fills no line still fails the narrowed check, with 8 mismatches in
``test=groups +seed=5`` and 1 in ``test=errors``.

Open
----

- The RTL is unchanged, so the workload, miss_burst, misses, core_resets and
  random runs fail at both levels until the credit loops and the retry path
  are mended. Each stands in signoff/pending.
- Mutants, coverage and the gate-level runs were not run. With runs failing
  on the unchanged RTL, the mutant draw cannot be judged, and the narrowed
  read check may catch fewer mutants than before.
- The interface gives no time within which a slice must be back at the
  offered rate after a burst of misses. The 1,000 cycles of settling and the
  4,000-cycle window are the bench's choice.
- The RETRY check sees little while any chain is 8 or longer, so it cannot
  tell from the pins whether a slice in a long-lived RETRY state follows the
  new rule.

slice-rate-2: the bench on the present RTL
------------------------------------------

Continuous integration's trial ci-2 ran the bench of commit cacb018 (the
retry rules as they now stand, and the bench brought to them) at both
levels, 16 of 16 items passed at the cluster and 15 of 15 at the slice. From
the cluster's logs::

   [8512] slice 4: 2447 operations in 4000 cycles from 1000 cycles after the burst (611 per kcycle), 2445 offered, bound 2397
   [8909] slice 0: 1000 per kcycle from port 0 alone, 0 cycles with no request credit
   [18134] slice 0: 16 resends to one line: resent over 16 cycles, DONE flits over 16 cycles
   figures: bench_block_atomics_per_kcycle=2000 bench_slice_atomics_per_kcycle=1000 bench_hit_latency_cycles=9

Every slice gave 1,000 per kcycle from port 0 alone and its 16 resends in 16
cycles. Before the burst, slice 4 performed 606 per kcycle. Only seed 1 of
``test=miss_burst`` is listed.

slice-rate-3: the walk's claim on a fill pair, and resets from the fourth edge
------------------------------------------------------------------------------

The bench of slice-rate-2 gained three tests in ffcd864 and fb0b76e for
slice mutant 92 of mutants-9. The mutant holds ``walk_miss_wait`` in reset,
so the walk never claims the next fill pair, and a queued miss or a new miss
at the ingress head may take a pair that frees while the walk waits. "Retry-chain manager" in the design
specification gives the rule: a walk that needs a fill pair takes the next
one that frees, ahead of queued misses. None of the three caught the
mutant:

- The first miss after a core reset that ended a waiting walk must be
  answered within 400 cycles (core_resets). It was aimed at a lost reset,
  and the mutant clears the flag rather than keeping it set.
- In the 16 resends to one line (workload), no queued miss may be read from
  memory before the chain's line once the held fills return.
- A chain of one refused miss, whose walk waits while 8 held misses fill the
  queue, must be granted within 200 cycles of the fills' return while port 1
  sends a miss to the slice every 6 cycles (misses, slices 0 and 5). The
  GRANT came 55 to 60 cycles after the return with and without the mutant.

In both scenarios of fb0b76e, the walk's lookup reached the freed pair
first without the claim.

How mutant 92 was caught
~~~~~~~~~~~~~~~~~~~~~~~~

The original and the mutated RTL were simulated side by side in a private
build outside the repository, with the mutation switched by a plusarg and
probes on the walk's wait, ``walk_blocked``, ``pair_free`` and every fill
pair allocation. A probe flagged each allocation by another miss while the
original's flag would have been set:

- The 12 runs of fb0b76e, with the mutant in all 8 slices as signoff
  applies it, all passed, although seven such allocations occurred, on
  slices 1, 3, 5 and 7.
- 780 directed scenarios on slice 0 (about 275,000 cycles) varied the
  queue's contents (6 queued misses behind the two held fills, or none with
  6 operations on the filling lines), the gap between the two fill returns
  (0 to 15 cycles), the memory latency (8 and 9 cycles) and the misses sent
  after the return (none, one sent 0 to 39 cycles after it, or 16 every 6
  cycles). None of them gave another miss a pair ahead of the walk, and the
  chain's line was always the first read.

The probes showed why. While the walk waits, it takes the lookup in every
other cycle and its decision in the cycles between, so a pair that frees is
met by the walk within one cycle. A queued miss's lookup is armed only in
the cycle after a pair frees. A new miss at the head takes a pair only when
no queued miss waits and it is decided in the very cycle in which the pair
frees or the miss engine turns idle. Of the seven allocations in the runs,
three were by queued misses (congestion and errors) and four by new misses
(groups and misses). The one traced, in congestion on slice 3, came from a
queued operation that held the decision stage while it waited for a
response slot, so that the walk and a queued miss took turns at the lookup
until the slot came.

The congestion run now builds that case on slices 0 and 5
(``walk_behind_stalled_port``). Both fill pairs are held, one for a miss from
each port, and six queued misses wait behind them. A refused miss of group
2 forms a chain whose walk waits for a pair. Port 0 then gets no response
credits, the fills return 2 cycles apart with port 1's first, and port 0
resumes 60 to 63 cycles later, one cycle later in each of the four passes.
The chain's line must be the slice's first line read after the return
("Retry-chain manager", and "Retry and grant" in the interface: while the
walk waits for a fill request, queued misses start no fill).

=================================  ==================================  ===================================
Input                              Slice 0                             Slice 5
=================================  ==================================  ===================================
RTL (so_cluster, so_slice)         all 4 pass, chain's line read 82    all 4 pass, 81 to 84 cycles
                                   to 85 cycles after the return
mutant 92 in slice 0 alone,        passes 0, 1 and 3 fail              all 4 pass
private build of 70c6e52
mutant 92 of signoff's draw, in    passes 0, 1 and 3 fail              passes 1 and 3 fail
all slices (so_fn_slice)
=================================  ==================================  ===================================

A sweep of the same case over 6 return gaps, 4 resume cycles and both
return orders failed 13 of 48 scenarios with the mutant and none without
it. With port 1's fill first, every other resume cycle failed. With port
0's fill first, only one scenario failed. The first failure of the private
build::

   MISMATCH cycle 15791: slice 0: walk behind a stalled response port, pass 0: line 00026008480 read from memory in cycle 15660, ahead of the chain's line in cycle 15667

Mutant 104
~~~~~~~~~~

Slice mutant 104 inverts the landing condition of a fill pair, but only
where it sets ``entry_half`` of the two fill entries. Those entries are then
set to their own half in every cycle in which no fill lands, instead of in
the cycle in which one does, and they hold that value when one lands. The
value read at a drain is the same from the second cycle after a reset on,
and no fill can land earlier, so the mutant changes no output and no test
can catch it. Signoff's check left it undecided rather than proving it.

Reset checks from the fourth edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

"Resets" in the interface gives every output its reset value at the fourth
rising edge of its clock after the reset pin falls. The bench judged the
request credits, responses, ``mem_req_valid``, ``mem_rsp_ready`` and
``csr_ack`` from the fifth edge, and now judges them from the fourth
(562fd5e). Each was run on private copies of the RTL:

=======================================================  ===============================================
Bad input                                                Result with the bench of 70c6e52
=======================================================  ===============================================
one more stage in both reset paths, so that each         core_resets fails (15 mismatches), random seeds
takes effect one edge late                               1, 2 and 4 fail (3 to 5), register_resets fails
                                                         (3, all at the core reset that it applies)
``csr_ack`` through one more register that no reset      register_resets fails (2 mismatches)
clears
=======================================================  ===============================================

::

   MISMATCH cycle 693: memory request while the core is in reset
   MISMATCH cycle 693: port 1: response while the core is in reset
   MISMATCH cycle 13732: csr_ack high after rising edge 4 of a register-port reset, low from edge 4

A late register-port reset cannot be seen at ``csr_ack``. The register port
lowers ``csr_ack`` one edge after ``csr_req`` falls, and ``csr_req`` must be
low while ``reg_rst_n`` is low, so ``csr_ack`` is already low by the fourth
edge unless an access completes in that very edge. None of the
register-port resets of the run meets that edge. The bench before 562fd5e
was not run on these copies.

The 24-member group and the hit check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two choices of the bench of slice-rate-2 rest on what the documents leave
open, and stand unchanged.

The 24-member group of the groups run is formed from requests to the lines
of 4 queued misses, whose fills are held until all 24 are refused, and port
1 streams hits to 4 other lines from the GRANT on. When the stream started
at the beginning of the case, before the chain's fills had returned, the
three queued misses still without a fill got no memory read for about 3,800
cycles on seeds 2, 3 and 5, as long as port 1 streamed, and the chain was
never granted. "Line buffer and half placement" in the design specification
lets a stream of hits to one macro hold off a write-back and the miss behind
it. Whether that held the fills was not decided, because "Miss engine" does
not say whether a line that is not valid is taken before a valid victim, and
so whether these fills needed a write-back at all.

The check that no certain hit is answered RETRY treats a line as resident
once its last read returned at least 32 cycles before the request was sent
(``HIT_SETTLE``). The documents give no figure for the path from a fill's
return to a hit on the line, so the margin is the bench's choice, and hits
closer to a fill are not judged.

Results
~~~~~~~

The bench of 70c6e52 was run on the RTL of ee6ad03 with
``signoff run ... --only lock,design,bench`` (folders so_cluster and
so_slice) and with ``--only lock,design,bench,mutants,coverage`` (so_fn_cluster
and so_fn_slice), each with ``-j 4`` beside other work. All 12 runs pass at
both levels, 16 of 16 bench items at the cluster and 15 of 15 at the slice,
with the figures of slice-rate-2: 2,000 operations per kcycle across the
block, 1,000 per slice and a hit latency of 9 cycles. The walk cases add
2,875 cycles to the congestion run, which now ends in cycle 24,444, and the
12 runs simulate 188,576 cycles in all. ``rtl_simulation_s`` was 14.8 to
19.4 s over the four folders.

==================  ==================  ==================  =========================  =========================
Level               Draw (30)           Control (20)        Lines                      Branches
==================  ==================  ==================  =========================  =========================
cluster, mutants-9  27                  18                  99.564 % (1,369/1,375)     99.088 % (543/548)
cluster, 70c6e52    27                  18                  99.564 % (1,369/1,375)     99.088 % (543/548)
slice, mutants-9    27                  17                  99.814 % (1,073/1,075)     99.286 % (417/420)
slice, 70c6e52      27                  19                  99.814 % (1,073/1,075)     99.286 % (417/420)
==================  ==================  ==================  =========================  =========================

Slice mutant 92 is caught by the congestion run. Slice mutant 91 is caught
too, by the hit check of random seed 2, as mutants-10 describes. The
survivors are cluster 4, 9, 29, 90 and 95 and slice 8, 16, 27 and 104.
coverage/uncovered.txt lists the same lines and branches as in
slice-rate-2.

Open
~~~~

- Slice mutant 104 survives and changes no output. The other survivors are
  those of mutants-9.
- The interface says that queued misses start no fill while the walk waits
  for a fill request. It does not say whether a new miss at the ingress head
  may take a pair that frees then. The RTL gives the pair to the walk. The
  new check fails on any other line of the slice read first, which in its
  case can only be a queued miss's.
- The documents give no time within which the walk starts once its chain
  exists. The walk cases return the fills at least 60 cycles after the
  chain's RETRY reaches the pins, the misses case of fb0b76e 20 cycles
  after, and the 16 resends once the last RETRY has arrived. Each takes the
  walk to be waiting by then.
- A register-port reset that takes effect one edge late is not seen at the
  pins, as above. Only the ``csr_ack`` copy shows that the check works.
- The four-state reset simulation (tests/xprop) still arms its checks from
  the fifth edge. It was not changed or run.
- Gate-level runs were not run.

slice-rate-4: fills and a chain beside a stream of hits, and misses in a full stream
------------------------------------------------------------------------------------

Two faults of the present slice RTL were outside every listed run. A stream
of hits to a few lines holds off the line fills behind it, even those into
a free line slot, and a miss in a stream costs the slice several decision
cycles, so a slice with one miss in 128 requests falls below one operation
per cycle. The bench of 8c32b92 tests both, in the miss_burst and workload
runs, and fails on the RTL of c724714. The RTL is not changed here, and
slice-rate-5 records its mends.

What the runs do
~~~~~~~~~~~~~~~~

In every new case each port holds 64 response credits and returns each one
in the cycle after its flit, and the L2 neighbor takes every request at once
and returns each read 2 to 6 cycles later. The stream of hits is ADD on a
64-bit word, chosen at random among the 8 words of 4 resident lines of group
12, sent by port 1 in every cycle in which it holds a request credit.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Run
     - Input
     - Required
   * - ``test=miss_burst``, fills beside a stream of hits, two rounds, each
       from a core reset
     - The stream runs for 300 cycles, then port 0 sends 4 ADD, one per
       cycle, to lines never used, which take free line slots.
     - Each of the 4 is answered within 300 cycles of its send while the
       stream goes on.
   * - ``test=miss_burst``, a chain beside a stream of hits
     - 8 misses of port 0 fill the queue with their fills held, and 8
       requests of port 0 to 8 lines of group 14 that are not resident are
       answered RETRY. The stream starts, and 100 cycles later the fills are
       returned.
     - Within 1,000 cycles of the return, while the stream goes on, the
       GRANT arrives and every line of the chain is read from memory, by the
       walk or by a resend that misses.
   * - ``test=workload``, misses at full rate
     - After a core reset, 24 lines of slice s are made resident (line k in
       group k mod 16). Both ports then send in every cycle in which they
       hold a request credit. Each request is, with probability 1/128, an
       ADD to a random word of a line of slice s never used before, in a
       random group, and otherwise any of the 10 opcodes, at either size, on
       a random aligned word of the 24 lines.
     - At least 980 DONE flits per 1,000 cycles over the 4,000 cycles from
       1,000 cycles after the stream starts.
   * - ``test=workload``, misses at 0.9 per cycle
     - As above, but each port sends with probability 0.45 in every cycle.
     - Over the same window, the requests drawn in it less 2%.

The cases hold "Latency and throughput" in the interface specification: a
slice performs one operation per cycle, on one address and on different
lines, and its hit rate may follow the line buffer's size, but its rate may
not. "Line buffer and half placement" in the design specification lets a
stream of hits to one macro hold off a write-back and the miss behind it.
The fills here go to free line slots and need no write-back, and a fill
never waits for a free macro row. The chain case also holds "Retry and
grant". The walk reads only the records that the chain holds when it
starts, so members that join later may be read by their resends after the
GRANT, and the case requires every line to be read within the bound rather
than before the GRANT.

The documents give no time for a fill or a grant beside a stream of hits,
so 300 and 1,000 cycles are the bench's choice. Without the stream, a
private copy of the bench answered every fill within 62 cycles and gave the
GRANT after 119 to 125 cycles and the chain's last DONE after 226 to 240
cycles on the RTL of c724714 (seeds 1, 3 and 6).

The full-rate stream is held to 980 per kcycle, the sign-off goal of
``slice_atomics_per_kcycle``, and not to the 990 that the bench's other
streams must give, because each miss takes decision slots for its fill and
its second issue. The 0.9 case counts the requests actually drawn in the
window, as the burst of misses does, so the spread of the draws does not
enter the bound. A slice that keeps up ends the window with about the
backlog that it began with. The same private copy ran the case on the
RTL of c724714 at 0.6 and 0.8 requests per cycle, seeds 1 to 4, and passed
every time, with 3 to 34 requests open or unsent at the window's end
against a margin of 47 to 64.

``slice_atomics_per_kcycle`` is now the least of five figures: the
one-address, distinct-line and one-port streams, the full-rate stream with
misses, and the 0.9 stream as DONE flits per 1,000 requests drawn, at most
1,000. The workload run's watchdog rose from 45,000 to 60,000 cycles, since
the run now ends near cycle 49,000.

Results
~~~~~~~

A private build of the bench (the sign-off bench stage's Verilator options,
``-O1``) ran the workload run at seeds 1 to 7 and miss_burst at seeds 1 to 6
on the RTL of c724714:

.. list-table::
   :header-rows: 1

   * - Seed
     - Full rate (slice, per kcycle)
     - 0.9 per cycle (slice, DONE of drawn, bound)
     - ``slice_atomics_per_kcycle``
   * - 1
     - 0, 892
     - 3, 3,546 of 3,546, 3,476
     - 892
   * - 2
     - 2, 879
     - 3, 3,468 of 3,614, 3,542
     - 879
   * - 3
     - 1, 883
     - 3, 3,602 of 3,631, 3,559
     - 883
   * - 4
     - 3, 912
     - 2, 3,449 of 3,601, 3,529
     - 912
   * - 5
     - 2, 883
     - 2, 3,617 of 3,690, 3,617
     - 883
   * - 6
     - 0, 853
     - 2, 3,535 of 3,550, 3,479
     - 853
   * - 7
     - 4, 878
     - 0, 3,664 of 3,708, 3,634
     - 878

The full-rate check fails at every seed, and the 0.9 check at seeds 2 and 4.
In the failing windows the slice answers RETRY to 61 requests in one
1,000-cycle period at full rate (seed 2) and leaves 158 and 163 requests
open or unsent at the end of the 0.9 window. The run's other streams gave
1,999 or 2,000 operations per kcycle across the block and 1,000 per slice at
every seed, and the hit latency was 9 cycles.

.. list-table::
   :header-rows: 1

   * - miss_burst seed
     - Slice
     - Fills answered within 300 cycles, rounds 0 and 1
     - Chain: GRANT, last line read, after the return
   * - 1
     - 4
     - 2 of 4, 4 of 4
     - 1,115, 1,210 cycles
   * - 2
     - 6
     - 4 of 4, 4 of 4
     - 1,109, 1,200 cycles
   * - 3
     - 1
     - 2 of 4, 2 of 4
     - 143, 1,065 cycles (4 of 8 lines read within 1,000)
   * - 4
     - 3
     - 2 of 4, 2 of 4
     - 1,104, 1,184 cycles
   * - 5
     - 6
     - 4 of 4, 2 of 4
     - 1,105, 1,196 cycles
   * - 6
     - 4
     - 2 of 4, 2 of 4
     - 1,115, 1,216 cycles

Wherever a round fails, 2 of the 4 fills are answered 27 to 32 cycles after
their send and the other 2 only after port 1 stops, while port 1 gets 294
DONE flits in the 304 cycles after the first miss. In the chain case no
further line is read and, but at seed 3, no GRANT is given until the stream
stops, while port 1 gets 979 to 981 DONE flits in the 1,000 cycles after the
return. From miss_burst at seed 1, the listed run:

::

   [9528] slice 4, round 0: 4 fills beside a stream of hits: 2 of 4 answered, port 1 had 294 DONE flits in the 304 cycles since the first miss
   [9582] slice 4, round 0: 4 fills beside a stream of hits: miss 2 answered 355 cycles after it was sent, after the stream stopped
   [11227] slice 4: chain of 8 beside a stream of hits: 0 of 8 granted and 1 of 8 lines read 1001 cycles after the return, port 1 had 979 DONE flits meanwhile
   [11455] slice 4: chain of 8 beside a stream of hits: GRANT, last line read and last DONE 1115, 1210 and 1228 cycles after the fills' return, after the stream stopped

``signoff run signoff/ahc_slice.toml --only lock,design,bench`` on the bench
of 8c32b92 and the RTL of c724714
(folder so_bench, ``-j 4``) failed the two runs on these checks alone, and
passed the other ten:

::

   FAIL  bench        13 of 15 items passed, 874 s
           fail run/test=workload,seed=2: BENCH FAIL: 2 mismatches, the first in cycle 42623, after: MISMATCH cycle 42623: slice 2, both ports at full rate with one miss in 128: 879 operations per kcycle, bound 980
           fail run/test=miss_burst: BENCH FAIL: 4 mismatches, the first in cycle 9528, after: MISMATCH cycle 9528: slice 4, round 0: 4 fills beside a stream of hits: miss to a free line slot not answered within 300 cycles while port 1 streams hits

Every mismatch in the two logs comes from the new checks: 2 in the workload
run (full rate and 0.9 per cycle) and 4 in miss_burst (2 fills of round 0,
the GRANT and the line reads of the chain). ``rtl_simulation_s`` was 34.5 s
against 33.5 s for the bench before (so_bench_base, same options). The
workload run took 7.5 s of processor time and ends in cycle 49,190, against
its watchdog of 60,000, and miss_burst took 1.8 s against 1.1 s before. With the two runs
failing, sign-off records no throughput figure.

Open
~~~~

- The RTL was unchanged in this run, so the workload and miss_burst runs
  failed. The cluster's bench, mutants, coverage and the gate-level runs
  were not run on it.
- The fills fail in round 0 at seeds 1, 3, 4 and 6 and in round 1 at seeds
  3 to 6, so whether a round stalls depends on the run's state before it.
  At seed 2 only the chain case fails.
- The 0.9 check fails on the RTL of c724714 at 2 of 7 seeds. At seed 5 it
  performed exactly its bound.
- The bounds of 300 and 1,000 cycles, the 980 per kcycle of the full-rate
  stream and the 2% margin are the bench's choice, as above.

slice-rate-5: fills beside a stream of hits, and the cost of a miss
-------------------------------------------------------------------

The slice RTL of commits 76447c9, f34d172 and e66210a mends the two faults
that slice-rate-4 measured. The rules are in the design specification
("Pipeline", "Line buffer and half placement", "Miss engine"), and their
review is the last table of the design review.

- The write buffer is read in two banks, even and odd entries, with a port
  each. An operand takes its bank's port, and a write-back or a drain takes
  the other. After 8 cycles in which operands kept a write-back, the drain
  of a fill entry, or a drain while no operation entry was free, from its
  bank, no operation issues from the write buffer for a cycle.
- A queue issue stage issues queued operations in cycles in which the
  decision stage cannot issue, and goes first after 4 cycles, while the
  queue is nearly full, and for the next operation of the same fill.
- Waiting misses are not looked up again. The oldest starts its fill beside
  the decision stage, and the waiting misses of a line are attached to its
  fill when it is allocated or its eviction ends.
- A change of line state discards a lookup only when it concerns the
  looked-up line.
- The first operation on a half in a fill entry moves it to an operation
  entry, so a run on one word holds no fill pair.
- The victim passes over lines used since the round-robin pointer last
  passed them.

Where the cycles went
~~~~~~~~~~~~~~~~~~~~~

A private copy of the control RTL counted, for slice 2 over the 4,000-cycle
window of the full-rate stream with one miss in 128 (workload run, seed 2),
why no operation issued in a cycle. The copy adds counters only, and each
build's figure equals the unmodified bench's.

.. list-table::
   :header-rows: 1

   * - RTL
     - DONE in 4,000 cycles
     - Queued a request
     - Waited for a free entry
     - Empty or walk
     - Misses
   * - f34d172 (one read port)
     - 3,723 (930 per kcycle)
     - 104
     - 159
     - 10
     - 76
   * - two banks, round-robin victim
     - 3,865 (966)
     - 94
     - 0
     - 27
     - 77
   * - e66210a (two banks, second chance)
     - 3,958 (989)
     - 39
     - 0
     - 3
     - 40

With one port the drains won 2,652 of 4,000 cycles and the buffer held 1.8
free operation entries on average. With two banks the drains won 3,604 and
it held 12.3. What remains is about one cycle per miss, the cycle in which
the miss is queued, when no landed operation is ready to fill it.

Results
~~~~~~~

``signoff run --only lock,design,bench,mutants,coverage`` on e66210a, at
both levels (folders so_fn_ahc_slice and so_fn_ahc_cluster):

.. list-table::
   :header-rows: 1

   * - Level
     - Bench
     - Lines, branches
     - Mutants, all and control
     - ``slice_atomics_per_kcycle``
   * - slice
     - 15 of 15, 1,017 s
     - 99.91%, 99.55%
     - 26 of 30, 14 of 20
     - 989
   * - cluster
     - 16 of 16, 986 s
     - 99.64%, 99.30%
     - 26 of 30, 17 of 20
     - 989

The runs took 45 s (slice) and 42 s (cluster) of the 40 s that sign-off
notes as its budget for mutants and gate runs. The slice's control mutants
meet the bar exactly. Its control survivors are 91 (the walk's claim on the
next fill pair not cleared by a core reset), 96 (an operation's write into
the first fill entry), 103 (the tag test of a held lookup), 105 (a reset
value of a fill entry's half bit), 106 (the write buffer claim never made)
and 108 (a miss at the head queued as waiting instead of starting its
fill), and 7, 15, 25 and 28 among all mutants. The cluster's are 96 (a write-back's bank test), 98 (the queue issue
stage's operand test), 101 (the queue issue stage's view of the move made
by the operation just ahead), and 1, 5, 9 and 29 among all mutants.

The same private build ran more seeds. The workload run gave 989, 989, 988
and 992 operations per kcycle at full rate with misses (seeds 1, 2, 3 and
5), and 999 to 1,000 DONE flits per 1,000 requests drawn at 0.9 per cycle.
In miss_burst at seed 1, the 4 fills beside the stream were answered 31 to
58 cycles after their send in round 0 and 35 to 64 in round 1, and the
chain of 8 had its GRANT 104 cycles after the fills' return and its last
line read after 196 cycles, while port 1 kept streaming. miss_burst at
seeds 2 and 3, random at seeds 3 and 5, groups at seed 1, congestion and
operations at seed 2 passed.

Synthesis of e66210a gives 77,349 cells and 13,753.5 um2 with the macros,
against 74,145 cells and 13,361.6 um2 for the RTL of c724714 in the same
count. The slice flow through placement on e66210a (``make slice-synth
slice-floorplan slice-place slice-check``, run slice-dev-13) ends with
79,131 cells, a worst setup slack of -3.9 ps and a total of -29.3 ps at SS
after the placement repair, and the floorplan check reads:

::

   PASS utilization: 55.1% of the core less macros (target 53% +/- 3), 61.2% with macros as signoff counts
   25 passed, 0 failed

release-5's slice read 52.7% at the same point (slice-dev-12) and 56.3% as
a final database, against 53% within 3 points, so the final slice of this
RTL is expected to miss the utilization target by more.

Open
~~~~

- The misses run at seed 2, not a listed seed, read two lines twice in
  one pass, which its check forbade. Traced at the pins and in a private
  copy of the bench, each time one request to the line was answered RETRY,
  the line that the other request filled was evicted and written back
  before the chain's walk reached that record (once by the walk's own fill
  of an earlier record, once by a queued miss a cycle after the walk
  started), and the walk read it again for the resend. The interface's
  "Retry and grant" locks a chain's lines only from its walk, so the second
  read is allowed, and the check of 9d3ca23 now accepts exactly that case.
  The misses run then passes at seeds 1 to 8, and the check fails on an RTL
  copy that attaches no waiting miss to a fill in progress. The walk's
  eviction of a line that a later record of its own chain needs costs a
  write-back and a read, and is left as it is.
- The queue cycle of each miss remains, so the rate still falls with the
  miss rate, by about one operation per miss. A stream that reads the write
  buffer in every cycle also loses a cycle for each untouched fill half and
  each write buffer half of a dirty victim that must wait for the port.
- No layout of this RTL exists. Its timing, clock tree and utilization
  after the clock tree are not known.

slice-rate-6: queued operations of one fill in consecutive cycles
-----------------------------------------------------------------

Queued operations of one fill issued one in two cycles on the RTL of
e66210a, because an operation was offered to the queue issue stage only
once the operation ahead of it in the same fill had left the queue, a cycle
after that one issued. Requests that join a chain after its read has
started are released by the same GRANT without being read ("Retry and
grant" in the interface specification), so their resends miss and queue on
one fill, and they did not issue back to back as the requirements ask of
retried operations to one line.

The RTL of d5730b9 lets the operation in the queue issue stage stop
holding back the operations behind it while its port has a response slot:
the stage then either issues it, and loads the next operation of its fill
in the same cycle, or keeps it and loads nothing. Only an operation given
back for want of a response slot still holds the ones behind it. The
stage's port bit is now a register loaded with the pick, instead of a bit
of the queue's read data ("Pipeline" in the design specification).

The bench of 6b87902 adds a case to the workload run. In each slice s,
eight held misses of both ports fill the queue, one ADD to line A of group
3 is answered RETRY and its chain's read waits for a fill pair, and 40
cycles later 7 ADD to 7 words of line B of group 3 follow, back to back
from port 0 in even slices and alternating between the ports in odd ones.
Once the held reads return, the fabric resends the 8 back to back in RETRY
order. The case requires one GRANT flit of the group on each port that
holds members, every member released by it, and B's 7 DONE flits in 7
consecutive cycles.

Runs, with the private Verilator build of the bench (``--binary``, the
slice's and cluster's files of designs/ahc_slice.json and
designs/ahc_cluster.json, the kit's cell models as the bench lists them):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - RTL
     - Result
   * - e66210a's control (before d5730b9), bench of 6b87902
     - ``test=workload`` fails at seeds 1 and 2: in all 8 slices B's 7
       DONE flits leave over 13 cycles.
   * - d5730b9
     - B's 7 DONE flits leave in 7 consecutive cycles in all 8 slices, at
       seeds 1, 2, 3 and 5. The 12 listed runs pass, and so do
       ``test=workload`` at seeds 1, 3 and 5, ``test=misses`` at seed 2,
       ``test=random`` at seed 3, ``test=groups`` at seed 1 and
       ``test=miss_burst`` at seed 2. The workload run's
       ``slice_atomics_per_kcycle`` is 989 at seeds 1, 2 and 3 and 992 at
       seed 5, as on e66210a (slice-rate-5).
   * - d5730b9 without the queue issue stage's location update from the
       operation issued one cycle before (cluster mutant 101 of the sign-off
       draw, written by hand)
     - 10 of the 12 listed runs fail (``test=errors`` and
       ``test=miss_burst`` pass), and ``test=workload`` at seed 1 fails
       too. The update was never used while queued operations of one fill
       issued two cycles apart (mutants-11); it is now.

The change lengthens the logic in front of the queue issue stage's pick by
the compare with the stage's own entry. Its timing is known only from the
layout of release-8.
