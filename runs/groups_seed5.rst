Lost grant in the groups run with seed 5
========================================

``+test=groups +seed=5`` fails on the unchanged RTL. In the final read-back
128 requests to slice 3, in chains of groups 1 to 5, are answered RETRY and
get no GRANT within 20,000 cycles. The cause is in the slice's reservation of
queue entries. When the last resend of a grant takes a free entry, the same
cycle can reserve a second entry for that resend, and nothing frees it. With
one entry held this way the slice can reserve only 7, so a waiting group of 8
or more members never reaches its reservation and is never granted. This is a
defect against "Retry and grant" in the interface specification. A change of
one expression in the slice control, tried in a private copy of the RTL,
removes it. It is not applied to the repository.

What was run
------------

The bench was built as the sign-off's bench stage builds it (Verilator 5.046,
its command line and cell models) in a build folder outside the repository.
``+test=groups +seed=N`` ran for N = 1 to 12 with ``+verilator+seed+1
+period_ns=1.25``, once with the committed testbench and once with the
working testbench, which holds the directed tests added for mutants-6.

For the diagnosis a probe module was bound into ``ahc_slice_control``. For one
slice it prints the waiting groups in age order, each group's chain length,
expected resends, reserved entries and ports, the walk, fills, locks, the
victim and the queue counts whenever one of them changes, and on request the
decision stage in every cycle of a window. On every slice it also checks that
no group holds more reserved entries than resends it still expects, except
the oldest waiting group while it is prepared for its grant, and counts each
violation.

Three trial builds used private copies of the RTL with the same probe: the
reservation fix below alone, and the reservation fix together with the drain
fix of "Slice rate in the write buffer stream", with the committed and with
the working testbench. Seeds 1 to 12 of the groups run and the 12 listed
bench runs ran on each. Neither the probe nor the RTL copies are committed.

Results
-------

Seeds 1 to 12 of the groups run. The last column is the probe's count of
reservation leaks on the unchanged RTL with the committed testbench.

====  ===========  ===========  ===========  ===========  ===========  =====
Seed  Unchanged,   Unchanged,   Fix,         Fix and      Fix and      Leaks
      committed    working      committed    drain fix,   drain fix,
      testbench    testbench    testbench    committed    working
====  ===========  ===========  ===========  ===========  ===========  =====
1     PASS         PASS         PASS         PASS         PASS         0
2     PASS         PASS         PASS         PASS         PASS         0
3     PASS         PASS         PASS         PASS         PASS         0
4     PASS         PASS         PASS         PASS         PASS         0
5     FAIL         FAIL         PASS         PASS         PASS         1
6     PASS         PASS         PASS         PASS         PASS         0
7     PASS         PASS         PASS         PASS         PASS         0
8     PASS         PASS         PASS         PASS         PASS         0
9     PASS         PASS         PASS         PASS         PASS         0
10    PASS         PASS         PASS         PASS         PASS         0
11    PASS         PASS         PASS         PASS         PASS         0
12    PASS         PASS         PASS         PASS         PASS         0
====  ===========  ===========  ===========  ===========  ===========  =====

Both failing runs stop in the same way::

   [13643] final read-back: reading back 1656 words
   MISMATCH cycle 33644: final read-back: requests still open 20000 cycles later
     requests in state 2: 128
     queued: port 0 82, port 1 83; tags in use: port 0 64, port 1 64; request credits 8, 8; reads at the L2 0

The 128 requests in state 2 (answered RETRY) hold every tag of both ports.
The dump lists only the first 40 of them.

The 12 listed runs passed on all three trial builds and on the unchanged RTL
with the probe, and the probe found no leak in any of them. Every line that
the bench printed, leaving out the simulator's own report, was the same with
and without the reservation fix in the 12 listed runs and in seeds 1 to 4 and
6 to 12 of the groups run. With the fix, seed 5 finishes its read-back in
cycle 17728.

Cause
-----

A slice reserves free ALU queue entries in a fixed order in every cycle: a
resend at the ingress head takes a free entry, a granted group that expects
more resends than it holds reserved entries gets one, and the oldest waiting
group with its fills complete gets one until it holds the smaller of its
chain length and 8. The RTL computes the second rule from the counts before
the cycle's decision. It still counts a resend that the first rule serves in
that cycle.

In the part with 128 lines of one group, slice 3 granted group 5 in cycle 8110
with 120 members on both ports. Its last resend (port 1, tag 34, address
``081ac738``) was decided in cycle 10511. Group 5 then expected 1 resend and
held no reserved entry, and 6 entries were used and 2 free. The resend took a
free entry by the first rule. In the same cycle the second rule saw 1 expected
resend against 0 reserved entries and reserved the other free entry for group
5. After that edge group 5 expected no resends and held one reserved entry
(probe lines, abridged)::

   [10511] used 6 resv 0 free 2 | g5:len0/exp1/res0
   [10511] resend acc 1 | head p1 tag34 addr 000081ac738 | reserve 1 g5 take 0
   [10512] used 7 resv 1 free 0 | g5:len0/exp0/res1
   [10512] probe s3 LEAK group 5 reserved 1 expected 0 chain 0

