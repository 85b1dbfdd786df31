Scan shift and four-state reset runs
====================================

Every register of both levels is an SDFH scan flop, stitched into 8 chains
per slice and 8 top chains, with the register-port domain alone on chain 71.
SDFH has only QN, so a chain of odd length delivers its input inverted.
``make scan-shift`` writes each level's netlist from its database with
OpenROAD, traces every chain back from ``scan_out`` through buffers, the
``scan_en`` gate and the slice instances to ``scan_in``, and compares the
traced length and inversion with the stitcher's chain record where one lies
beside the database. It then shifts random bits through every chain in
Verilator, with cell models written by Yosys from the TT Liberty and a latch
model for each clock gate, until 256 bits have passed the longest chain. A
chain passes when every bit that leaves it is the bit that entered it one
chain length earlier, inverted for an odd length. ``test_mode`` is held at 1
and ``reg_clk`` at 0, so chain 71 shifts only through the test clock mux.
At the top, every slice instance holds the slice netlist.

``make signoff`` gives the shift the final databases of the slice, the base
top and the ECO revision, with ``SCAN_FINAL=1``. The trace then also
requires every connected signal net to be routed, some fill or decap cell
to be placed, and a stitcher record to compare with. The ECO revision has
no record of its own, since it starts from the base's final database and
keeps its chains, so it is compared with the base's.

``make xprop`` simulates the RTL of the whole cluster in Icarus, with every
register starting unknown, through four resets: power-on with both resets,
the core reset alone in mid-traffic, the register-port reset alone, and both
together. Each reset is held for its minimum length and followed by 40 idle
cycles, register accesses to ``ID`` and ``SCRATCH``, and 16 requests over
both ports, including RETRY, GRANT, resends, line fills and two ERROR
responses. From the fourth clock edge of the first reset on, the credits,
valids, ``mem_rsp_ready``, ``csr_ack`` and ``scan_out`` must be known in
every cycle, and the response header and memory request fields whenever
their valid is high. The reset epoch flop is set at time zero, because it is
never cleared, and the run is made once with each value.

Scan shift results
------------------

scan-1 and scan-2 ran on an older slice RTL and the top placement that was
current before the present one. scan-2 was built outside the make target, from the netlists
and testbench of scan-1, at Verilator's default optimization, since no
database of that top is left.

======  ==========================================  ======================================  ===========================  ======  ===================
Run     Slice database                              Top database                            Flops (slice, top)           Result  Build, run (s)
======  ==========================================  ======================================  ===========================  ======  ===================
scan-1  ``build/slice_old/placed.odb``              none                                    15,233                       pass    205, 0.3
scan-2  ``build/slice_old/placed.odb``              earlier ``build/top/placed.odb``        15,233 and 18,527            pass    1,187, 7
scan-3  ``build/slice/placed.odb``                  ``build/top/placed.odb``                15,716 and 18,527            pass    99 and 632, 1 and 30
scan-4  slice ``4_cts.odb`` with its clock tree     none                                    15,716                       pass    98, 0.6
scan-5  ``build/slice/placed.odb``, rebuilt         ``build/top/placed.odb``                15,716 and 18,527            pass    123 and 700, under 1 and 35
scan-7  ``build/slice/placed.odb``, fixed RTL       none                                    15,370                       pass    141, 1.3
======  ==========================================  ======================================  ===========================  ======  ===================

In scan-3 both stitcher records matched the trace, and every scan flop of
each level was found on exactly one chain. Lines from the log::

    Scan trace: 8 chains, 15716 scan flops, 15716 on chains, 0 block chains
    Scan trace: 72 chains, 18527 scan flops, 18527 on chains, 64 block chains
    Scan shift: 72 chains, longest 2636 flops, 2892 shift cycles
    Scan shift: chain 7 passes, 1965 flops, inverting 1, 928 bits compared
    Scan shift: chain 70 passes, 2635 flops, inverting 1, 258 bits compared
    Scan shift: chain 71 passes, 86 flops, inverting 0, 2807 bits compared
    SCAN PASS: slice build/slice/placed.odb, top build/top/placed.odb

The check that each clock other than ``core_clk`` sits on a chain of its own
was added to the trace after scan-3. scan-5 repeated scan-3 with the final
scripts on a slice placement rebuilt in the meantime, with the same chain
lengths. It found chain 71 clocked by ``u_reg_clock_mux.u_mux`` and the other
7 top chains and all slice chains by ``core_clk``::

    Scan trace: chain 71 ok, 86 flops, inverting no, 0 inverters, from u_register_port.command_wdata\[23\]$_DFFE_PP_ to u_register_port.command_address\[9\]$_DFFE_PP_, clocked by u_reg_clock_mux.u_mux

The first build of the top took 1,187 s at Verilator's default
optimization. Built with ``-O0``, the slice took 99 s instead of 205 s and
still shifts in under a second, so the script now builds without
optimization.

