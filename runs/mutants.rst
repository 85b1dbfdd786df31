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
