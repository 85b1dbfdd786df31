spec-check-2: hit pipeline, retry rules and trunk tables against the design
===========================================================================

Three parts of the documents were compared with the committed design at
commit 084a80e: the hit pipeline tables of the specification ("Normal
operation" and "Pipeline", with the forwarding rule in "Line buffer and half
placement"), the retry rules (the interface's "Errors", "Retry and grant"
and "Where requests meet", and the specification's "Retry-chain manager"),
and the tables of "Clock trunk" with the trunk text of "Core clock".

Files read in full: ``ahc_slice.sv``, ``ahc_slice_ingress.sv``,
``ahc_slice_control.sv``, ``ahc_slice_datapath.sv``,
``ahc_slice_response.sv``, ``ahc_slice_queue.sv``, ``ahc_slice_wbuf.sv``,
``ahc_slice_counters.sv`` and the two macro wrappers, the top's
``ahc_ingress_buffer.sv``, ``ahc_steering.sv``, ``ahc_flop_fifo.sv``,
``ahc_response_half.sv``, ``ahc_response_output.sv`` and
``ahc_reset_control.sv``, the testbench's ``ahc_reference_pkg.sv``,
``ahc_fabric_requester.sv`` and macro models, ``flow/top/trunk_sizing.py``,
``flow/top/clock_trunk.tcl`` and ``tests/cases/trunk/trunk_chain.tcl``.
Read in part: ``ahc_cluster.sv`` (ingress, slices and response merges),
``ahc_tb.sv`` (the hit latency task and the errors test),
``flow/top/spine.tcl`` (geometry), and the records trunk-1 and review-3.
The ALU and its adders were not read.

Runs
----

All runs were made in a scratch folder outside the repository, and none of
their inputs is committed. The slice alone was simulated in Verilator 5.046
with the project's macro and cell models: a miss, then a hit to the same
line, then three hits back to back, with every register stage printed after
each edge. Three directed runs sent a resend of a request that was answered
RETRY two core resets earlier, the same after one reset, and a resend with
opcode 12 after its GRANT. The sizing script was run as
``python3 flow/top/trunk_sizing.py --slice-lib FILE``, once on the slow view
of slice-11 (``build/slice/ahc_slice_slow.lib``, byte-identical to the view
that release-2 rebuilt) and once on a one-pin view holding trunk-1's
11.61 fF. A separate script recomputed the layer table from the extraction
rules and the stage table from the SS Liberty tables, once with the
script's geometry and once with the flow's, where each tap stands under the
slice clock pin 91.116 um from the slice's west end.
``tests/cases/trunk/trunk_chain.tcl`` was run again in ``sta``.

Lines from the runs, the hit trace abridged to the signals that change:

::

   edge 1 after the pins: ingress count 1 head_valid 1
   edge 2 after the pins: lookup b_valid 1 b_hit 1, macro_enable 01 in the decision cycle
   edge 3 after the pins: s3_valid 1 kind 0
   edge 4 after the pins: s4_valid 1 old_q 0000000000001112
   edge 5 after the pins: rsp_valid 1 old 0000000000001112
   response valid at the slice pins in the cycle after edge 56: 5 edges after the request cycle began
   two resets later: [324] response kind 0 tag 5 group 3     (stale resend, DONE)
                     [339] response kind 3 tag 7 group 3     (the chain's own resend, ERROR)
   one reset:        [304] response kind 3 tag 5 group 3
                     [326] response kind 0 tag 7 group 3
   opcode 12 resend: [304] response kind 3 tag 7, then the correct resend [326] kind 3
   tap to slice pins  70.7  34.60  31.7  9.0  41.2  321.4    (11.61 fF, as in trunk-1)
   tap to slice pins  70.7  16.51  25.7  3.5  21.3  309.9    (2.57 fF, slice-11)
   Trunk chain: rise edge ... 21.79 ps per 100 um, input slew up to 45.3 ps
   Trunk chain: fall edge ... 23.65 ps per 100 um, input slew up to 44.3 ps

Differences
-----------

.. list-table::
   :header-rows: 1

   * - Document, section
     - Stated, and the design
     - Action
   * - Specification, "Normal operation"
     - "these eight registers", but the table and the 9 cycles count nine
     - corrected to nine
   * - same
     - E7 does the 4-to-1 selection, but the merge node registers its input
       flits and a grant, and the 4-to-1 multiplexer lies before E8
     - E7 and E8 rows corrected
   * - Specification, "Pipeline"
     - SRAM read before E4, but the macro samples its address at E4 and its
       data is used before E5
     - E4 and E5 rows corrected in both tables
   * - same
     - the lookup compares the request behind the head, but a lone hit
       compares the head itself
     - E3 row corrected, lookup sources added
   * - same
     - E2 holds the FIFO entry only, but the head register is loaded at E2
       too
     - E2 row corrected in both tables
   * - same
     - bypasses feed the lookup stage, but they correct the lookup register
       in the decision stage
     - corrected
   * - Specification, "Line buffer and half placement"
     - forwarding from "the E4 stage", but the operation ahead is in the ALU,
       before E6
     - corrected
   * - Specification, "Retry-chain manager"
     - groups hold a chain head and a state, but neither exists, while
       reserved counts and a FIFO of waiting groups do
     - corrected, record layout table added
   * - Interface, "Errors"
     - not stated: a resend that fails the opcode or alignment check while
       its record matches also uses the record up (seen in the opcode 12 run)
     - added
   * - Interface, "Retry and grant"
     - only filled lines are locked, but every resident line of the chain is
       locked
     - corrected
   * - same
     - rule 3 serves the oldest group whose fills are done, but only the
       oldest waiting group is served
     - corrected
   * - same
     - not stated: one reservation per cycle, the lowest-numbered granted
       group first, an ERROR resend of a granted chain counts and frees a
       reserved entry, a retried request keeps its tag
     - added
   * - Interface, "Where requests meet"
     - the resend order of one chain holds across ports, but the model and
       the RTL keep it on one port only
     - corrected, causality sentence added
   * - Interface, "Errors" (two core resets)
     - a resend of a request retried before a core reset gets ERROR, but
       after two resets the epoch bit matches again: the stale resend got
       DONE and the chain's own resend ERROR
     - design finding, document not changed
   * - Specification, "Core clock" and "Clock trunk"
     - every slice clock pin is 981 um from the pin, but the flow's taps give
       976 um east and 987 um west
     - corrected, with 320.4 and 322.6 ps
   * - Specification, "Clock trunk"
     - 204 um to a half-spine centre, but the script's figure is 203.5 um and
       the flow's 198 and 209 um
     - corrected
   * - same
     - widths agree within 0.2%, but trunk-1's M6 lines differ by 0.26% (R)
       and 0.57% (C)
     - corrected to 0.6%
   * - same
     - 50 ps at every repeater input, but the root's input is exempt and
       reads 54.1 ps
     - corrected
   * - same
     - the script prints every figure, but the table rests on trunk-1's 11.61
       fF slice pin, and the script now reads 2.57 fF and prints 309.9 ps
     - stated, slice-11 figures added
   * - same
     - 386.9 ps on M4 and M5 assumes four times the minimum spacing, but the
       rule keeps the minimum there
     - stated, about 637 ps added
   * - same
     - review-3's 80.7 ps at the root's output compared with the sizing's
       66.3 ps at the root's input
     - corrected, 95.0 ps at the output and 226.4 ps beyond it

Every other figure of the two trunk tables was reproduced by the sizing
script and by the separate recomputation, to the last digit shown. The flow
uses the script's choice (``BUFx12f_ASAP7_75t_SL``, 160 um, four times the
minimum spacing on M6 and M7). The cluster-level hit latency of 9 cycles
follows from the nine registers traced in the RTL and agrees with the
bench's ``bench_hit_latency_cycles=9`` in signoff-5, within the limit of 10.

Open and not checked
--------------------

- The two-reset case is a design finding: retry records are never cleared
  and carry one epoch bit, so after an even number of core resets a stale
  record matches again once its group is granted with the same generation
  bit. The bench has no test for it, and the design review's fix ("Each
  record holds the epoch") covers one reset only.
- ``ahc_slice_control.sv`` labels the registers after the decision stage
  "Pipeline register E3", where both tables call them E4.
- ``trunk_sizing.py`` prints "spacing 4x the minimum on M4 to M7", while
  the wire rule sets it on M6 and M7 only, and the comment in
  ``clock_trunk.tcl`` that every tap is the same length of trunk from the
  centre is wrong by 11.3 um between the halves. The review-3 record makes
  the same root input and output mix-up as the specification did. The
  script's line and the trunk comment were corrected later, with the top
  clock tree change of commit 5b15807.
- The 11.61 fF slice pin and the width test of trunk-1 are taken from its
  record. That slice view no longer exists, and only four lines of the width
  test were kept. M5, M7 and the 2x and 5x widths were not seen.
- The bench was not run, and the slice-level runs are not committed tests.
  The retry rules were compared by reading, except the three cases run
  above. No Murphi model was run.
- Credits, resets, registers and the memory-side rules of the interface
  were not compared.