``make scan-shift-selftest`` damages the middle flop of three slice chains in
the netlist after the expected table has been written. On
``build/slice/placed.odb`` it failed as required, in the run before scan-5
and again with the final scripts::

    Scan damage trace problem: chain 1 mixes the clocks port core_clk, scan_damage_clock_tie_1
    Scan damage trace problem: chain 3: 1 inverters on its wiring
    Scan damage trace problem: chain 5: broken after 983 flops from scan_out, at scan_damage_tie_5 (TIELOx1_ASAP7_75t_L)
    Scan shift: chain 1 FAILS, 131 of 257 bits wrong, it matches no length (0 ones in the last 256 bits)
    Scan shift: chain 3 FAILS, 257 of 257 bits wrong, it shifts as 1965 flops inverting 0, expected 1965 inverting 1
    Scan shift: chain 5 FAILS, 133 of 257 bits wrong, it matches no length (256 ones in the last 256 bits)
    SCAN SELFTEST PASS: the check failed on the inverted, the cut and the unclocked chain alone

Four-state results
------------------

xprop-1 ran on the RTL of commit cc7d401, whose test clock mux is built from
kit cells (``INVx2_ASAP7_75t_R``, ``AO22x2_ASAP7_75t_R``). ``tb/models`` has
no model of these two cells, so the script writes them from the TT Liberty.

=============  =======  ========  =====  =====  =====  =====  ==========  ================
Epoch at zero  Cycles   Requests  DONE   ERROR  RETRY  GRANT  Line reads  Unknown samples
=============  =======  ========  =====  =====  =====  =====  ==========  ================
0              1,621    64        56     8      18     6      18          0
1              1,621    64        56     8      18     6      18          0
=============  =======  ========  =====  =====  =====  =====  ==========  ================

No control output and no judged field was unknown after any reset, and no
other unknown value was seen at the outputs. ``make xprop-selftest`` sets the
request credit counter of port 0 (``g_ingress[0].u_buffer.pending_credits_q``)
unknown after the power-on reset, which stands for a lost reset::

    X FINDING: fab_req0_credit is unknown at cycle 74 (74 cycles into phase power-on)
    XPROP FAIL: a control output was unknown after reset (epoch 0)
    XPROP SELFTEST PASS: the run with an unknown reset flop failed on fab_req0_credit

