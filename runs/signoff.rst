Sign-off runs
=============

signoff-2 is the first run of every check on both levels, with the func
and shift modes configured. It judged slice-7's routed database and GDS
(slice-7-route) and the top's final database of drt-2 after its supply
connections (``make top-connect``, runs/eco.rst), with slice-7's views. The
slice ran whole (``signoff run signoff/ahc_slice.toml -j 4 --record``, 70
minutes). The cluster ran in four parts into folders of their own, because
its drc alone needs about 21 CPU hours on 673 windows: the whole run until
power had reported (then stopped), ``--only`` the remaining checks but drc,
``--only drc`` at ``-j 10`` (55 minutes), and ``--only bench,goals``. Each
cluster part read the slice's views from a copy of ``build/slice`` taken
before the slice ECO (``-D slice_views=build/slice_pre_eco``), whose
content is that of ``build/slice``. The verdict lines and every fail and
error line are in ``signoff_2_excerpt.txt`` in this folder, generated with
``grep -E '^(PASS|FAIL|ERROR|N/A|SIGNOFF)|^        (fail|error)'`` from the
run logs. signoff-1, the session before, was stopped before its verdicts
and is superseded.

Both levels end SIGNOFF FAIL. Every miss below is a row of
``signoff/pending``.

Slice (ahc_slice)
-----------------

Passed: lock, placement, size, structure, design, crossings, equiv, macros,
parasitics, corners, bench, exceptions, constrained, sdc, coverage,
routing, power, gatesim, drc (56 of 280 windows, 26,879 markers in 14
stock classes) and mutants.

===========  ==========================================================================================
Check        Miss
===========  ==========================================================================================
rtl          24 of 476 outputs, 6,398 of 15,123 register next states and 530 of 676 SRAM inputs differ from the RTL; 180 RTL registers and 559 netlist registers (named _NNN_ by synthesis) have no partner
grid         VSS cut off at 120 pins of the bottom row (edge, tap and decap cells)
lvs          the same VSS open, PHY_EDGE_ROW_0_2_Left_180/VSS at (35.316, 0.000) um
ir           VSS drop not computed (VSS not in one piece); VDD passes
slack        setup func SS -50.4 ps, 107 of 32,181 endpoints, 1.262 ns in all
electrical   70 pins over 320 ps at SS (worst 359.8 ps), 19 at TT and FF; 12 scan ports without a port buffer
clocks       slew 65.7 ps at TT against 60 on 9 of 15,716 clock pins
===========  ==========================================================================================

The rtl miss comes with passes of equiv (synthesized to final netlist) and
gatesim, and the cluster's rtl check, which holds the slices as boxes,
passes. Its cause is not yet found. Eight mutants survive (four of the all
class, four of the control class), within the bar. They are listed in the
run's log.

Cluster (ahc_cluster)
---------------------

Passed: lock, design, structure, crossings (179 crossings listed), equiv,
bench, placement, grid, coverage, lvs, parasitics, corners, power, macros,
rtl, gatesim, mutants, ir, exceptions, sdc, routing and goals.

===========  ==========================================================================================
Check        Miss
===========  ==========================================================================================
size         51,833 cells, buffers and ties aside, against at most 48,000 (32,000 planned)
slack        setup func SS -29.7 ps (10 endpoints, steering to slice 3); hold func FF -10.4 ps (37), shift TT -13.2 ps (21), shift FF -23.7 ps (80, register port to register control)
electrical   131 pins over 320 ps at SS, worst scan_out[52] at 876.9 ps; 45 at TT, 33 at FF
clocks       slew 137.4 ps at TT against 60 on 27 of 18,527 clock pins, worst u_memory_return.mem_rsp_ready
constrained  96 endpoints timed in no mode, bits 298 to 303 of the north FIFOs, which store the slices' tied mreq_addr[5:0]
levels       the slice's own run is not PASS
drc          V6.S.1-2-3 125,527 markers in the grid's V6 arrays, M6.W.2 1,861 (M6 wider than 640 nm), M4.W.3 9 and M6.W.3 2 (widths that are even multiples of the minimum, at the trunk's double-width wires)
===========  ==========================================================================================

