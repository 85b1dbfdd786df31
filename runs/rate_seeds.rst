Slice rate in the write buffer stream
=====================================

The write buffer stream of the workload run holds every slice to 990
operations per kcycle over both halves of its first 32 lines. It passes with
the listed seed, but on the unchanged RTL 4 of the seeds 1 to 8 fail it, each
on one slice at 916 per kcycle. The cause is in the slice's drain of the
write buffer. An entry of the line that the miss engine would replace next is
not drained, and when the drain's choice, made one cycle ahead, falls on
such an entry, that cycle has no drain. This is a defect against the rate in
"Latency and throughput" of the interface. A one-line change in the slice
control, tried in a private copy of the RTL, restores the rate on all eight
seeds. It is not applied to the repository.

What was run
------------

The bench was built as the sign-off's bench stage builds it (Verilator 5.046,
its command line and cell models), from this checkout with the testbench
that holds the additions of mutants-6, in a build folder outside the
repository. ``+test=workload +seed=N`` then ran for N = 1 to 8 with
``+verilator+seed+1 +period_ns=1.25``. The same eight seeds ran on a second
build with the committed testbench, which has no sweeps before the stream.

For the diagnosis a probe module was bound into ``ahc_slice_control``. For
the slice under the stream it counts issues, the reason for each cycle
without one, drains, the reason for each cycle without one, and the entries
owned, and it prints a trace per cycle and the place of every half on
request. The trial fix was built from a private copy of the RTL with the same
probe. Neither the probe nor the copy is committed.

Results
-------

The rate is the lowest of the eight slices in the stream.

====  =========================  =========================  ==================
Seed  Unchanged RTL              Committed testbench        Trial fix
====  =========================  =========================  ==================
1     PASS, 996                  PASS, 996                  PASS, 996
2     FAIL, slice 5 at 916       FAIL, slice 5 at 916       PASS, 996
3     FAIL, slice 4 at 916       FAIL, slice 4 at 916       PASS, 996
4     PASS, 996                  PASS, 996                  PASS, 996
5     PASS, 996                  PASS, 996                  PASS, 996
6     FAIL, slice 4 at 916       FAIL, slice 4 at 916       PASS, 996
7     PASS, 996                  PASS, 996                  PASS, 996
8     FAIL, slice 5 at 916       FAIL, slice 5 at 916       PASS, 996
====  =========================  =========================  ==================

::

   MISMATCH cycle 20790: slice 5 over the halves of its first 32 lines after a reset and 16 sweeps: 916 operations per kcycle, bound 990

The probe's counts for slice 5 on seed 2, over the 330 cycles from the start
of the stream's traffic (the first 5 cycles have no request yet):

==========================================  =========  =========
Count                                       Unchanged  Trial fix
==========================================  =========  =========
operations issued                           300        325
cycles without a free entry for a hit       25         0
drains                                      248        308
drains refused for the victim line          37         1
drains lost to an in-place read             35         11
drains lost to a full macro                 2          2
most entries owned                          17         7
==========================================  =========  =========

The four failing streams (seeds 2, 3, 6 and 8) gave exactly these counts.
Every other stream of seeds 1 to 8 gave the same counts with and without the
fix.

Cause
-----

Port 0 sends half 0 of lines 0 to 31 and port 1 sends half 1, so the slice
takes both halves of a line in successive cycles and passes over all 64
halves every 64 cycles. A hit whose half is in a macro takes the lowest free
entry. The drain takes the lowest owned entry that no operation uses. It is
chosen one cycle ahead (``drain_pick``) and checked in the next cycle
(``drain_ready``). Normally entries 0 to 4 rotate.

The check also refuses an entry whose line is ``victim_q``, even when no miss
waits. After the warm-up all 40 lines are valid and the last line allocated was
line 39, so ``victim_q`` is the lowest eligible line, line 0, which is in the
stream. It leaves line 0 only for a cycle or two while line 0 is in the
operand stages, and an entry of line 0 that is not tried then is refused
from then on.

On seed 2, macro 1 had no free row in the last two cycles of the first pass,
so entries 0 to 3 still held halves of lines 30 and 31 when the second pass
began. Half 1 of line 0 took entry 4 in cycle 20530. Entries 0 to 3 drained
first, and entry 4 was tried in cycle 20535, when ``victim_q`` was back at
line 0. From then on entry 4 is chosen whenever entries 0 to 3 are all in use
or being drained, about every fifth cycle, and each such cycle has no drain.
Entries above it are never chosen, because a lower one is always owned. Each
lost drain parks one more entry, and all 17 were owned in cycle 20587. A hit
whose half is in a macro then waits for an entry, while the parked halves are
hit in place and take the write buffer's single read port from the drain.
The window counted 25 cycles without a free entry. On seed 1 entry 4 was tried
in cycle 20318, while ``victim_q`` was line 2, and drained. Half 0 of line 0
was parked in entry 5, above the rotating entries, where it costs no drain.

