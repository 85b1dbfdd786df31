Design specification of the atomic home cluster
===============================================

Slice
-----

The slice (``ahc_slice``) is hardened once and placed eight times. Every slice
port is registered inside the slice, and no path passes combinationally
through it. Its pins face the spine.

Slice pins
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Pin
     - Width
     - Direction
     - Description
   * - ``core_clk``
     - 1
     - in
     - Core clock
   * - ``core_rst_n``
     - 1
     - in
     - Synchronous reset, active low, registered in the top
   * - ``slice_id``
     - 3
     - in
     - Slice number, tied in the top
   * - ``epoch``
     - 1
     - in
     - Current reset epoch, static outside reset
   * - ``req0_valid``, ``req1_valid``
     - 1
     - in
     - Steered request for this slice from fabric port 0 or 1
   * - ``req0_flit``, ``req1_flit``
     - 192
     - in
     - Request flit, shared by every slice
   * - ``req_credit``
     - 1
     - out
     - One pulse for each ingress entry freed
   * - ``rsp_valid``
     - 1
     - out
     - Response flit present
   * - ``rsp_port``
     - 1
     - out
     - Fabric port of the flit
   * - ``rsp_flit``
     - 96
     - out
     - Response flit
   * - ``rsp0_credit``, ``rsp1_credit``
     - 1
     - in
     - One pulse for each entry freed in the top's response merge input of
       that port
   * - ``mreq_valid``
     - 1
     - out
     - Memory request beat present
   * - ``mreq_write``
     - 1
     - out
     - Write-back beat
   * - ``mreq_last``
     - 1
     - out
     - Last beat of a request (a read has one beat, a write-back two)
   * - ``mreq_addr``
     - 44
     - out
     - Line address
   * - ``mreq_wdata``
     - 256
     - out
     - Half of a write-back, half 0 in the first beat
   * - ``mreq_wmask``
     - 32
     - out
     - Byte mask of that half
   * - ``mreq_id``
     - 10
     - out
     - Request identifier
   * - ``mreq_credit``
     - 1
     - in
     - One pulse for each beat entry freed in the column's write merge node
   * - ``mrsp_valid``
     - 1
     - in
     - Read return beat present on the read bus
   * - ``mrsp_half``
     - 1
     - in
     - Half carried by the beat, half 0 first
   * - ``mrsp_rdata``
     - 256
     - in
     - Half of a line
   * - ``mrsp_id``
     - 10
     - in
     - Identifier of the read
   * - ``reg_sel``
     - 1
     - in
     - Register access to this slice
   * - ``reg_write``
     - 1
     - in
     - Write access
   * - ``reg_addr``
     - 2
     - in
     - Counter number: 0 OPS, 1 RETRIES, 2 MISSES, 3 GRANTS
   * - ``reg_wdata``
     - 32
     - in
     - Write data
   * - ``reg_rdata``
     - 32
     - out
     - Read data, 0 unless the slice is selected, two cycles after ``reg_sel``
   * - ``scan_en``, ``test_mode``
     - 1
     - in
     - Scan shift enable and test mode
   * - ``scan_in``
     - 8
     - in
     - Chain inputs
   * - ``scan_out``
     - 8
     - out
     - Chain outputs

A beat on ``mreq`` is sent only while the slice holds a credit for the
column's write merge node, which returns 2 credits after reset. A slice
captures a read return beat when ``mrsp_id`` names its slice and the current
epoch. A slice has at most 2 fills outstanding and always accepts their
returns. The response bus carries one flit per cycle for either port, sent
only while the slice holds a credit for that port's merge input, which
returns 4 credits per port after reset. The top returns 8 ingress credits
for each slice after reset, shared by both request buses.

Pipeline
~~~~~~~~

A hit passes these registers, numbered by the cluster's hit-latency count:

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Work in the cycle before it
   * - E2
     - ingress FIFO entry
     - capture from the steering register
   * - E3
     - SRAM address and pipeline register
     - tag lookup, group and queue checks, half location, write buffer
       allocation, SRAM read
   * - E4
     - operand and half registers
     - word select from the SRAM, the write buffer or the forward path
   * - E5
     - result into the write buffer, response register
     - ALU, merge of the result word into the half

The same-address loop runs from the operand register through the ALU and the
forward multiplexer back into the operand register in one cycle. The response
register is loaded from the operand register, which holds the old value.

Line buffer and half placement
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The line buffer has ``LINES`` entries with the line address, state, dirty
word mask, lock and the location of each half in flops, and a fully
associative lookup. A half is in a row of either ``fakeram7_64x256`` macro or
in a write buffer entry. The macros are single ported and have no write mask.

An operation whose half is in a macro reads it and allocates a write buffer
entry. The half's location moves to that entry at once, and its row is freed.
The operation's result half is written into the entry. An operation whose
half is in the write buffer reads and writes that entry and reads no macro.
A write buffer entry drains into a free row of a macro in any cycle in which
that macro is not read, as long as no operation in flight uses the entry.

The write buffer has ``2 * LINES - 64`` entries for operations and 4 more for
fill data. With fewer entries a stream of hits to the halves of one macro
stalls. When the macro that is not read is full, it holds 64 halves, so the
other macro holds at most ``2 * LINES - 64 - w`` halves when ``w`` halves are
in the write buffer. With ``w`` at its limit that macro holds none and is not
read, so an entry can always drain.

A fill writes its two halves into two write buffer entries that were reserved
when the read was requested, so a fill never waits for a free macro row.

Forwarding matches on line and half and merges word by word. A later
operation to a half that an operation in the E4 stage is updating takes that
operation's half with its new word.

Miss engine
~~~~~~~~~~~

A request whose line is not in the buffer takes a queue entry and waits. The
miss engine chooses a victim round-robin among lines that are valid, not
locked, not being filled and used by no queued operation. A dirty victim is
written back in two beats, half 0 first, with a byte mask from its dirty
words. The read of the new line is then requested with the identifier
{epoch, slice, slot}.

Retry-chain manager
~~~~~~~~~~~~~~~~~~~

The 16 groups hold, in flops, the chain's head, tail, length and port mask,
the count of resends still expected, and the state. One record per rejected
request sits in the ``fakeregfile_128x64`` macro at address {port, tag}. It
holds a valid bit, the group, the line address and the next record's address.