Icarus 13 wrote a request flit into the wrong element of a two-dimensional
array when the index was a sized cast (``flit_by_tag[p][6'(n + 8 * salt)]``
with ``p`` = 1 and an index above 31), which first showed as a false finding
on ``fab_req1_credit``. The testbench now computes every such index in an
``int``.

Not checked
-----------

- Both simulations have no delays. Shift timing and hold are left to the
  sign-off timing of the ``shift`` mode.
- No final database has been shifted yet, of either level, and the ECO
  revision has never been shifted. The last layouts that passed sign-off
  (slice-11, top-6 and top-eco-rev-11) went through the clock tree, hold
  repair, the ECO rounds and the SLVT swap after their last shift.
- Verilator is two-state, so the scan run sees no unknown values. Capture
  with ``scan_en`` low is not simulated beyond 4 cycles in which every
  ``scan_out`` must stay 0.
- The top databases hold the slices as black boxes, and the slice netlist
  was put in every instance by name. The pin names agree, but whether a top
  was placed with the abstract of that same slice database was not checked.
- The trace passes only buffers and inverters between flops, and does not
  check that a chain ends on no synchronizer's first stage.
- The four-state run is RTL, where an unknown ``if`` condition takes the
  ``else`` branch, so an unknown reset or select can be hidden that a
  netlist would show. The traffic made no write-back or eviction, no
  register-port reset met an access in progress, and each run used one fixed
  sequence.

scan-6: the slice with port buffers and the scan-enable tree
-------------------------------------------------------------

The slice's shift simulation ran again on slice-8's placed database, whose
scan ports now have buffers and whose scan enable is a buffer tree
(``tests/scan/scan_shift.sh build/scan/shift_slice8 build/slice/placed.odb``,
the slice alone, since the top was not rebuilt):

::

  SCAN TRACE PASS: 8 chains
  Scan shift: 8 chains, longest 1965 flops, 2221 shift cycles
  Scan shift: chain 0 passes, 1964 flops, inverting 0, 258 bits compared
  ...
  SCAN PASS: slice build/slice/placed.odb

All eight chains pass, with 15,716 flops on them.

scan-7: the fixed slice RTL, and the check for final databases
---------------------------------------------------------------

The shift ran on the placed slice of the fixed slice RTL (commit 0f9924d,
built here with ``make slice-synth slice-floorplan slice-place``), with the
trace that also counts routed nets and fill:

::

  Scan trace: 0 of 76289 connected signal nets routed, 0 fill and decap cells
  Scan trace: 8 chains, 15370 scan flops, 15370 on chains, 0 block chains
  Scan trace: 8 chains compared with build/slice/results/asap7/ahc_slice/base/scan_chains.txt
  SCAN TRACE PASS: 8 chains
  Scan shift: 8 chains, longest 1922 flops, 2178 shift cycles
  SCAN PASS: slice build/slice/placed.odb

``make scan-shift-selftest`` on the same database failed on the inverted,
the cut and the unclocked chain alone, as before.

The new paths were each run once on a bad input. The placed slice given as
a final database, with its record left out (``SCAN_FINAL=1
SCAN_SLICE_RECORD=``), fails the trace and the run:

::

  Scan trace problem: not a final database: 76289 of 76289 connected signal nets have no route
  Scan trace problem: not a final database: no fill or decap cell
  Scan trace problem: record: a final database is compared with the stitcher's record, and none was given
  SCAN TRACE FAIL: 3 problems
  SCAN FAIL: 1 problems

An ECO revision given without a base top stops with the usage line, and a
base top and an ECO revision that do not exist fail as two levels not
checked (``scan shift: no database build/top_eco/no_such.odb``, ``SCAN
FAIL: 4 problems``). No top was built here, so the trace and shift of a top
and of the ECO revision, and any final database, were not run.


scan-8: release-5's final slice
-------------------------------

The shift ran on release-5's final slice database (commit 67aaf27's stages,
in the release build's folder), as ``make signoff`` gives it to the check,
but for the slice alone and into a folder of its own:
``SCAN_FINAL=1 tests/scan/scan_shift.sh build/scan_early/shift
build/slice/results/asap7/ahc_slice/base/6_final.odb``, from a checkout of
commit 8ba3cdc, whose scan scripts are those of 67aaf27. From its log:

::

  Scan trace: 80220 of 80220 connected signal nets routed, 94378 fill and decap cells
  Scan trace: 8 chains, 15375 scan flops, 15375 on chains, 0 block chains
  Scan trace: 8 chains compared with build/slice/results/asap7/ahc_slice/base/scan_chains.txt
  SCAN TRACE PASS: 8 chains
  Scan shift: 8 chains, longest 1922 flops, 2178 shift cycles
  SCAN SHIFT PASS: 8 chains
  SCAN PASS: slice build/slice/results/asap7/ahc_slice/base/6_final.odb

This is the first shift through every chain of a final slice database,
after the clock tree, hold repair, the ECO rounds and the Vt swap. The base
top and the ECO revision were not built yet, so their shift was not run.

xprop-2: checks from the fourth edge
------------------------------------

The four-state run judged the outputs from the fifth clock edge after a
reset pin fell, one edge later than the interface gives. It now judges them
from the fourth (``RESET_EFFECT_EDGES`` in ``tests/xprop/xprop_tb.sv``). On
the RTL of commit 452af15, ``make xprop`` passes (1,573 cycles, 64 requests
answered, no unknown control or data sample, both epoch values, 29 s). A
private copy of the RTL whose two-flop reset synchronizer had a third stage,
so that every reset takes effect one edge late, fails from the fourth edge
on both epoch values:

::

   X FINDING: fab_req0_credit is unknown at cycle 4 (4 cycles into phase power-on)
   XPROP FAIL: a control output was unknown after reset (epoch 0)
   XPROP FAIL: 2 of 2 runs

The same copy passes the run that arms from the fifth edge, as the check
stood before.

scan-9: release-5's final base top
----------------------------------

The same script ran on release-5's final slice and its final base top
(``build/top/results/asap7/ahc_cluster/base/6_final.odb``, after
``top-final``), into a folder of its own
(``SCAN_FINAL=1 tests/scan/scan_shift.sh build/scan_early/shift_top``,
checkout 8ba3cdc). From its log:

::

  Scan trace: ahc_cluster from build/top/results/asap7/ahc_cluster/base/6_final.odb
  Scan trace: 80696 of 80696 connected signal nets routed, 399362 fill and decap cells
  Scan trace: 72 chains, 18401 scan flops, 18401 on chains, 64 block chains
  Scan trace: 8 chains compared with build/top/results/asap7/ahc_cluster/base/scan_chains.txt
  SCAN TRACE PASS: 72 chains
  Scan shift: 72 chains, longest 2618 flops, 2874 shift cycles
  SCAN SHIFT PASS: 72 chains
  SCAN PASS: slice build/slice/results/asap7/ahc_slice/base/6_final.odb, top build/top/results/asap7/ahc_cluster/base/6_final.odb

The 72 chains are the top's 8 and the 64 that run through the eight slices
(8 each), all shifted through the routed top after its ECO stages. The ECO
revision was still being built, so its shift was not run.