The grid check's earlier miss (34 supply pins of the trunk and repair
cells on no net) is closed by ``make top-connect``, and with it the ir
check, which passed. The V6 spacing is the trap of pdngen's default cut
pitch between M6 and M7, which needs ``add_pdn_connect -cut_pitch`` in the
top's grid; it was not rebuilt in this session.

Flat runs (flat-1)
------------------

The project's flat scripts read the final netlists and SPEF files of the
slice and the top from signoff-2 (slice-7 and drt-2), all nine netlists in
one STA session a corner.

===============================  =====================================================
Run                              Result
===============================  =====================================================
flat timing, func, SS            setup -54.4 ps, 774 endpoints, TNS -11.24 ns; hold +19.1 ps
flat timing, func, FF            hold -10.4 ps, 37 endpoints
flat timing, shift, SS           setup -2,475.9 ps, 64 endpoints; hold +3.2 ps
flat timing, shift, FF           hold -23.7 ps, 73 endpoints
flat clock, SS                   insertion 763.3 ps against 595, skew 87.5 ps against 100
flat clock, TT                   insertion 620.3 ps against 595, skew 64.9 ps against 100
flat clock, FF                   insertion 543.8 ps, skew 60.3 ps: met
===============================  =====================================================

The shift setup miss is the path from the scan_en port, with the
constraints' 4 ns input budget in shift, through the slice's scan-enable
distribution (a chain of 25 BUFx5 placement buffers, about 3 ns) to its
scan_out gate and the top's scan_out port. Sign-off's shift mode did not
report it. The flat clock's first run counted the register-port domain,
which reg_clk clocks in func, and read the arrivals in ps as seconds. The
script now keeps only core_clk's sinks (144,193, with 86 left out) and reads
ps. Its fast corner first stopped on two Liberty files of one group in the
FF folder; the scripts now read the files that the platform names.

Cause of the cluster's grid markers (pdn-stack)
-----------------------------------------------

The top's grid joins its M5 straps to the M8 mesh by via stacks
(``add_pdn_connect -layers {M5 M8}``), which had no cut pitch. The slice
grid's M6-M7 connection already had one. A new test, ``make pdn-stack``,
builds the top's grid script over a 30 x 30 um core, streams it to GDS and
runs the platform's KLayout deck on it. With the old stack it reproduces
two of the four classes that sign-off reported:

::

  V6.S.1-2-3 70
  M6.W.2 36
  FAIL pdn stack: V6.S.1-2-3 70, M6.W.2 36, M6.W.3 0, M4.W.3 0

Each stack was 24 by 2 V6 cuts at a 66 nm pitch (34 nm apart, against
45 nm), across the whole 1.6 um M8 strap, so its M6 pad stood 1.55 um tall
against the deck's 640 nm. With ``-cut_pitch 0.078 -max_rows 8`` the stack
is 8 cuts at 78 nm and its M6 pad 0.578 um tall:

::

  PASS pdn stack: V6.S.1-2-3 0, M6.W.2 0, M6.W.3 0, M4.W.3 0

