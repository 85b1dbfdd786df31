Mutant runs
===========

mutants-1: first draw on both levels
------------------------------------

``signoff run --only mutants`` on both configurations, once every bench run
passed. Each took about 8.5 minutes on 15 cores.

=============  ============  ===========  ==========
Level          all modules   control      bar
=============  ============  ===========  ==========
slice          23 of 30      13 of 20     26 and 14
cluster        25 of 30      17 of 20     26 and 14
=============  ============  ===========  ==========

Yosys first crashed on the cluster with a segmentation fault in
``opt_clean`` while it flattened the eight slices. The kernel log showed a
stack overflow, and the run went through with the stack limit lifted
(``ulimit -s unlimited``), which continuous integration now sets.

Survivors, as the tool describes them:

slice:

- all: rtl/slice/ahc_slice_control.sv:487: the value after 'if (entry_state[e] == ENTRY_FREE) begin' inverted in 'if (entry_state[e] == ENTRY_FREE) begin', in the logic of u_control.allocate_any
- all: rtl/slice/ahc_slice_less32.sv:19: u_datapath.u_alu.u_less_lo.less_level[130] stuck at 0
- all: rtl/slice/ahc_slice_response.sv:95: u_response.round_robin inverted
- all: rtl/slice/ahc_slice_control.sv:408: bit 4 of 'queue_slot[queue_pick]' stuck at 0, in the logic of u_control.select_vector (Yosys's $memrd_v2, pin DATA, bit 4 of 6)
- all: rtl/slice/ahc_slice_control.sv:1482: 'chain_tail[g] <= '0' stuck at 1, in the logic of u_control.chain_tail
- all: bit 1 of 'queue_allocated[b_index] <= 1'b1' stuck at 0 in 'or', in the logic of u_control.queue_allocated (Yosys's $or, pin B, bit 1 of 8)
- all: rtl/slice/ahc_slice_control.sv:834: 's3_valid && s3_kind == KIND_DONE' inverted, in the logic of u_control.drain_any
- control: rtl/slice/ahc_slice_control.sv:944: '!check_read' stuck at 1 in 'walk_state == WALK_READ && !check_read', in the logic of u_control.walk_read
- control: rtl/slice/ahc_slice_control.sv:832: 'drain_done_q && drain_entry_q == INDEX_BITS'(e)' stuck at 1, in the logic of u_control.drain_any
- control: rtl/slice/ahc_slice_control.sv:270: '!queue_allocated[i]' inverted, in the logic of u_control.head_join
- control: rtl/slice/ahc_slice_control.sv:1182: 'pair_active[p] && !pair_landed[p] && pair_got[p] == 2'b11' inverted in 'if (!rst_n) begin', in the logic of u_control.entry_half
- control: rtl/slice/ahc_slice_control.sv:419: u_control.line_pair[21] stuck at 0 in 'select_pair | line_pair[l]', in the logic of u_control.select_pair
- control: rtl/slice/ahc_slice_wbuf.sv:30: 'write_entry == INDEX_BITS'(e)' stuck at 0 in 'write_valid && write_entry == INDEX_BITS'(e)', in the logic of u_wbuf.g_entry[7].op_write
- control: rtl/slice/ahc_slice_control.sv:519: u_control.free_row_any[1] stuck at 1

cluster:

- all: rtl/top/ahc_reset_control.sv:47: g_slice[0].u_slice.test_mode stuck at 0 in 'reg_sync_n || test_mode', in the logic of u_reset_control.reg_reset_n_q
- all: rtl/slice/ahc_slice_wbuf.sv:30: 'write_entry == INDEX_BITS'(e)' inverted, in the logic of g_slice[2].u_slice.u_wbuf.g_entry[6].op_write
- all: rtl/common/ahc_clock_gate.sv:10: g_response[0].g_half[0].u_half.g_input[0].u_fifo.g_entry[0].u_gate.clk inverted at pin CLK of g_slice[6].u_slice.u_wbuf.g_entry[13].g_word[1].u_gate.u_icg
- all: rtl/slice/ahc_slice_queue.sv:30: g_slice[1].u_slice.u_queue.g_entry[5].data_q[35] inverted (Yosys's $dff, pin Q, bit 35 of 156)
- all: bit 2 of a constant inverted in 'memwr_v2', in the logic of g_slice[5].u_slice.u_control.waiting_group (Yosys's $memwr_v2, pin DATA, bit 2 of 4)
- control: rtl/slice/ahc_slice_control.sv:831: 'drain_valid_q && drain_entry == INDEX_BITS'(e)' inverted, in the logic of g_slice[4].u_slice.u_control.drain_any
- control: rtl/slice/ahc_slice_control.sv:1535: g_slice[7].u_slice.u_control.do_attach stuck at 1 in 'issue_from_relookup || do_attach', in the logic of g_slice[7].u_slice.u_control.relookup_leaves
- control: rtl/slice/ahc_slice_control.sv:831: 'drain_entry == INDEX_BITS'(e)' inverted, in the logic of g_slice[0].u_slice.u_control.drain_any

Every survivor still needs a directed test. Most sit in the slice's drain,
row bookkeeping, queue allocation and chain walk, where the random runs
reach the code but no check sees a single wrong decision in time. The
test-mode bypass of the register-port reset is reached by no functional run.

mutants-2: directed tests for the survivors
-------------------------------------------

The bench gained the checks and stimulus below, each written from the
interface's rules rather than from the RTL, and ``signoff run --only
mutants`` was repeated on both configurations with the same draw. Each slice
run took about 12.5 minutes and the cluster run 16.1 minutes on 4 cores.

==========================================================  ===============  ==============================
Addition                                                    Run              Seen to fail on
==========================================================  ===============  ==============================
SMIN, SMAX, UMIN, UMAX and CAS decided at each bit          operations       slice mutant 1
position, on the 64-bit word and both 32-bit words of
every slice
no read of a chain's line from memory between its GRANT     every run        slice mutants 18 and 90
and the response of a resend that a later resend of the
same port follows, where the open chains' lines fit the
lock budget of ``LINES`` - 16
a second request to the other half of each missing line     misses           slice mutant 106 (no answer
while its fill is outstanding                                                within 20,000 cycles)
CAS on lines that miss, with the compare value equal to     misses           cluster mutant 22
the line in memory, 8 per slice at each size
each line of a miss pass read from memory at most once,     misses           slice mutants 90 and 95
since every request of the pass to it waits for one fill
one operation per cycle on one slice, at least 990 per      workload         slice mutants 91 and 26, and
kcycle, for the one-address and distinct-line streams and                    a build-only copy whose
a new stream over both halves of 40 resident lines on                        response queues return 1
every slice                                                                  credit instead of 4
==========================================================  ===============  ==============================

The rate check fails on slice mutant 91 at 656 per kcycle on slices 0, 2, 5
and 7, and on slice mutant 26 at 941 per kcycle for distinct lines in one
half. No mutant lowered the one-address stream, so that check was shown to
fail only on the copy with 1 response credit per port, at 400 per kcycle.
The check on reads per miss pass kills no survivor. It was added last, so
the cluster figures below come from the bench without it, and the slice
figures from a second run with it. All 12 runs passed on the unchanged RTL
through both configurations, and random seeds 3 and 5 to 15 passed outside
the listed runs in the mutant build with no mutant switched on. The bench
check of the cluster configuration gives 16.6 s of simulation for the 12
runs together.

::

   slice    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   slice    control pass 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
   cluster  all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   cluster  control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

=============  ============  ===========  ==========
Level          all modules   control      bar
=============  ============  ===========  ==========
slice          25 of 30      16 of 20     26 and 14
cluster        26 of 30      17 of 20     26 and 14
=============  ============  ===========  ==========

The slice still misses the bar for all modules by one mutant. Both runs
also failed on the pending rows ``ahc_slice:mutants:control`` and
``ahc_cluster:mutants:all``, under which nothing fails any more.

Survivors, as the tool describes them:

slice:

- all: rtl/slice/ahc_slice_control.sv:487: the value after 'if (entry_state[e] == ENTRY_FREE) begin' inverted in 'if (entry_state[e] == ENTRY_FREE) begin', in the logic of u_control.allocate_any
- all: rtl/slice/ahc_slice_response.sv:95: u_response.round_robin inverted
- all: rtl/slice/ahc_slice_control.sv:408: bit 4 of 'queue_slot[queue_pick]' stuck at 0, in the logic of u_control.select_vector (Yosys's $memrd_v2, pin DATA, bit 4 of 6)
- all: bit 1 of 'queue_allocated[b_index] <= 1'b1' stuck at 0 in 'or', in the logic of u_control.queue_allocated (Yosys's $or, pin B, bit 1 of 8)
- all: rtl/slice/ahc_slice_control.sv:834: 's3_valid && s3_kind == KIND_DONE' inverted, in the logic of u_control.drain_any
- control: rtl/slice/ahc_slice_control.sv:270: '!queue_allocated[i]' inverted, in the logic of u_control.head_join
- control: rtl/slice/ahc_slice_control.sv:1182: 'pair_active[p] && !pair_landed[p] && pair_got[p] == 2'b11' inverted in 'if (!rst_n) begin', in the logic of u_control.entry_half
- control: rtl/slice/ahc_slice_wbuf.sv:30: 'write_entry == INDEX_BITS'(e)' stuck at 0 in 'write_valid && write_entry == INDEX_BITS'(e)', in the logic of u_wbuf.g_entry[7].op_write
- control: rtl/slice/ahc_slice_control.sv:519: u_control.free_row_any[1] stuck at 1

cluster:

- all: rtl/top/ahc_reset_control.sv:47: g_slice[0].u_slice.test_mode stuck at 0 in 'reg_sync_n || test_mode', in the logic of u_reset_control.reg_reset_n_q
- all: rtl/slice/ahc_slice_wbuf.sv:30: 'write_entry == INDEX_BITS'(e)' inverted, in the logic of g_slice[2].u_slice.u_wbuf.g_entry[6].op_write
- all: rtl/common/ahc_clock_gate.sv:10: g_response[0].g_half[0].u_half.g_input[0].u_fifo.g_entry[0].u_gate.clk inverted at pin CLK of g_slice[6].u_slice.u_wbuf.g_entry[13].g_word[1].u_gate.u_icg
- all: bit 2 of a constant inverted in 'memwr_v2', in the logic of g_slice[5].u_slice.u_control.waiting_group (Yosys's $memwr_v2, pin DATA, bit 2 of 4)
- control: rtl/slice/ahc_slice_control.sv:831: 'drain_valid_q && drain_entry == INDEX_BITS'(e)' inverted, in the logic of g_slice[4].u_slice.u_control.drain_any
- control: rtl/slice/ahc_slice_control.sv:1535: g_slice[7].u_slice.u_control.do_attach stuck at 1 in 'issue_from_relookup || do_attach', in the logic of g_slice[7].u_slice.u_control.relookup_leaves
- control: rtl/slice/ahc_slice_control.sv:831: 'drain_entry == INDEX_BITS'(e)' inverted, in the logic of g_slice[0].u_slice.u_control.drain_any

From the RTL, two slice survivors change no reachable state. The slot compare of
``select_vector`` is mutated only in its comparison with line 32, and it
matters only for slot 48, which does not exist with ``LINES`` = 40. The
mutated enable of ``entry_half`` writes the constant that the fill install
writes anyway. The cluster's ``waiting_group`` mutant changes a reset value
that is always written before it is read. The proofs did not settle these
within their time limit.

The allocation and write-buffer survivors (slice 0, 107 and 109, cluster 7)
act only when many operation entries of the write buffer are in use, or when
one macro is full while the other is read. The drain survivors (slice 21,
cluster 90 and 96) change only which entry drains and when. A
build-only copy of the bench with an internal probe saw at most 5 of the 17
operation entries owned in the misses, groups, congestion and random seed 2
runs, and at most 4 on slice 3 during the new stream over 40 lines, in each
of the orders of halves that were tried. The interface gives the bench no
way to place halves in one macro, so no test from the ports reaches these
states on purpose.

The round-robin mutant only changes which port's flit leaves first when both
ports hold one, which the interface leaves free. With entry 1's allocation
lost, a waiting miss is looked up again and performed a few cycles later.
The ``head_join`` mutant lets a new request look up a line on its own instead
of queueing behind an older miss to it, which changes the order only if the
line turns resident before the older miss is looked up again. The test-mode
reset bypass is reached by no functional run, and the inverted clock of one
write-buffer word gate moves that word's write half a cycle earlier. No run
showed a difference for any of these.

mutants-3: same-word requests behind older misses
-------------------------------------------------

The misses run gained one check for the slice survivors of mutants-2. It
sends two requests of one port to one word right behind one to three older
misses of the same slice, on every slice. The first older miss is returned 8
cycles after its read and each later read of the step 100 cycles after it,
so both requests wait for one fill while the slice looks them up again. The
scoreboard's order check then applies the rules "Two requests to one
address from the same port" and "A request to a line whose fill is
outstanding" of the interface's "Where requests meet". The draw is the same
as before.

This addition moved the final read-back of the misses run, which until then
was the only place where a line was read within 64 cycles of its own
write-back, and that required scenario was lost. A sweep over 41 lines of
slice 1, followed by its first 8 lines one at a time, now reaches it on
purpose, because each of those requests evicts the line that is read next.

===============================================  ========  ==================
Addition                                         Run       Seen to fail on
===============================================  ========  ==================
two requests to one word behind older misses     misses    slice mutant 19
sweep over 41 lines, its first 8 read again      misses    stimulus only
===============================================  ========  ==================

Slice mutant 19 loses the allocation of queue entry 1 when a waiting miss
is attached to a fill. The younger request to the word is then performed
first on all eight slices, with one older miss ahead of it:

::

   MISMATCH cycle 19018: epoch 1: no permitted order explains the results at word 00004063288 (start 9739a0e4eb233edf): after 0 operations the word holds 9739a0e4eb233edf; ...
   BENCH FAIL: 8 mismatches, the first in cycle 19018

``signoff run --only lock,design,bench,mutants`` was run on both
configurations with this bench, on 3 cores. The slice run took 17.6 minutes
and the cluster run 19.4 minutes. All 12 runs passed on the unchanged RTL,
with 14.0 s of simulation for the slice configuration and 20.1 s for the
cluster configuration.

::

   slice    all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   slice    control pass 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)
   slice    fail pending/all: nothing fails under the pending row ahc_slice:mutants:all: remove the row
   cluster  all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   cluster  control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

=============  ============  ===========  ==========
Level          all modules   control      bar
=============  ============  ===========  ==========
slice          26 of 30      16 of 20     26 and 14
cluster        26 of 30      17 of 20     26 and 14
=============  ============  ===========  ==========

The slice meets both bars, so the pending row ``ahc_slice:mutants:all``
must be removed. It meets the bar for all modules with no mutant to spare.
The cluster draw is unchanged from mutants-2, and so are its survivors.

A second addition was tried and taken out again. It ran each slice from
both ports over both halves of the 8 lines that the slice read last in a
warm-up of 40 lines, against the 990 per kcycle bound. In development
builds, run right after a warm-up from an empty line buffer, that stream
kept 16 of the 17 operation entries of the write buffer owned on slice 0
(seen with an internal probe) and ran at 1,000 per kcycle on the unchanged
RTL and 570 per kcycle on slice mutant 0. In the workload run, where the
warm-up follows other streams, every slice ran at 1,000 per kcycle on
mutant 0 as well, and the 40-line stream that followed it no longer caught
control mutant 91, so the slice's control figure fell to 15 of 20 in that
trial. The slice's half placement is not seen at the pins, so the bench has
no way to choose a stream that fills the write buffer in every context.

Survivors, as the tool describes them:

slice:

- all: rtl/slice/ahc_slice_control.sv:487: the value after 'if (entry_state[e] == ENTRY_FREE) begin' inverted in 'if (entry_state[e] == ENTRY_FREE) begin', in the logic of u_control.allocate_any
- all: rtl/slice/ahc_slice_response.sv:95: u_response.round_robin inverted
- all: rtl/slice/ahc_slice_control.sv:408: bit 4 of 'queue_slot[queue_pick]' stuck at 0, in the logic of u_control.select_vector (Yosys's $memrd_v2, pin DATA, bit 4 of 6)
- all: rtl/slice/ahc_slice_control.sv:834: 's3_valid && s3_kind == KIND_DONE' inverted, in the logic of u_control.drain_any
- control: rtl/slice/ahc_slice_control.sv:270: '!queue_allocated[i]' inverted, in the logic of u_control.head_join
- control: rtl/slice/ahc_slice_control.sv:1182: 'pair_active[p] && !pair_landed[p] && pair_got[p] == 2'b11' inverted in 'if (!rst_n) begin', in the logic of u_control.entry_half
- control: rtl/slice/ahc_slice_wbuf.sv:30: 'write_entry == INDEX_BITS'(e)' stuck at 0 in 'write_valid && write_entry == INDEX_BITS'(e)', in the logic of u_wbuf.g_entry[7].op_write
- control: rtl/slice/ahc_slice_control.sv:519: u_control.free_row_any[1] stuck at 1

cluster: the seven survivors of mutants-2.

What the specification states against the remaining slice survivors of the
draw over all modules:

- The ``allocate_any`` mutant stalls a hit while write buffer entries 0 to 4
  are all owned and a higher one is free. That breaks the rate of one operation per cycle on
  different lines ("Latency and throughput" in the interface), which the
  write buffer's size is chosen to keep ("Line buffer and half placement"
  in the design specification), as the trial above showed. What is missing
  is stimulus that fills the write buffer from the ports in every context,
  not a rule.
- The round-robin mutant sends the port that sent last whenever both ports
  of a slice hold a flit. The interface leaves the order between the two
  ports free ("Where requests meet") and gives only rates ("Latency and
  throughput"), which the workload run measures unchanged on this mutant
  (1,999 per kcycle for the block, 1,000 per kcycle for the slice). "Slice
  pins" in the design specification asks for one flit per cycle for either
  port, which the mutant keeps, and the round robin in "Top" is that of the
  credit-grant arbiter. No stated property is broken.
- The ``select_vector`` mutant changes no reachable state with ``LINES`` =
  40, as mutants-2 explains.
- The ``drain_any`` mutant offers for draining the entry that an operation
  in flight uses, which the check a cycle later rejects, so a
  drain can start a cycle late. The only rule that drain timing can break
  at the pins is the rate of one operation per cycle ("Latency and
  throughput"), and the mutant ran at 1,000 per kcycle in every stream
  tried, including the trial stream with 16 operation entries owned.

mutants-4: a full write buffer and a waiting request behind a fill
-------------------------------------------------------------------

Eight slice survivors of mutants-3 were taken one by one. Four of them act
only when the write buffer holds many halves or one macro is full, which the
bench never reached. The other four change no state that a run can reach, or
nothing that the specification states.

The workload run gained a stream that fills the write buffer. It applies a
core reset, so that the line buffer starts empty, warms 40 lines on every
slice in batches of 4, then sends hits from both ports over both halves of
the first 32 of those lines, one slice at a time, and holds each slice to
990 operations per kcycle over 300 cycles ("Latency and throughput" in the
interface). In this design the first lines warmed take the rows of one
macro, so the stream reads that macro in every cycle and the write buffer
drains only into the other until it is full. The results are checked by the
scoreboard at the end of the run. A build-only copy of the bench with an
internal probe saw, over the workload run, up to 17 operation entries owned
on slices 0, 1, 3 and 7, and the second macro full on every slice.

The misses run now begins with a case of "A request to a line whose fill is
outstanding". On every slice, with the line buffer empty, two fills are held
at the memory model, which gained a hold for single lines. A request to line
L, one to another line and one to a word of L queue in that order, and then
one held fill is returned. The first request takes the free fill for L, the
request to the other line finds none, so the request to the word waits for
its own lookup while L is filled. A later request of the same port to that
word, sent during the fill, must be performed after it.

================================================  ========  =================================
Addition                                          Run       Seen to fail on
================================================  ========  =================================
stream over both halves of 32 lines after a       workload  slice mutant 0 (rate), 107 and
reset, 990 per kcycle on every slice                        109 (scoreboard)
request to a filling line behind a waiting        misses    slice mutant 99 (scoreboard)
request to its word, on every slice
================================================  ========  =================================

::

   MISMATCH cycle 14409: slice 0 over the halves of its first 32 lines after a reset: 876 operations per kcycle, bound 990
   MISMATCH cycle 18880: epoch 2: no permitted order explains the results at word 00018058238 ...     (mutant 107)
   MISMATCH cycle 18903: epoch 2: no permitted order explains the results at word 00018000440 ...     (mutant 109)
   MISMATCH cycle 19493: epoch 1: no permitted order explains the results at word 0000401e010 ...     (mutant 99)

Mutant 0 stalls an allocation while operation entries 0 to 4 are in use and
a higher one is free, and ran at 876 to 993 per kcycle in the new stream.
Mutant 107 loses every result written into operation entry 7, and mutant
109 drains into the second macro when it is full and overwrites its row 0.
Mutant 99 lets the later request join the fill of L instead of queueing
behind the waiting request in queue entry 6, so it is performed first. On
the unchanged RTL the new stream ran at 996 to 1,000 per kcycle, which
leaves 3 operations in 300 cycles of margin on slices 0, 1, 3 and 7.

``signoff run signoff/ahc_slice.toml --only lock,design,bench,mutants`` was
run on 3 cores with the same draw. The bench took 567 s, most of it the
build, and the mutants 967 s (905 s with the bench of mutants-3). All 12
runs passed on the unchanged RTL with 15.1 s of simulation (14.0 s before).

::

   PASS  mutants      2 of 2 items passed, 967 s
   all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

=============  ============  ===========  ==========
Slice          all modules   control      bar
=============  ============  ===========  ==========
mutants-3      26 of 30      16 of 20     26 and 14
mutants-4      27 of 30      19 of 20     26 and 14
=============  ============  ===========  ==========

What stands against the four survivors:

- Mutant 16 (``select_vector``) changes only the compare of a queued slot
  with line 32, which then also matches slot 48. Slots are victim or lookup
  line numbers below ``LINES`` = 40, so no reachable state differs.
- Mutant 103 (``entry_half``) writes 1 into the half bit of fill entry 20 in
  every cycle after reset except that of the install of fill pair 1, instead
  of in that cycle alone. The bit is 1 from that install on in both, and
  before it the entry is never owned, so the bit is never used.
- Mutant 21 (``drain_any``) changes the drain choice for operation entry 16
  alone. The entry can be tried while the operation issued in the cycle
  before uses it, which the check a cycle later rejects, or be skipped for a
  cycle. The drain takes the lowest entry that it may, so entry 16 is tried
  only when no lower entry can drain, which does not hold in the only state
  where an allocation waits for a drain, with all 17 entries in use. The
  specification states no drain order. In a local run of the mutant build
  the mutant ran the new stream at the same rate as the RTL on every slice.
- Mutant 8 (``round_robin``) keeps sending the port that sent last while
  both ports of a slice hold a flit and a credit. A port can then wait for
  as long as the other port keeps a backlog at the slice, but its own order
  and the rates do not change. The interface leaves the order between the
  two ports free ("Where requests meet") and gives no bound on a response's
  wait under load, so no check at the pins can hold it.

The new stream depends on this design placing the first halves it drains in
one macro, which the specification does not state. A design that places
halves otherwise may no longer fill its write buffer in this stream, while
the checks stay valid. The request behind a filling line depends likewise on
the slice looking a waiting miss up again only when it can start a fill.
The slice runs used the top RTL in which the write merge chain carries only
the line number. ``signoff run signoff/ahc_cluster.toml --only lock,design,bench``
passed all 12 runs with the new bench on 2 cores, with 16.3 s of
simulation. Not run: the cluster's mutant draw, coverage and the gate-level
runs.

mutants-5: the cluster's six survivors
--------------------------------------

The cluster's draw is still the one of mutants-2. The ECO configuration's
sign-off run signoff-eco-4 uses the same RTL, bench and draw, and its mutant
list is the same as the cluster configuration's. It caught 27 of 30 over all
modules and 17 of 20 in control logic. Cluster mutant 7 is now caught by the
workload run, and six survivors remain. Each of them was worked through
against the RTL, the interface and the design specification. This section is
reasoning from the RTL and the documents, not a run. No mutant was simulated
for it, and the mutants check was not run again. The tool names some mutants
only by their signal, so the entries in question (drain offers for entries
10 and 5, and the reset of ``waiting_group`` entry 7) were read from the
mutated netlist that the check writes.

Each survivor gets one of three verdicts. Either it changes no state that
the pins can reach (a), or it changes behaviour that the interface or the
specification states, so that a check at the pins can catch it (b), or it
changes only what the documents leave free (c).

None of the six is the same mutation as a slice survivor of mutants-4. Two
cluster mutants change the drain offer on line 831, but slice mutant 21
changes the test against the operand stage on line 834, so its reasoning
does not carry over.

- Mutant 4 (``reg_reset_n_q``), (c). Only the register-port reset loses its
  test-mode bypass. The core resets keep theirs. With ``test_mode`` low, as
  every functional run holds it, both versions are the same. With
  ``test_mode`` high the register port is held in reset while ``reg_rst_n``
  is low, where the RTL runs it on ``core_clk``, and this can be seen on
  ``csr_ack``. The interface ("Scan and test") gives ``test_mode`` only for
  scan shift and capture and asks for it to be held at 0 in functional mode.
  It also asks for ``csr_req`` to be held low while ``reg_rst_n`` is low
  ("Resets"). It states nothing that the register port or a reset does while
  ``test_mode`` is high, and the RTL has no scan chains, so no check at the
  pins can hold this mutant.
- Mutant 9 (clock of word 1 of write buffer entry 13, slice 6), (a), with
  ``scan_en`` low as the interface requires in functional mode. With its
  clock inverted the gate passes the falling edge. The word then takes the
  same write data half a cycle early, in the cycle in which the ALU stage
  writes it. The two versions differ only in the second half of that cycle,
  so only a read of entry 13 in the same cycle could see it, and no such
  read is ever used. The operand stage takes the word that the ALU stage
  writes, or the whole half when the ALU stage fills a new entry, from the
  forward path and not from the write buffer. A drain is never started on
  the entry that the ALU stage writes. A write-back reads only a victim's
  entries, and a victim has no operation in the operand or ALU stage when it
  is chosen and gets none afterwards. Entry 13 is an operation entry, so no
  fill writes it.
- Mutant 29 (reset value of ``waiting_group`` entry 7, slice 5), (a). At
  reset the entry is written with 4 instead of 0. The queue of waiting
  groups is read only as ``oldest``, and every use of ``oldest`` depends on
  ``wait_count`` being nonzero. That dependence is either direct or through
  the chain walk, which leaves its idle state only then. Reset clears
  ``wait_count`` and both pointers, and a group enters the queue once before
  its grant. With 16 groups and 16 entries, every entry read while
  ``wait_count`` is nonzero has been written by a RETRY since the reset.
  mutants-2 gave the same verdict without the reason.
- Mutant 90 (drain offer of entry 10, slice 4), (c). With the test "entry 10
  is being tried" inverted, entry 10 can be offered only while it is being
  tried. That never happens, so it is never drained. An allocation reaches
  entry 10 only when entries 0 to 9 are all in use. Entry 10 then keeps its
  half until the line is evicted, which frees it as usual, and other entries
  drain in its place. The half is read and written in the write buffer like
  any other half there, so results and write-backs do not change. This
  breaks the statement in "Line buffer and half placement" in the design
  specification that an entry drains whenever a macro is free, but only
  inside the slice. The sizing in that section still holds, because the
  parked half takes no macro row either. With ``w`` halves in the other 16
  entries, the macro that is read holds at most ``2 * LINES - 65 - w``
  halves, which is none at ``w`` = 15, and the 16th entry lets the next hit
  allocate in the cycle of a drain. So the rate in the interface's "Latency
  and throughput" is kept. What remains is the drain order, the rows that
  halves take and, through them, the timing of later write-backs and misses.
  The specification states no drain order and the interface gives no bound
  on miss latency, so no check at the pins can hold this mutant.
- Mutant 94 (``relookup_leaves``, slice 7), (b). With ``do_attach`` stuck at
  1, the next offer always goes to the oldest of the other waiting requests,
  as if the one in the decision stage had left. This differs from the RTL
  only when a relookup in the decision stage neither performs nor attaches.
  That happens when its port has no response slot, no operation entry is
  free for a half in a macro, a GRANT takes the slot, the miss engine cannot
  start a fill, or its line is being written back. The RTL offers the oldest
  request again two cycles later. The mutant alternates the two oldest, so
  on a resident line the younger one is performed first if the obstacle
  clears while the younger one is in the decision stage. For two requests of
  one port to one word, this breaks "Two requests to one address from the
  same port" and "A request to a line whose fill is outstanding" ("Where
  requests meet"). While the line is missing or filling, both requests
  attach to the fill and are issued in queue order. That is why the
  same-word case of mutants-3 does not catch the mutant.
- Mutant 96 (drain offer of entry 5, slice 0), (b). With the compare
  inverted, entry 5 is a candidate only when no drain is being tried or when
  entry 5 itself is being tried. It is therefore offered only after a cycle
  with no other candidate. As it is then usually still the lowest candidate,
  it is tried in two cycles in a row. In the second cycle the entry is still
  owned, so its half is written into a second free row, and the line's
  location moves there a cycle later. The first row stays marked as used
  until the next core reset, because no location points at it, and only a
  read or a clean victim frees a row. There are two rarer cases. If an
  operation on that half reaches the decision stage in the second cycle, the
  bypass makes it read the first row and allocate a new entry, and the
  second drain's location then replaces that entry, so the result is lost.
  If entry 5 is allocated again in the cycle after the second drain, its new
  owner is marked free. A leaked row removes one of the 48 rows that 80
  halves leave spare. The sizing in "Line buffer and half placement" assumes
  that a full macro holds 64 halves, so leaked rows in the macro that takes
  the drains let a stream of hits to the other macro run out of operation
  entries, against the rate of one operation per cycle in "Latency and
  throughput". With 65 leaked rows and every line resident, all 17 operation
  entries can be owned with no free row, and no hit to a half in a macro can
  then allocate. The probes of mutants-2 and mutants-4 saw six or more
  entries owned only in the workload run, which holds the write buffer
  stream of mutants-4. That stream fills the buffer on slice 0 once after a
  reset, and by this reasoning it leaks at most one row, at its end, after
  its rate was measured.

Mutants 94 and 96 still need a directed test. The bench has none for them
yet, and neither test below has been written or run.

- For mutant 94 on slice 7, start from the case of mutants-4 (two fills
  held, a request to line L, then one to another line, then a request to a
  word of L), with both earlier requests from port 1 and two requests of
  port 0 to one word of L in place of the last one. Both then wait without a
  fill while L is filled. Before L's fill lands, hold back the response
  credits of port 0 until slice 7 has no response slot for port 0. Then
  return every held fill, so that the two requests are looked up again every
  other cycle on a resident line while the miss engine is free, and fail for
  want of a slot. Then return one credit, and in a second pass return it one
  cycle later, so that the slot frees once while each request is in the
  decision stage. The scoreboard's order check then applies the two rules
  above. The mutant changes the choice only while a new fill could start, so
  the miss engine must stay free while the two requests fail.
- For mutant 96 on slice 0, after one core reset and the warm-up, run the
  passes of the write buffer stream of mutants-4 several times on slice 0,
  with no reset in between. Each pass that owns at least six operation
  entries ends with entry 5 drained last and leaks a row. Hold every pass to
  990 per kcycle, and give the run a watchdog for a slice that stops.
  Neither whether later passes still fill the buffer nor how many passes
  make the rate fail was worked out. Like the stream itself, this test
  depends on the slice allocating the lowest free entry and on its half
  placement, which the specification does not state.

Mutants 4, 9, 29 and 90 can get no test at the pins. They stay survivors in
the draw, and the cluster's figures stay as the check reports them (27 of 30
and 17 of 20).

mutants-6: directed tests for cluster mutants 94 and 96
--------------------------------------------------------

The bench gained the two tests that mutants-5 planned, and the cluster's
draw, still the one of mutants-2, was run again with them. Both tests are
judged by checks that the bench already had, the scoreboard's order check and
the rate bound. The sweeps add a bound of their own.

The congestion run now ends with four passes over every slice of a case of
"Two requests to one address from the same port" ("Where requests meet" in
the interface). Two requests of port 0 to one word of a line L queue behind
requests of port 1 to the other half of L and to another line, while both
fills of the slice are held, so that neither request starts a fill of its
own. One held fill is returned, so that L is read. The response credits of
port 0 are then withheld, and port 0 sends 18 requests with bad opcodes to
the slice, more than the cluster can answer without credits. L is filled
while no response slot is free for port 0, so both requests are looked up
again on a resident line and fail. The credits then come back one every 5
cycles, one cycle later in each pass than in the one before, and the
scoreboard's order check judges the two requests.

The write buffer stream of the workload run now begins, on each slice, with
16 sweeps over both halves of the last 8 lines warmed, with no reset between
them. In this design those halves sit in the second macro while the first is
full, so each sweep fills the write buffer with no row to drain into until
its own reads have freed their rows. Every half must find a row again, and
the stream over the first 32 lines that follows is still held to 990 per
kcycle ("Latency and throughput"). A sweep that is not answered within 2,000
cycles fails the run, as a watchdog for a slice that stops.

=================================================  ==========  ==========================
Addition                                           Run         Seen to fail on
=================================================  ==========  ==========================
two requests of port 0 to one word of a filled     congestion  cluster mutant 94
line wait for response credits, 4 passes on                    (scoreboard)
every slice
16 sweeps over both halves of the last 8 lines     workload    cluster mutant 96 (rate)
before the stream over the first 32 lines
=================================================  ==========  ==========================

::

   MISMATCH cycle 20198: epoch 1: no permitted order explains the results at word 00006070548 (start 99fb0bbb4c0ff38a): after 0 operations the word holds 99fb0bbb4c0ff38a; ...
   MISMATCH cycle 15129: slice 0 over the halves of its first 32 lines after a reset and 16 sweeps: 856 operations per kcycle, bound 990

Mutant 94 performed the second request first on slice 7 in passes 2 and 3.
Passes 0 and 1 did not separate the two requests, so the test depends on the
phase at which a response slot frees. Mutant 96 loses one row of the second
macro in every sweep. A build-only copy of the bench with an internal probe
of slice 0 saw 32 rows of that macro in use after the sweeps, against 16 on
the unchanged RTL, and all 17 operation entries owned in the stream that
followed. On the unchanged RTL the stream still ran at 996 to 1,000 per
kcycle on every slice. Like the stream itself, the sweeps depend on this
design's half placement and its allocation of the lowest free entry, which
the specification does not state.

During development the mutants were run on a local build of the bench on the
mutated netlist of the last full run's draw, with ``+signoff_mutant`` set to
94, 96 and 150 (no mutant). Then ``signoff run signoff/ahc_cluster.toml
--only lock,design,bench,mutants,coverage -j 3`` ran on 3 cores as so_final.
The lock check had nothing to compare in that checkout. Design, bench (568
s), coverage (576 s) and mutants (1,353 s) passed.

::

   PASS  mutants      2 of 2 items passed, 1353 s
   all      90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control  95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
   94,control,caught,test=congestion
   96,control,caught,test=workload

=============================  ============  ===========  ==========
Cluster                        all modules   control      bar
=============================  ============  ===========  ==========
mutants-5 (signoff-eco-4)      27 of 30      17 of 20     26 and 14
mutants-6 (so_final)           27 of 30      19 of 20     26 and 14
=============================  ============  ===========  ==========

Coverage in so_final stood at 99.483 % of lines (1,347 of 1,354) and 99.076 %
of branches (536 of 541). All 12 runs passed on the unchanged RTL in so_final
with 14.9 s of simulation. Measured in one session on this machine, with 3
runs at a time, the 12 runs took 13.3 s before the two tests and 15.3 s
after. The congestion run grew from 0.8 s to 1.9 s and the workload run from
1.9 s to 2.4 s.

=============================  ==========  ==========
Simulation, 12 runs            before      after
=============================  ==========  ==========
one session, 3 runs at a time  13.3 s      15.3 s
so_final                                   14.9 s
=============================  ==========  ==========

The four survivors are those of mutants-5 that can get no test at the pins
(4, 9, 29 and 90).

The slice configuration runs the same bench, so ``signoff run
signoff/ahc_slice.toml --only lock,design,bench,mutants,coverage -j 3`` was
run on 3 cores as so_slice. Design, bench (12 runs with 21.7 s of
simulation), coverage (99.715 % of lines, 410 of 413 branches) and mutants
passed. The slice's draw gave the figures of mutants-4 again, 27 of 30 and
19 of 20, with the same four survivors (8, 16, 21 and 103). Gate-level runs
were not made in either configuration, and the ECO configuration was not run
again.

Outside the listed runs, the congestion run passed with seeds 2, 3 and 5 on
the unchanged RTL, and the workload run passed with seed 5. With seeds 2 and
3 the workload run fails on the unchanged RTL, with the bench of mutants-5 as
well as with this one:

::

   MISMATCH cycle 16470: slice 5 over the halves of its first 32 lines after a reset: 916 operations per kcycle, bound 990     (seed 2)
   MISMATCH cycle 15852: slice 4 over the halves of its first 32 lines after a reset: 916 operations per kcycle, bound 990     (seed 3)

With seed 2 the probe, in the build-only copy with no mutant switched on, saw
the usual placement on slice 5 before the stream (64 rows of the first macro
and 16 of the second in use) and all 17 operation entries owned during it.
With the bench of mutants-5 and seed 2, the slice answered 8 or 9 operations
in most windows of 10 cycles from about cycle 130 of the stream on. With seed 1, which
the listed run uses, the same slice owned no more than 8 entries in that
stream. The slice therefore does not keep one operation per cycle in every
order in which the two ports' streams reach it, which the sizing in "Line
buffer and half placement" in the design specification does not explain.
This stays open. It was not diagnosed further, and no seed other than 1 to 5
was tried.

mutants-7: the draw on the fixed slice RTL
------------------------------------------

The slice RTL fixes of retry-epoch, rate-seeds and groups-seed-5 change
expressions in the slice's ingress and control, so the draw moved at both
levels. Continuous integration's function runs (``signoff run
signoff/NAME.toml --only lock,design,bench,mutants,coverage`` in a clean
clone of commit 0f9924d) passed the bars at both levels:

=========  ============  ===========  ==========
Level      all modules   control      bar
=========  ============  ===========  ==========
cluster    26 of 30      18 of 20     26 and 14
slice      26 of 30      18 of 20     26 and 14
=========  ============  ===========  ==========

::

   cluster survivor 8 (all): rtl/slice/ahc_slice_ingress.sv:193: invalidate_address[4] stuck at 1 in 'invalidate_address == {entry_port[i], entry_flit[i][182:177]}'
   cluster survivor 95 (control): rtl/slice/ahc_slice_control.sv:837: 'entry_state[e] == ENTRY_OWNED' stuck at 0 in 'entry_state[e] == ENTRY_OWNED && entry_s...'
   slice survivor 28 (all): rtl/slice/ahc_slice_control.sv:571: 'head_record_group == 4'(g)' inverted in 'head_unreserved && head_record_group == 4'(g)'
   slice survivor 91 (control): rtl/slice/ahc_slice_control.sv:839: 'drain_done_q && drain_entry_q == INDEX_BITS'(e)' stuck at 1

The cluster's other survivors are 4, 9, 29 and 90 of mutants-5, and the
slice's are 8, 16, 27 and 103. Mutants 94 and 96 of the old draw are caught
by the tests of mutants-6. The new survivors (cluster 8 and 95, slice 28 and
91) have not been read against the RTL or the documents yet; each needs a
test or a stated reason, and until then they stand as open.