The seed decides the half placement in the warm-up. On both seeds 58 halves
of the first 32 lines sit in macro 0 and 6 in macro 1, but on seed 1 these
are half 0 of lines 6, 10, 14, 18, 26 and 30, and on seed 2 of lines 2, 6,
10, 14, 26 and 30. The 16 sweeps leave the placement unchanged (it was
printed before and after them). In the first pass a hit to one of those 6
halves reads macro 1, and the drain of that cycle goes to macro 0. In the
other 58 cycles the drain goes to macro 1, which has 48 free rows. Where the
macro 1 reads fall decides when macro 1 fills and how many drains wait at
the end of the pass. That in turn decides whether line 0's entry is tried
while ``victim_q`` has left line 0. The placement itself comes
from the warm-up, where a drain goes to macro 1 in a cycle in which macro 0
is read, and the memory model returns due fills in an order drawn from the
seed. This last step follows from the RTL and the printed placement. The
warm-up was not traced cycle by cycle.

"Line buffer and half placement" in the design specification sizes the write
buffer at 2 x 40 - 64 + 1 = 17 entries on the statement that an entry drains
into a free row of a macro in any cycle in which that macro is not read, as
long as no operation in flight uses the entry. The count of rows holds in
the failing stream, since a full macro cost only 2 drains. The drain
statement is what fails. The slice does not drain the victim line's entries,
and because its choice is made a cycle ahead by entry number, one such entry
both loses drains and holds back every entry above it. The slice pipeline
model in "Protocol and pipeline models" drains the first eligible entry in
the same cycle and has no victim rule, so it could not show this. The RTL
departs from the statement in two more ways, which cost no rate here beyond
996 per kcycle: an in-place read in the operand stage takes the drain's read
port, and an entry that drains can be allocated two cycles later, not in the
cycle of the drain.

No document allows a hit stream to fall below one operation per cycle. The
priority in "Line buffer and half placement" lets a hit stream hold off a
write-back and the miss behind it, and allows no lost cycle for the hits
themselves. The failure is a design defect.

Proposed fix
------------

Skip the victim line's entries in the drain's choice, as the check already
does, so that the choice falls on an entry that can drain. The check stays.
It keeps a drain from freeing an entry that a write-back of the victim holds
in the cycle of its allocation. ``victim_q`` is a flop, so the choice gains
one 6-bit compare per entry, away from the decision path.

::

   -      if (entry_state[e] == ENTRY_OWNED &&
   +      if (entry_state[e] == ENTRY_OWNED && entry_slot[e] != victim_q &&
           !(drain_valid_q && drain_entry == INDEX_BITS'(e)) &&

With it, seeds 1 to 8 of the workload run pass at 996 per kcycle or more on
every slice, with the workload figures unchanged (``slice_atomics_per_kcycle``
1000, ``block_atomics_per_kcycle`` 1999 or 2000). The 12 listed runs passed
with the fix. ``test=random`` with seeds 1 to 8, ``test=congestion`` with
seeds 2 to 5 and ``test=groups`` with seeds 2 to 4 passed with and without
it. On seed 1 the write buffer
stream ran exactly as on the unchanged RTL.

Open
----

- The fix was not applied. Its RTL was not synthesized, timed, proved
  equivalent or run through mutants or coverage.
- The listed workload run uses seed 1, which misses this defect. Seeds 2, 3,
  6 and 8 show it.
- With or without the fix, a drain lost to a full macro or to an in-place
  read parks an entry above the rotating ones. The choice by lowest number
  does not return to it while lower entries stay owned, and all 17 entries were owned on several slices with
  seed 1. The rate holds at 996 to 1,000 per kcycle because parked halves are
  hit in place, and 3 to 6 cycles without a free entry remain over the eight
  streams of each run. A drain choice that returns to parked entries was not
  tried.
- The slice pipeline model was not extended with the victim rule or the
  choice a cycle ahead.
- ``test=groups`` with seed 5 fails with and without the fix. In its final
  read-back 40 requests to slice 3, in groups 1 to 5, were answered RETRY
  and got no GRANT within 20,000 cycles. It was not diagnosed.