``make pdn-stack-selftest`` runs the old stack and requires the V6 failure.
The M4.W.3 and M6.W.3 markers came from the clock trunk's wires at twice the
minimum width on the horizontal layers; the trunk's rule now uses five times
the width there (the technology's next width-table entry). Neither change
has yet run on a routed top or in sign-off's drc.

The slice's rtl check on slice-8's placed netlist
-------------------------------------------------

To look for the cause of the slice's rtl miss, the check ran alone on the
placed slice-8 database (``--only rtl`` with a scratch configuration that
names ``build/slice/placed.odb`` as the final layout; 32 minutes). It
reported the same kind of miss as signoff-2 on slice-7:

::

  fail outputs: 24 of 476 outputs differ from the RTL: mreq_wmask[0], ...
  fail registers: 6880 of 15122 registers' next states differ from the RTL
  fail macros: 530 of 676 macro inputs differ from the RTL
  note: 188 registers of the RTL have no partner: u_response.write_pointer[1][0], ...
  note: 564 registers of the final netlist have no partner: _131858_, _131862_, ...

Its list of unproved points (``rtl/points.txt``) names the 188 RTL
registers. 142 of them are elements of unpacked arrays in the control and
response units: ``row_used`` (64, declared ``logic [63:0] row_used [2]``),
``reserved`` (40), ``chain_length`` (16), ``read_row_q`` (12), ``credits``
(6) and ``write_pointer`` (4). Sign-off reads the RTL through read_slang and
memory_map, which gives each element a register of its own
(``row_used[1][5]``); the flow's synthesis gives the whole array one
flattened name, so that its netlist holds ``u_control.row_used[0][0]`` to
``row_used[0][127]`` and no ``row_used[1]``. A scratch module with the same
declaration shows one way this happens: Yosys's ``synth`` runs
``opt_mem_widen`` before mapping the memory, and its log reads ``Widening
base width of memory row_used in module a by factor 2``, so the two 64-bit
words become one 128-bit word named ``row_used[0]``. The flow's own log is
too quiet to show whether that pass acted on the slice. The other 46 are
plain vectors (``mreq_wmask``, ``wait_read``, ``drain_row_q``,
``read_done_q``, ``b_source``, ``invalidate_address_q``, ``invalidate_q``)
whose bits synthesis may have merged or renamed.

A trial synthesis in a scratch folder, with a wrapper around the stock
script that runs ``proc``, ``memory_dff``, ``memory_collect`` and
``memory_map`` before the first ``synth``, gave every word its own name
(``row_used[0][0..63]`` and ``row_used[1][0..63]``, no ``_NNN_`` flops,
15,223 flops against 15,716). The rtl check on that netlist (9.5 minutes)
still failed: 24 outputs, 5,792 of 14,989 next states and 537 macro inputs
differ, with 216 RTL and 190 netlist registers unpaired. Now the same names
stand on both sides (``u_control.chain_length[10][0]`` is listed as only in
the RTL and as only in the netlist, 88 of chain_length's 128 bits, and
``reserved``, ``chain_tail``, ``chain_ports``, ``expected``), so the check
refuses those pairs rather than missing them. The cause is therefore not
only the names, and it is not found. The wrapper is not part of the flow.

With the registers unpaired, the random runs start the two designs in different
states, which would account for the spread of next-state differences. The
next step is to compare one refused pair's next-state functions by hand.

signoff-3: the slice's layout checks on slice-8
-----------------------------------------------

slice-8 (the floorplan without the bottom row, buffered scan ports, the
scan-enable tree, global-route repair with margins; ``slice_route.rst``)
went through ``make slice-final slice-clock-final slice-views``, and
sign-off then ran the layout and timing checks on it:
``signoff run signoff/ahc_slice.toml --only placement,grid,lvs,ir,parasitics,corners,slack,clocks,electrical,routing,antenna,structure,power,macros -j 6``
(21 minutes). drc, the function checks, equiv, rtl and the rest were not
run. The verdicts, as the tool printed them:

::

  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 25 s
  FAIL  grid         7 of 8 items passed, 41 s
          fail pending/*: nothing fails under the pending row ahc_slice:grid: remove the row
  PASS  structure    7 of 7 items passed, 44 s
  PASS  macros       11 of 11 items passed, 134 s
  FAIL  lvs          7 of 8 items passed, 144 s
          fail pending/*: nothing fails under the pending row ahc_slice:lvs: remove the row
  OPEN  electrical   7 of 13 items passed, 295 s
          fail slew/func/SS: 46 pins over; worst _077305_/A2 0.3794 ns (at most 0.32), ...
  PASS  parasitics   3 of 3 items passed, 295 s
  FAIL  slack        36 of 37 items passed, 296 s
          fail pending/*: nothing fails under the pending row ahc_slice:slack: remove the row
  PASS  corners      11 of 11 items passed, 296 s
  PASS  routing      6 of 6 items passed, 1094 s
  OPEN  clocks       8 of 10 items passed, 1210 s
          fail slew/func/TT: 65.187 ps (at most 60), u_control.line_location[27][7]$_SDFF_PP1_/CLK; 8 of 15716 pins over
  PASS  power        3 of 3 items passed, 1257 s
  FAIL  ir           2 of 3 items passed, 1461 s
          fail pending/*: nothing fails under the pending row ahc_slice:ir: remove the row

So grid, lvs, ir and slack now pass on their own items, and fail only
because their pending rows from signoff-2 still stood; the rows are removed
with this record. Items, against signoff-2 on slice-7:

============================  =====================  ============================
Item                          signoff-2 (slice-7)    signoff-3 (slice-8)
============================  =====================  ============================
grid, connected/VSS           120 pins cut off       0 pins and shapes cut off
lvs, opens                    VSS open               0 of 78,286 nets open
ir, drop/VDD and drop/VSS     VSS not computed       0.475% VDD, 0.415% VSS (at most 1)
setup, func SS                -50.4 ps               +2.3 ps (``u_control.miss_victim[0]`` to a clock gate's enable)
hold, func SS / TT            +7.4 ps                +19.3 ps / +16.1 ps
port skew, func SS                                   43.6 ps (at most 62.5)
electrical, slew at SS        70 pins, 359.8 ps      46 pins, 379.4 ps
clocks, slew at TT            65.7 ps, 9 pins        65.2 ps, 8 pins
cells / cell area             80,452 / 11,983 um2    78,384 placed / 12,073 um2
utilisation_pct               60.5                   60.9
power                         25.29 mW               25.20 mW
============================  =====================  ============================

All 46 slow pins are loads of two BUFx10 placement buffers
(``place13981``, ``place13844``) with 54 loads each. A trial of the ECO
(``make slice-eco``) with an added step that grows the drivers of such pins
one size a round reached BUFx24 and still read 365 ps at SS, so the slew
comes from the wire and the loads need splitting; that step is not kept,
and the trial was stopped before its detailed route, so the slice's final
database is slice-8's own. The ECO's repair_design found only 17 of these
violations, because it estimates its wires (``EST-0027``, wire load
models).

A second run on the same database took the checks left out above that
need no bench (``--only drc,crossings,sdc,constrained,exceptions,size,equiv
-j 12``, 17 minutes); all seven passed:

::

  PASS  size         2 of 2 items passed, 30 s
  PASS  crossings    2 of 2 items passed, 65 s
  PASS  equiv        6 of 6 items passed, 65 s
  PASS  drc          3 of 3 items passed, 337 s
          note: the deck ran on 56 of the die's 280 windows; --seed draws others
          note: 26031 markers lie in 15 rules that stock blocks break too, and are not judged
  PASS  exceptions   3 of 3 items passed, 1028 s
  PASS  constrained  19 of 19 items passed, 1028 s
  PASS  sdc          20 of 20 items passed, 1029 s

size counts 67,965 cells buffers and ties aside, against at most 81,000
(54,000 planned for the slice in the specification's limits). Not run on
slice-8: lock, design, bench, coverage, mutants, gatesim, rtl, frozen,
levels, goals, faults and record; the function checks (lock, design,
bench, mutants and coverage) passed on both levels' RTL in the
continuous-integration trial ci-5.

The project's IR script (``scripts/targets/ir_drop.tcl``) ran on slice-8
with sign-off's instance powers and reads 10.99% on VDD (76.9 mV) and
0.78% on VSS, against the 1% slice share. Its worst nodes lie on the top
row's VDD rail at y = 130.41 um, the outline, as does sign-off's worst VDD
node (0.475% at ``output1235``, 73.6 um). Both point to the top row's rail,
which like the former bottom row lies on the outline; the two figures
differ by a factor of 23 and the cause of that is not found.

The routed slice's clock (``make slice-clock-final``, final parasitics):

=========  ===========================  ===========================
Corner     slice-7 (insertion / skew)   slice-8 (insertion / skew)
=========  ===========================  ===========================
SS         293.0 / 48.8 ps              328.2 / 72.2 ps
TT         221.4 / 37.5 ps              249.7 / 57.1 ps
FF         183.4 / 32.9 ps              207.1 / 49.6 ps
=========  ===========================  ===========================

Sign-off's own port-skew item (registers at the ports against their mean)
passes at every corner.

Continuous-integration trial (ci-5)
-----------------------------------

``.ci/run`` ran on a clean clone of commit dfdbb92 with an empty HOME and an
otherwise empty environment, beside slice-8's final steps, and passed all
12 steps:

::

  pass tools 0
  pass ahc_slice-function 571
  pass ahc_cluster-function 633
  pass slice-synth 233
  pass slice-floorplan 195
  pass slice-place 1009
  pass slice-floorplan-check 5
  pass slice-early 98
  pass top-synth 58
  pass cluster-early 75
  pass pdn-stack 187
  pass pdn-stack-selftest 282
  12 passed, 0 failed

(the seconds are each step's own; the self-test's log also holds the
expected ``FAIL pdn stack: V6.S.1-2-3 70, M6.W.2 36`` of the old stack). Later commits change records, the README and
the slice's ECO script, which CI does not run.

The slice's rtl check on a synthesis that keeps registers apart (rtl-2)
-----------------------------------------------------------------------

The slice was synthesized twice from commit 10f29e9 (RTL cc7d401) with its
own flow settings in scratch folders, and sign-off's rtl check ran alone on
each netlist (``--only rtl -j 2``, with a scratch copy of the slice's
configuration whose ``synth`` and ``odb`` name the synthesized netlist and
its ``1_synth.odb``). The first synthesis used the first version of
``flow/common/synth.tcl``, which only splits the register buses and names
each flip-flop after its output bit ahead of ``dfflibmap``. Scan is not in
these netlists, so the check compares them as they leave synthesis. With
the first version the check failed much as it did on slice-7 and slice-8:

::

  fail outputs: 24 of 476 outputs differ from the RTL: mreq_wmask[0], mreq_wmask[1], ...
  fail registers: 6325 of 15113 registers' next states differ from the RTL
  fail macros: 530 of 676 macro inputs differ from the RTL
  note: 139 registers of the RTL have no partner: u_response.write_pointer[1][0], ...
  note: 513 registers of the final netlist have no partner: _131430_, _131431_, ...

Every unpaired register in ``rtl/points.txt`` traces back to a step inside
Yosys's ``synth`` command that moves RTL bits to other flip-flops, often
under a name that the RTL gives to another bit. None of them is a
functional difference.

=================================  ==========================================================================================  ==============================
Yosys step                         Effect on the slice                                                                         Registers
=================================  ==========================================================================================  ==============================
opt_merge (after techmap)          one flip-flop per group of four equal ``mreq_wmask`` bits, and ``u_ingress.invalidate_q``   24 mask bits (the 24 outputs),
                                   and ``invalidate_address_q`` joined with ``u_control.invalidate_pending`` and its address   8 invalidate bits
wreduce                            ``mreq_wmask[31:29]`` joined with ``[28]`` (equal inputs) before opt_merge                  3 of the 24 mask bits
opt_mem_widen                      the two words of ``row_used``, ``read_row_q``, ``credits``, ``write_pointer`` and           86 RTL bits without a
                                   ``victim_location_q`` joined into one, so the netlist's ``row_used[0][64]`` is the          partner
                                   RTL's ``row_used[1][0]``
memory_share (wide ports)          ``line_location`` and ``line_dirty`` padded from 40 to 64 words, ``entry_state``,           483 netlist flip-flops that
                                   ``entry_slot`` and ``entry_half`` from 21 to 32, reached only by indices out of range       the RTL does not have (395
                                                                                                                               without a partner, 88 undecided)
fsm                                ``miss_state`` and ``walk_state`` recoded one-hot and ``b_source`` to four bits, so the     7 netlist and 2 RTL bits
                                   names ``[0]`` and ``[1]`` stood on bits with another meaning
memory_dff                         address registers of three array reads copied into the read ports, which memory_map         10 netlist flip-flops named
                                   built as copies of ``wait_read``, the ingress read pointer and the queue read index         ``_NNN_``, 6 without a partner
=================================  ==========================================================================================  ==============================

Some registers had the same name on both sides and were still left without a
partner (``reserved[11]``, ``reserved[14]``, ``reserved_total``,
``wait_count``, ``read_done_q``). They pair and prove in the second run with
no change to the RTL, so they followed from the registers above.

The script now runs the steps of Yosys's ``synth`` itself, without ``fsm``,
``memory_dff`` and ``opt_mem_widen``, with ``memory_share -nowiden``, and with
``-keepdc`` on ``opt`` and ``wreduce``. The flip-flops have no initial value
after read_slang, so ``-keepdc`` keeps every one of them apart. The stock
script's own ``opt`` calls get ``-keepdc`` too. A plain ``opt_dff`` at the
end of the fine step still removes the constant flip-flops, so
``mreq_addr[5:0]`` and ``rsp_flit[95:87]`` stay tied low as the structure
check's allow entries expect. The names are set as before, and the log
reads ``Register names kept ahead of dfflibmap, 0 flip-flops without a
name``. Every register of the RTL, elaborated without optimization, has a
flip-flop of the same name in the netlist except those 15 tied bits. Note
that the netlist now carries the copies that the RTL describes (the
repeated mask bits and the second invalidate register, 32 flip-flops), which
stock synthesis had joined. With the present script the check passes every
item in 115 s:

::

  outputs: 476 of 476 outputs proved equal to the RTL
  registers: 15264 of 15264 registers' next states proved equal to the RTL
  macros: 676 of 676 macro inputs proved equal to the RTL
  fail pending/*: nothing fails under the pending row ahc_slice:rtl: remove the row

=======================================  ==================  ==================
Figure                                   First script        Present script
=======================================  ==================  ==================
Outputs that differ                      24 of 476           0 of 476
Next states that differ                  6,325 of 15,113     0 of 15,264
Macro inputs that differ                 530 of 676          0 of 676
RTL registers without a partner          139                 0
Netlist registers without a partner      513                 0
Check run time                           36.6 min            1.9 min
Flip-flops                               15,716              15,249
Cells after synthesis                    74,613              71,878
Area after synthesis (um2)               13,505              13,151
Setup slack, ideal wires, SS (ps)        +133.9              +267.0
=======================================  ==================  ==================

The setup slack is an estimate from OpenSTA on the synthesized netlist with
the slice's func constraints, the SS libraries and no wires. The second
netlist was not placed, routed or swapped to scan flops, and gatesim, equiv
and the bench did not run on it. Layouts synthesized with the first script
(slice-9 among them) keep the rtl miss until the slice is rebuilt from
synthesis, so the pending row stays until a rebuilt slice passes.

signoff-4: slice-10 before and after its ECO
--------------------------------------------

Sign-off ran on slice-10 in three parts, each with an ``--only`` list and a
folder of its own. The bench checks ran on the repository
(``signoff/ahc_slice.toml --only lock,design,bench,coverage``); the layout,
timing and equivalence checks ran on a copy of slice-10's final database
taken before its ECO, through a scratch copy of the configuration that
points at that copy; and slack, electrical and clocks ran again on the
database after the ECO in the same way. The slice's mutants ran in
mutants-4 on the same bench and RTL.

::

   PASS  bench        15 of 15 items passed, 668 s
   PASS  coverage     3 of 3 items passed, 670 s
   lines 99.715 % (at least 90), 1051 of 1054 covered
   branches 99.031 % (at least 90), 409 of 413 covered

Before the ECO (``ahc_slice_s4pre``):

::

   PASS  placement, size, grid, structure, crossings, lvs, parasitics, corners, macros,
         equiv, exceptions, constrained, sdc, routing, power, gatesim, drc, goals
   FAIL  slack        fail setup/func/SS: -0.007518 ns (at least 0), u_control.b_valid$_SDFFE_PP0P_/QN
                      to u_control.b_location[0]$_DFF_P_/D; 4 of 31529 endpoints miss, by 0.01643 ns in all
   FAIL  ir           fail drop/VSS: 3.175 % (at most 1), 22.2 mV at scan_port_buffer_115362 (189.729, 129.06)
   figures: synth_cells=71875 die_area_um2=24971 cell_area_um2=11776 power_mw=24.874
            setup_slack_ns=-0.007518 hold_slack_ns=0.007005

The rtl, electrical and clocks checks passed every item of their own and
failed only because the pending rows ``ahc_slice:rtl``,
``ahc_slice:electrical`` and ``ahc_slice:clocks`` no longer had anything
under them; the rows were removed. Their figures:

=====================  ===============================================  ===================
Item                   slice-10 (signoff-4)                             slice-8 (signoff-3)
=====================  ===============================================  ===================
rtl                    every output, next state and macro input         24 outputs, 6,398
                       proved, no register unpaired                     next states differ
transition at SS       0 pins over, worst 284.5 ps                      46 pins, 379.4 ps
clock slew at TT       24.8 ps                                          65.2 ps
port skew at SS        23.9 ps (at most 62.5)                           43.6 ps
IR drop VDD / VSS      0.597% / 3.175%                                  0.475% / 0.415%
=====================  ===============================================  ===================

After the ECO (``ahc_slice_s4eco``), slack passed all 36 items, with the
worst setup +11.0 ps (func, SS) and the worst hold +8.1 ps (func and shift,
FF), and electrical passed all 13.

The VSS drop sits on the top row's ground rail, which lies on the outline
at y = 129.06 um. With 478 rows less the bottom one, the top row's outer
rail is VSS; in slice-8, with 483 rows, it was VDD, and there it dropped
0.475%. Either rail on the outline reaches the M5 straps only through the
two end straps (targets-4-ir), and slice-10's top row holds the scan port
buffers. The floorplan now removes the top row too (slice-11). Not run on
slice-10: mutants (run in mutants-4), frozen, rebuilt, levels, faults and
record, and no whole run of every check.

signoff-5: the slice signed off
-------------------------------

slice-11 (the flow of commit b3f2bc0 with the ECO of commit b61123e, the
frozen slice RTL of cc7d401) was judged by a whole sign-off run twice. The
first run, on the first ECO, failed slack (-87.8 ps on the clock-gate enable
that the delay cells slowed, see slice-11 in ``slice_route.rst``), the
record of figures, and ir only because the pending row for the slice's IR
drop had nothing left to hold: VDD and VSS now drop 0.569% and 0.620%
against 1%, against 3.175% on slice-10's top-row rail. The row is removed.

The second run, on the second ECO, passed every check and was run with
``--record``, which renewed ``runs/signoff.csv`` for the new outline and
synthesis:

::

   SIGNOFF PASS ahc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  =========================================
Figure                      slice-11, signoff-5
==========================  =========================================
Setup, func SS / TT / FF    +10.2 / +207.9 / +281.2 ps
Hold, func SS / TT / FF     +30.3 / +15.7 / +8.1 ps
Transition at SS            0 pins over 320 ps, worst 298 ps
Clock slew at TT            26.6 ps against 60
Port skew at SS             19.7 ps against 62.5
IR drop VDD / VSS           0.569% / 0.620% against 1%
Power at TT                 24.84 mW
DRC and LVS                 pass (0 violations beyond the stock classes)
==========================  =========================================

The log's verdict lines are in ``signoff_5_excerpt.txt``. The slice's clock
tree share (230 ps and 40 ps at SS) is a project target that sign-off does
not judge, and stays open (244.5 ps and 52.9 ps).

signoff-11: release-5's slice
-----------------------------

``make signoff-slice SIGNOFF_RUN_FLAGS=--record`` (``signoff run
signoff/ahc_slice.toml -j 4 --record``) ran on release-5's slice, in a
second clean clone of commit 8ba3cdc that shares the release build's
folder; commit 8ba3cdc changes no stage input of 67aaf27. It took 106
minutes beside the top's ECO stages, passed every check and renewed the
slice's rows of ``runs/signoff.csv`` for the present RTL:

::

   SIGNOFF PASS ahc_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========================  =========================  =========================
Figure                      slice-11, signoff-5        release-5, signoff-11
==========================  =========================  =========================
Setup, func SS / TT / FF    +10.2 / +207.9 / +281.2 ps +9.8 / +188.5 / +280.0 ps
Hold, func SS / TT / FF     +30.3 / +15.7 / +8.1 ps    +29.9 / +16.5 / +7.9 ps
Clock slew at TT            26.6 ps                    36.4 ps (limit 60)
Port skew at SS             19.7 ps                    21.5 ps
IR drop, worst rail         0.620%                     0.596%
Power at TT                 24.84 mW                   25.71 mW
Cell area                   11,782 um2                 12,082 um2
Cells in synthesis          71,875                     74,142
DRC and LVS                 pass                       pass
==========================  =========================  =========================

The verdict lines are in ``signoff_11_excerpt.txt``. The slice's clock tree
share (230 ps and 40 ps at SS) and its utilization (53% within 3 points)
are project targets that sign-off does not judge, and both are missed
(258.4 ps and 60.9 ps; 56.3%, targets-9).

resume-1: resuming a release build on the top's changes
-------------------------------------------------------

``make signoff RESUME=1`` now keeps the slice's stages when the commits
since the summary's last commit change only the top's own inputs
(``flow/top/`` but the slice view script ``flow/top/slice_lef.tcl``,
``flow/top_eco/``, ``constraints/ahc_cluster*`` and ``rtl/top/``), and then
runs every top stage and every check again from an empty top folder. It
counts ``signoff/`` among the files that only the checks read. The rule
holds only while the top's make files set no slice variable, which the
resume checks. ``make resume-selftest`` (``tests/resume/resume_selftest.sh``)
commits ten changes in a scratch clone, one at a time, and runs the resume
with make's recursive calls replaced by ``true``. On commit aff74be's
Makefile (the self-test's own commit) every case passed:

::

   SELFTEST PASS records: ran again 'nothing'
   SELFTEST PASS check_inputs: ran again 'signoff-slice targets handoff'
   SELFTEST PASS pending: ran again 'signoff-slice targets handoff'
   SELFTEST PASS top_flow: ran again 'top-synth top-route top-eco-rev signoff-slice targets handoff'
   SELFTEST PASS top_rtl: ran again 'top-synth top-route top-eco-rev signoff-slice targets handoff'
   SELFTEST PASS slice_flow: refused
   SELFTEST PASS slice_rtl: refused
   SELFTEST PASS slice_view_script: refused
   SELFTEST PASS top_sets_slice_variable: refused
   SELFTEST PASS makefile: refused
   RESUME SELFTEST PASS: 10 cases

A scratch copy of that Makefile with no exception for the slice view script
and a top folder left in place failed three cases:

::

   SELFTEST FAIL top_flow: the top folder was not emptied (old)
   SELFTEST FAIL top_rtl: the top folder was not emptied (old)
   SELFTEST FAIL slice_view_script: not refused (exit 0), see .../slice_view_script.log
   RESUME SELFTEST FAIL: 3 cases
