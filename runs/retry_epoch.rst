retry-epoch: retry records across two core resets
==================================================

A request that is answered RETRY leaves a record in the slice's
``fakeregfile_128x64`` macro at address {port, tag}, and its resend after
the GRANT must match that record. The interface ("Errors") allows a match
only for a record written since the last core reset, so a request answered
RETRY before a core reset and resent after it gets ERROR.

Cause
-----

The macro keeps its contents through a core reset. Each record held the
reset epoch in bit 51, and the ingress took a record as live only while that
bit equalled the slice's ``epoch`` input. The epoch is one bit and toggles at
the end of every core reset, so after two resets an old record is live
again. Every group's generation bit is also 0 after a reset, so an old
record of a group's first chain has the generation of the first chain of
the same group after the resets. A directed slice simulation showed the
result. Once the new chain was granted, a resend of a request answered RETRY
two resets earlier was answered DONE and used up the group's one expected
resend, and the chain's own resend then got ERROR. The design review's fix
for this row covered one reset only.

Fix
---

The valid bits of the 128 records are now held in flops in the slice's
ingress (``ahc_slice_ingress``), which the core reset clears. A bit is set
a cycle after its record is written at a RETRY and cleared a cycle after a
resend uses the record up, at the head's record address that the ingress
already registers for its match drop. The check reads the bit in the cycle
after the macro read, so a bit and its record data are of the same age. No
record written before the last core reset can match, after any number of
resets.

The macro is kept, with one write per RETRY. A consumed record is no longer
written back with its valid bit low, so a RETRY no longer waits a cycle
behind that write, and the control module loses the two registers that held
it. Bits 0 and 51 of a record, which held the valid bit and the epoch, are
written as 0. The slice's ports are unchanged, and its ``epoch`` input is
still used for the memory read identifiers. The registers after the decision
stage in ``ahc_slice_control`` are now labelled E4, as in the
specification's pipeline tables.

Reservation leak
----------------

The test added for a mutant that the first fix left surviving (below) found
a second defect, which the old RTL has as well. When the last expected
resend of a granted group arrived at the ingress head without a reserved
entry, the slice could in the same cycle reserve a free entry for that group,
because the group still counted the resend as expected. The resend then took
a free entry, the group expected no more resends, and the reserved entry was
never released. With one entry lost, the oldest waiting group of a chain of
8 or more could never hold 8 reserved entries, so it was never granted and
every later request to the slice was answered RETRY. In the bench the final
read-back of ``test=errors`` stopped this way on slice 0 (group 12 with 40
members, then group 13 waiting with 7 of 8 entries reserved, 20,000 cycles
without a GRANT). The group of a resend at the head that holds no reserved
entry now counts one resend fewer when granted groups are checked for
reservations. This is the order that the interface gives ("Retry and
grant", where a resend at the head takes a free entry before granted groups
reserve), and the retry model reserves only after the resend at the head
has been taken, so the model has no such leak.

Cost
----

Slice synthesis (``make slice-synth SLICE_THREADS=2``, Yosys 0.69), before
and after both fixes:

=====================  ==========  ==========  ==========
Slice                  before      after       change
=====================  ==========  ==========  ==========
flip-flops             15,249      15,370      +121
cells                  71,878      72,512      +634 (+0.9%)
cell area (um2)        13,150.6    13,257.2    +106.6 (+0.8%)
=====================  ==========  ==========  ==========

The 121 flops are the 128 valid bits and one registered write strobe, less
the eight registers of the old write-back. The valid-bit block synthesized
alone with the same library gives 886 cells and 111 um2. The slice's count
moves by several hundred cells with ABC's mapping of the unchanged logic.
The epoch fix alone gave 73,071 cells and 13,304.2 um2, more than both fixes
together. The count stays within the size check (1.5 times the 68,000
planned cells), while it moves further from the planned figure, which
already stood at 71,875 in sign-off's count (signoff-5). An OpenSTA run on
the netlist of the epoch fix, with ideal clocks, no wires and no port
delays, gave a worst register path of 375.4 ps slack against 378.8 ps
before, and 477.4 ps on the new check path into ``record_live``.

Tests
-----

``test=core_resets`` now ends with two requests of port 0 to slice 0 that
are answered RETRY behind a full ALU queue, in groups 13 and 14. After two
core resets a new chain of group 13 on port 1 is answered RETRY and granted,
and its resend is held 200 cycles. In that time the old request of group 13
is resent on its own port and tag. It must get ERROR, and the chain's
resend must get DONE. After a third reset the same is done for group 14.
The addition takes about 900 of the run's 14,700 cycles.