Only a resend of group 5 that takes a reserved entry frees one, and none was
left to come. From then on slice 3 had 7 usable entries.

The read-back began in cycle 13643 and filled slice 3's queue, so its requests
formed chains. Group 0 (1 member) was granted in cycle 13697. Group 1 then
became the oldest waiting group with 10 members. Its walk locked 9 lines, and
its fills were complete in cycle 13887, so it needed 8 reserved entries. It
held 7 by cycle 13946, when no entry was used or free. After that only new
RETRYs changed the state, up to cycle 14251, and nothing changed from then to
the end of the run (abridged)::

   [14251] probe s3 waiting 1 2 3 4 5 | oldest 1 prepared 1 walk st0 done10 left0 complete 1 filling 0 |
           used 0 resv 8 free 0 avail 4/4 | locked 9 room 1 | ... |
           g1:len10/exp0/res7/ports11 g2:len13/exp0/res0/ports11 g3:len8/exp0/res0/ports11
           g4:len8/exp0/res0/ports11 g5:len89/exp0/res1/ports11

``grant_ready`` needs ``reserved[1]`` equal to 8, which cannot happen while
group 5 holds the eighth entry. Every new request to slice 3 is answered RETRY,
because no entry is free, and groups 2 to 5 wait behind group 1. The
testbench holds nothing back: both ports hold all 8 request credits, no read
is outstanding at the L2, the slice has all 4 response slots of each port, no
resend is held, and the lock budget of ``LINES`` - 16 = 24 lines has 15 to
spare. The slice deadlocks on its own state.

The interface specification reserves an entry for a granted group only while
it still expects more resends than it holds, and entries that free after the
reservations stay unreserved. It also releases the oldest waiting group once
its fills are complete and its entries reserved. No document allows an entry
to stay reserved for a group that expects no resends, so the failure is a
design defect.

A leak needs the last resend of a grant to find its group without a reserved
entry, a second free entry, and no lower-numbered granted group short of
entries. It then deadlocks only if a chain of 8 or more becomes the oldest on
that slice before the leaking group is granted again, since that group's next
grant counts the stray entry as one of its own. Among the 12 seeds the probe
found a leak only on seed 5. From reading the RTL, a resend that uses up its
record and is answered ERROR while its group holds no reserved entry leaks in
the same way. No run covered that case.

The retry and grant model in "Protocol and pipeline models" checks the
reservations after each step, so the first and second rules never act in the
same step, and it could not show this.

Proposed fix
------------

Leave the resend at the head out of the second rule when it holds no reserved
entry, so that the rule counts only the resends still to come::

   @@ -534,6 +534,7 @@
      logic              head_consume;
      logic              head_needs_free;
      logic              free_left;
   +  logic [GROUPS-1:0] head_unreserved;
      logic [GROUPS-1:0] granted_short;
      logic              reserve_granted;
      logic [3:0]        granted_pick;
   @@ -562,9 +563,14 @@
      // Reserve in order: the resend at the head, granted groups, the oldest group
      assign free_left = head_needs_free ? free_unreserved > 4'd1 : free_unreserved != 4'd0;

   +  // Leave out a resend at the head that holds no reserved entry. It takes a free
   +  // entry, or none when it gets ERROR. Counted here, the last resend of a grant
   +  // reserves an entry in the cycle of its decision, and nothing frees that entry.
      always_comb begin
   -    for (int g = 0; g < GROUPS; g++)
   -      granted_short[g] = expected[g] > {4'b0, reserved[g]};
   +    for (int g = 0; g < GROUPS; g++) begin
   +      head_unreserved[g] = head_record_owned && head_record_group == 4'(g) && reserved[g] == 4'd0;
   +      granted_short[g] = expected[g] > {4'b0, reserved[g]} + {7'b0, head_unreserved[g]};
   +    end
        granted_pick = '0;
        for (int g = GROUPS - 1; g >= 0; g--) begin
          if (granted_short[g])

A resend that waits at the head for several cycles then gets no reservation
from the second rule while its group holds none. As before, ``head_needs_free``
keeps one free entry back from the second and third rules for it. A resend
that will take a reserved entry is counted as before.

With the fix, seeds 1 to 12 of the groups run and the 12 listed runs pass,
alone and together with the drain fix, and the probe found no leak in any of
these runs.

Open
----

- The fix was not applied. Its RTL was not synthesized, timed, proved
  equivalent or run through mutants or coverage. It adds a 4-bit compare per
  group in front of the reservation choice, which feeds the RETRY decision.
- The listed groups run uses the default seed, which misses the defect, and
  the testbench has no directed test for it. A directed test would make the
  last resend of a grant arrive with two free entries and no reserved one,
  then send a chain of 8 to the same slice.
- The ERROR case above was found by reading the RTL and was not run.
- The retry and grant model was not extended to apply the reservation rules
  in one step with the decision.
- ``test=random`` and ``test=congestion`` beyond the listed seeds were not
  run on the fix.
