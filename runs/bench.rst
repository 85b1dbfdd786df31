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

rtl-top-1: line offset left out of the write merge chain
--------------------------------------------------------

signoff-2's constrained check found 96 register inputs timed in no mode, in
func and in shift. They are bits 303:298 of the write merge FIFOs, the place
of ``mreq_addr[5:0]`` in a slice's memory beat. A slice loads its request
register with line addresses only, so its synthesis ties these six outputs
low and its Liberty views give them no arc. The FIFO flops behind them were
fed from a pin without an arc, and held a constant. The tool lists the first
five endpoints, all in column 0's north FIFO, but 96 is the count of all
eight FIFOs (4 columns, north and south), with 2 entries of 6 bits each.

The top now packs only ``mreq_addr[43:6]`` into the beat, which shrinks from
344 to 338 bits through both FIFOs of each merge node and the node's output
register. The memory request register holds the 38-bit line number and
drives ``mem_req_addr[5:0]`` as 0, as "Memory-side port" in the interface
already states. The slice's ``mreq_addr[5:0]`` pins are left unread. This
removes 126 flops (96 FIFO bits, 24 in the node output registers and 6 in
the memory request register). The design specification ("Memory data as
beats", "Slice pins") now says that the chain does not carry these bits, and
gives the chain as 339 wires. The slice was not changed. Its register still
loads 0 into bits 5:0, which its synthesis removes, and narrowing its port
would change the slice's pins and views.

What ran, on the changed RTL (base 3c02b38, whose RTL equals cc7d401):

- ``signoff run signoff/ahc_cluster.toml --only lock,design,bench,mutants,coverage -j 3``,
  24.4 minutes
- ``make top-synth TOP_WORK=<folder> TOP_THREADS=3``, then ``signoff run
  signoff/ahc_cluster.toml --early <folder>/synth.v``, about 1 minute each
- the same synthesis and early run on the unchanged RTL, for the figures
  before

::

   before  FAIL  constrained  17 of 19 items passed, 54 s
           fail endpoints/func: 96 endpoints are unconstrained: g_column[0].u_node.u_north_fifo.g_entry[0].entry_q[298]$_DFF_P_/D, ...
   after   PASS  constrained  19 of 19 items passed, 60 s
   after   PASS  mutants      all 86.667 % (at least 85), 26 of 30 caught; control 85 % (at least 70), 17 of 20 caught
   after   PASS  coverage     lines 99.483 %, 1347 of 1354 covered; branches 98.891 %, 535 of 541 covered

=======================================  =========================  ============
Figure                                   before                     after
=======================================  =========================  ============
endpoints timed in no mode (early)       96 in each mode            0
timed endpoints, both modes (early)      50,239                     50,167
flops in the top                         18,527                     18,401
top's own cells, buffers and ties aside  51,833                     51,364
mutants, all modules                     26 of 30 (mutants-3)       26 of 30
mutants, control                         17 of 20 (mutants-3)       17 of 20
coverage, lines                          1347 of 1354 (coverage-2)  1347 of 1354
coverage, branches                       535 of 541 (coverage-2)    535 of 541
bench runs passed                        12 of 12 (mutants-3)       12 of 12
=======================================  =========================  ============

The cell counts come from the synthesis report, with buffers, ties and the
eight slices left out, which gives signoff-2's 51,833 for the unchanged RTL.
The new count is 636 under the limit of 52,000. The timed endpoints fall by
36 in each mode (30 flops and the 6 constant address outputs). The bench gave
hit latency 9 cycles, 1,999 atomics per kcycle for the block and 1,000 for a
slice, in 19.7 s of simulation. The survivors are the seven of mutants-2.
The draw held five mutants in the changed files (6, 14 and 25 of the draw
over all modules, 101 and 109 of the control draw), and all were caught. The
unreached lines and branches are those of coverage-2.

Not run on the changed RTL: gatesim, size, equiv, rtl, structure, crossings
and every layout and timing check of a whole run, since no top has been
placed from it. The routed top of drt-2 still holds the old FIFOs, so
``ahc_cluster:constrained`` stays pending until a rebuilt top passes it. The
cluster configuration still lists the slices' ``mreq_addr[5:0]`` as a static
crossing into the FIFOs, which no longer exists, and the structure check
will find ``mem_req_addr[5:0]`` constant, which is not yet listed as
allowed. Neither check has been run against these.

wbuf-port-1: a write-back that holds its write buffer bank
----------------------------------------------------------

Since commit 00b106b a write-back of a victim half that lies in the write
buffer holds its bank's read port from the first cycle of its state, and a
drain from that bank waits meanwhile ("Line buffer and half placement" in
the specification). No listed run reached a write-back that waits for a
write merge credit beside a drain of the same bank: a copy of the RTL
without the drain's wait, written by hand, passed the whole slice bench.

The misses run now holds such a case in slices 2 and 6, driven from the
ports. It fills 39 of the 40 line slots with both halves of each line
updated, finds the next victim by the slot field of the read identifiers,
holds ``mem_req_ready`` low while misses of the other six slices fill the
write merge chain, spends one of the slice's two merge credits on a read,
updates the last seven lines and the victim's halves, and misses once more,
so that the victim's write-back waits with its halves in the write buffer.
For 64 cycles port 1 then streams hits to the other lines, whose halves
want to drain. Once memory resumes, the reference model checks every word,
and the case checks that the victim was written back. A cover point marks
the write-back after the memory side resumed and before the new line's
read.

The RTL passes the misses run at seeds 1 to 7, and the whole slice bench
(15 of 15 items). The hand copy fails the misses run at seeds 1 to 7 with
78 to 108 mismatches, the first at the bench's seed in cycle 28,806 on a
word of the case's lines, and passes the other 11 runs. The misses run
grows from 26,626 to 28,840 cycles. The case relies on drain timing that
the ports do not show to keep the victim's halves in the write buffer until
its miss; if the drain order changes, the case may stop reaching the
situation and still pass.
