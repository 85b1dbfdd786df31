Retry rules under load (retry-1 to retry-4)
===========================================

A slice fed a 0.6 per cycle stream fell to about 0.3 operations per cycle
after a burst of misses and stayed there. A new request of a group with a
waiting chain was answered RETRY even with free entries, and the walk
advances one record in at least 4 cycles, so the chains grew faster than
they were granted. The runs below are the bench at cluster level
(``signoff run signoff/ahc_cluster.toml --only lock,design,bench``) on each
state of the slice RTL, and the retry model (``make model``,
``make model-counterexample``). None of them includes the bench runs for the
burst of misses and for one port into one slice, which were written
alongside; their figures are in slice_rate.rst.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Slice rule
     - Result
   * - retry-1
     - no RETRY for a waiting chain alone
     - bench 16 of 16; retry model 4,747,332 states, pass
   * - retry-2
     - as retry-1, and a hit may take an entry reserved for a grant
     - bench 14 of 16: ``test=groups`` (seed 5) hangs, ``test=operations``
       finds a chain line read after its GRANT; retry model 6,698,452
       states, pass
   * - retry-3
     - a hit performed at once takes no entry; members that join after the
       first reservation need no walk
     - bench 14 of 16, the same two runs
   * - retry-4
     - as retry-3, but the walk reads the chain once as it stands at its
       start; commit ee6ad03
     - retry model 6,291,732 states in 220 s, pass; both counterexamples
       found (34 and 11 steps)

Starvation of the lent entry (retry-2)
--------------------------------------

A monitor on slice 5's control showed the oldest group stuck one entry short
of its target while a stream of another group's hits always held the last
entry::

   c=12250 used=1 rt=7 fu=0 wc=2 old=6 len=24 exp=0 res=7 ws=0 wd=24
   c=14950 used=1 rt=7 fu=0 wc=2 old=6 len=24 exp=0 res=7 ws=0 wd=24

Group 6 had 24 records, all walked, and 7 of its 8 reserved entries. With 1
entry held by a hit and 7 reserved, no entry was free and unreserved, so
rule 3 could not reserve the eighth, and every new hit took the entry that
the previous hit had just freed. The bench reported::

   MISMATCH cycle 15034: large group beside another group's hits: no answer after 4000 cycles

Hits then stopped holding entries at all (retry-3), which keeps the
reservation counts exact.

Directed runs built on the earlier rule (retry-3)
-------------------------------------------------

Both failing runs of retry-3 build their chains from hits on a full queue,
and check that every line of a granted chain was filled before its GRANT::

   MISMATCH cycle 10730: slice 5: a 24-member group took 10729 cycles after GRANT beside another group's hits, bound 256
   MISMATCH cycle 18575: port 1: line 00002008880 of slice 6 group 1 read from memory in cycle 5735, after the GRANT in cycle 5711 and before the resend that found it

No chain formed in the first, since hits are no longer answered RETRY, and
the second chain's line belonged to a member that joined after the
reservations began. The runs are rebuilt on misses and on the rule that only
the records present when the walk starts are read.

What was not run
----------------

The slice pipeline model does not include the walk's claim on the next fill
pair. No directed run starves a walk of fill pairs. Coverage and mutants
were not run on these states of the RTL.