The first cluster run below left mutant 8 surviving, which it had caught
before (``random,seed=4``). The mutant holds bit 4 of the consumed record's
address at 1 in the ingress's match drop, so consuming the record of tag t
also drops the match of tag t + 16. ``test=errors`` now sends, for each tag
bit k from 0 to 5, two members of one chain on port 0 whose tags differ in
bit k alone, resent back to back, with requests of another group taking the
tags between them. Both must get DONE.

On the old RTL, with the new bench (a local Verilator 5.046 build of the
cluster bench), both runs fail::

   test=core_resets
   [13870] resend of a request answered RETRY 2 core resets earlier
   MISMATCH cycle 14206: port 0 tag 17: DONE for a resend without a record, expected ERROR
   MISMATCH cycle 14212: port 1: ERROR for a valid request: op 1942 port 1 tag 38 ...
   MISMATCH cycle 14642: scenario not reached: resend 2 core resets late answered while its group is granted
   BENCH FAIL: 5 mismatches, the first in cycle 14206

   test=errors
   MISMATCH cycle 23045: final read-back: requests still open 20000 cycles later

The three-reset case passes on the old RTL, because the epoch bit differs
there. The epoch fix alone fails ``test=errors`` in the same way, and
passes ``test=core_resets``. With both fixes all 12 runs pass. The fixed RTL
with mutant 8 written in by hand fails ``test=errors``::

   MISMATCH cycle 1904: port 0: ERROR for a valid request: op 291 port 0 tag 17 ... chain 11 ...

Runs
----

Every run was made with ``--only lock,design,bench,mutants,coverage -j 2``,
and the lock check compared the shared lock folder. The first pair ran on
the epoch fix alone with the core-reset test. The second pair ran on both
fixes with both tests.

================  ========  ===========================  ===================  ===========
Run               bench     coverage, lines / branches   mutants, all /       simulation
                                                         control
================  ========  ===========================  ===================  ===========
slice, before     12 of 12  99.715 % / 99.031 %          27 of 30 / 19 of 20
slice, first      12 of 12  99.715 % / 99.274 %          27 of 30 / 19 of 20  13.9 s
slice, second     12 of 12  99.716 % / 99.277 %          26 of 30 / 19 of 20  17.1 s
cluster, before   12 of 12  99.483 % / 98.891 %          27 of 30 / 17 of 20
cluster, first    12 of 12  99.483 % / 99.076 %          26 of 30 / 17 of 20  15.8 s
cluster, second   CLUSTER2_BENCH  CLUSTER2_COVERAGE     CLUSTER2_MUTANTS    CLUSTER2_SIM
================  ========  ===========================  ===================  ===========

The figures before are those of coverage-2, mutants-4 (slice) and mutants-5
(cluster). The benches of mutants-4 and mutants-5 were not measured for
coverage, so the branch that the first runs reach in addition (the
re-lookup of a waiting miss while its port has no response slot) is not
attributed to this change. In the first runs both draws are those of
before, and the slice keeps its four survivors (8, 16, 21 and 103).

In the second slice run, mutant 28 of the draw falls on the new compare in
the reservation check (``head_record_group == 4'(g)`` inverted for group 1).
Before, it was a caught mutant of the reserved count. It survives. For group
1 it brings the leak back, which needs the last resend of a granted group 1
to be decided in the cycle in which a second entry frees. For every other
group at the head it reserves one entry fewer for group 1, which only delays
that reservation. The bench reaches the leak by chance only (group 12 in the
read-back), so the slice stands at 26 of 30, the bar. A directed test that
holds the last resend of a large group at the ingress head while its fills
return is still needed and was not written. CLUSTER_NOTE

The slice smoke bench (``tests/unit/slice_smoke.sh``) and the four-state
reset run (``make xprop``) pass on the fixed RTL.

Not run
-------

No layout was built. Placement, the clock tree, routing, placed timing and
every check after synthesis were not run on the fixed slice, and the
slice's views, the top and the ECO revision rest on the old RTL. The added
area will raise the slice's utilization by about 0.5 points at the same
outline, an estimate from synthesis. The gate-level runs, the scan shift
check and the ECO configuration were not run. The slice smoke bench has no
case across two resets. The reservation leak was found by simulation and
has no model run. The retry model was not run again.
