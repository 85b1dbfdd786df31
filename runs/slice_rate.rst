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
