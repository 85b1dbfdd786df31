Testbench runs
==============

bench-1: first run on the whole RTL
-----------------------------------

``signoff run signoff/ahc_cluster.toml --only bench`` on the first complete
RTL of both levels passed 7 of 10 runs. The workload figures were
``block_atomics_per_kcycle`` 1999, ``slice_atomics_per_kcycle`` 1000 and
``hit_latency_cycles`` 8. The failures:

- ``test=errors``: a resend before its GRANT got its ERROR only after the
  slice's fills returned, 60 cycles late, because it waited at the ingress.
  Fixed in the slice: error checks come before the retry rules and take no
  queue entry.
- ``test=core_resets``: a register write done just before a core reset was
  cleared by it and not repeated. The interface now states that such an
  access is either completed and then cleared, or performed after the reset.
- ``test=register_resets``: ``csr_ack`` was still high in the fourth cycle of
  a 4-cycle register-port reset, because the reset is synchronized. The
  interface now states the reset latency and a minimum length of 8 cycles.

A random seed outside the listed runs (627) showed a slice that stopped
granting. It did not recur after the reservation order was corrected.

bench-2: after the slice's lookup split
---------------------------------------

The bench, updated to the corrected interface, passed every listed run but
``test=random,seed=4``, and the hit latency was 9 cycles as now specified.

::

   fail run/test=random,seed=4: BENCH FAIL: 1 mismatches, the first in cycle 611,
   after: MISMATCH cycle 611: port 1: GRANT for slice 2 group 0 passed group 2,
   answered RETRY first in cycle 544

Seeds 2 and 4 had first shown a wrong old value and a write-back mask with a
word that nothing had written. Both came from the slice's re-lookup of a
waiting queue entry, which was armed for an entry that the decision stage
issued in the same cycle, so the next request in that entry used the old
request's lookup. The offer now moves to the oldest entry that stays
waiting.

Seed 4 then failed on GRANT order, as seed 8 did on the earlier RTL. A trace
of the slice showed every one of 2,042 grants in seeds 1 to 12 going to the
oldest waiting group, so the check was at fault: it compared RETRY arrivals
on one port, while a chain can begin with a RETRY that waits in the other,
congested port's stream. The check now judges a pair of grants only where
the pins prove the order. A copy with the order test inverted failed
``test=random,seed=3`` with 165 mismatches and ``test=congestion`` with 103.

bench-3: every run passes
-------------------------

``signoff run signoff/ahc_cluster.toml --only bench`` passed all 12 runs, and
so did the same bench run through ``signoff/ahc_slice.toml``, which tests
every slice where it stands. Random seeds 3 to 12, outside the listed runs,
also passed in a separate build.

::

   figures: bench_block_atomics_per_kcycle=1999 bench_slice_atomics_per_kcycle=1000
   bench_hit_latency_cycles=9
