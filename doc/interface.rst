Interface of the atomic home cluster
====================================

The atomic home cluster (``ahc_cluster``) executes far atomic operations for one
quarter of the accelerator's address space. You send a request flit on one of
two fabric request ports, the cluster steers it by an address hash to one of
eight slices, the slice performs the operation on its line buffer and returns
a response flit on the response port with the same number. Lines that are not
in a slice's line buffer are read from the L2 neighbor over the memory-side
bus, and dirty lines are written back to it. A four-phase register port gives
access to identification, status and per-slice event counters.

This document gives everything that can be seen at the ports and registers.
The slice internals are described in the design specification (section
"Slice").

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 800 MHz in functional mode, 100 MHz in scan shift
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous to ``core_clk``
   * - ``reg_clk``
     - in
     - Register-port clock, 100 MHz, asynchronous to ``core_clk``
   * - ``reg_rst_n``
     - in
     - Register-port reset, active low, asynchronous to ``reg_clk``

Every port other than these, the scan ports and the register port is
synchronous to the rising edge of ``core_clk``. The register port is
synchronous to the rising edge of ``reg_clk``.

Fabric ports
------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``fab_req0_valid``, ``fab_req1_valid``
     - 1
     - in
     - A request flit is present
   * - ``fab_req0_flit``, ``fab_req1_flit``
     - 192
     - in
     - Request flit
   * - ``fab_req0_credit``, ``fab_req1_credit``
     - 1
     - out
     - Each cycle that it is high returns one request buffer entry
   * - ``fab_rsp0_valid``, ``fab_rsp1_valid``
     - 1
     - out
     - A response flit is present
   * - ``fab_rsp0_flit``, ``fab_rsp1_flit``
     - 96
     - out
     - Response flit
   * - ``fab_rsp0_credit``, ``fab_rsp1_credit``
     - 1
     - in
     - Each cycle that it is high returns one response buffer entry

A flit is transferred in every cycle in which its valid is high. There is no
ready signal: both directions are flow controlled by credits.

Request credits
~~~~~~~~~~~~~~~

Each request port has a buffer of 8 flits. The fabric holds a credit counter
for each port, which the same core reset that resets the cluster clears to 0.
After ``core_rst_n`` rises, the cluster returns the 8 credits of each port as
8 single-cycle pulses on ``fab_reqP_credit``, the first of them at most 8
cycles after the reset ends. From then on it returns one credit for each flit
that leaves the buffer. The fabric may send a flit only while its counter is
above 0, and decrements the counter for each flit sent. A credit pulse in
cycle t allows a flit from cycle t + 1 on.

A flit sent without a credit is dropped and sets the overflow bit of that port
in the ``STATUS`` register. No response is given for it.

Response credits
~~~~~~~~~~~~~~~~

The cluster holds a credit counter for each response port, which core reset
clears to 0. Each cycle in which ``fab_rspP_credit`` is high adds one credit.
The counter holds up to 255 credits, and the fabric must not give more. The
cluster sends a response flit only while it holds a credit, and uses one
credit per flit. After a core reset the fabric returns the full depth of its
response buffer, starting no earlier than the first request credit pulse
after the reset, because pulses before it can be lost. A credit pulse at the
pin in cycle t lets a flit be valid at the output pins in cycle t + 3 at the
earliest. To send one flit per cycle on a port, the fabric must therefore
give as many credits as the cycles from a flit at the output pins to its
credit at the input pin, plus 3. Fewer credits slow the port but lose
nothing.

Request flit
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 3:0
     - ``opcode``
     - Operation, see the opcode table
   * - 4
     - ``size``
     - 0 for a 32-bit operation, 1 for a 64-bit operation
   * - 48:5
     - ``address``
     - Byte address, 44 bits
   * - 112:49
     - ``operand``
     - Operand; a 32-bit operation uses bits 31:0
   * - 176:113
     - ``compare``
     - Compare value of compare-and-swap; a 32-bit operation uses bits 31:0
   * - 182:177
     - ``tag``
     - Request tag, unique among the outstanding requests of one port
   * - 190:183
     - ``source``
     - Requester identifier, returned unchanged
   * - 191
     - ``retry``
     - 1 on a request that is resent after a GRANT

Response flit
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 1:0
     - ``kind``
     - 0 DONE, 1 RETRY, 2 GRANT, 3 ERROR
   * - 7:2
     - ``tag``
     - Tag of the request (0 in a GRANT)
   * - 15:8
     - ``source``
     - Source of the request (0 in a GRANT)
   * - 79:16
     - ``old``
     - Value of the word before the operation (DONE only, else 0)
   * - 82:80
     - ``slice``
     - Slice that sent the flit
   * - 86:83
     - ``group``
     - Retry group of the request's line (every kind)
   * - 95:87
     - reserved
     - 0

A response always leaves on the port with the same number as its request.

Operations
----------

Every operation reads the word at ``address``, returns its old value in a DONE
flit and writes the new value. A 32-bit operation works on the 32-bit word at
the address and returns the old value zero-extended to 64 bits. Words are
little-endian, so the 32-bit word at the lower address is bits 31:0 of the
64-bit word that contains it. A 32-bit operation needs an address that is a
multiple of 4, a 64-bit operation a multiple of 8. Signed comparisons treat
the word as two's complement at its own size.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - New value
   * - 0
     - ``ADD``
     - old + operand, modulo 2 to the power of the size
   * - 1
     - ``SMIN``
     - the signed minimum of old and operand
   * - 2
     - ``SMAX``
     - the signed maximum of old and operand
   * - 3
     - ``UMIN``
     - the unsigned minimum of old and operand
   * - 4
     - ``UMAX``
     - the unsigned maximum of old and operand
   * - 5
     - ``AND``
     - old AND operand
   * - 6
     - ``OR``
     - old OR operand
   * - 7
     - ``XOR``
     - old XOR operand
   * - 8
     - ``SWAP``
     - operand
   * - 9
     - ``CAS``
     - operand if old equals compare, else old

A failed compare-and-swap is a normal DONE with the old value. Every operation
marks the 32-bit words that it covers as dirty, whether the value changed or
not.

Errors
~~~~~~

The cluster answers ERROR, with ``old`` equal to 0, and changes no data when
any of the following holds. These checks come before the retry rules, so a
request that fails them is never answered RETRY.

- the opcode is 10 to 15,
- the address is not aligned to the size,
- a resent request (``retry`` = 1) has no matching retry record, or its
  group has not been granted yet. A record matches when it was written for
  the same port and tag, since the last core reset, and holds the same line
  address. A request that was answered RETRY before a core reset and is
  resent after it therefore gets ERROR. A resend that comes before its GRANT
  leaves its record in place, so the request is still a member of its chain
  and must be resent after the GRANT. A resend whose record matches in every
  respect but the line address uses the record up, as a correct resend
  would, and so does a resend that fails one of the two checks above while
  its record matches and its group has been granted.

Address mapping
---------------

The line buffer holds 64-byte lines. Bits 43:6 of the address are the line
address, bit 5 selects the 32-byte half, bits 4:3 the 64-bit word in the half
and bit 2 the 32-bit word in it.

.. list-table::
   :header-rows: 1

   * - Item
     - Function of the address
   * - slice
     - ``address[8:6] ^ address[11:9] ^ address[14:12]``
   * - group
     - ``address[18:15]``

Lines of one slice and group can differ in bits 14:6, in any way that keeps
the slice, and in bits 43:19.

Retry and grant
---------------

Each slice has an ALU queue of 8 entries. Every request that a slice accepts
holds one entry until its response has been sent, including the time it waits
for a line fill, except a new request that is performed at once. Such a
request hits a line that is in the buffer and is not being filled or
evicted, and no queued miss waits for that line. The slice answers a new
request (``retry`` = 0) with RETRY only when it needs an entry and no entry
is free that is not reserved, for a waiting group or for a granted group
that still expects resends. A new request that is performed at once is
therefore never answered RETRY, and a new request of a group whose chain is
waiting is accepted like any other.

The RETRY flit carries the slice and the group. The slice keeps a record of
each rejected request, found by port and tag, and links it into its group's
chain. A request answered RETRY stays outstanding, and keeps its tag, until
its resend after the GRANT has been answered or a core reset ends it.

The oldest waiting group is released in three steps. First, once every
resend of the group's earlier grant has arrived, the slice reads the records
that the chain holds at that time, fills every line of them that is not in
the line buffer, and locks each such line against eviction, as long as at most ``LINES`` - 16
lines of the slice are locked at one time. Lines beyond that budget are
neither filled in advance nor locked. While the walk waits for a fill
request, neither queued misses nor new requests start a fill. Once no fill is outstanding that the
walk started, or that it found in progress on a line of the chain, free
queue entries are reserved for the group by the rules below. A reserved
entry serves only that grant. Requests that join the chain after the read
has started are released by the same grant without being read. Then the grant takes one
slot of the slice's pipeline, in the same stage in which requests are
answered RETRY. That slot ends the waiting chain and puts one GRANT flit
into the response stream of each port that has a request in the chain, all
in the same cycle. A request decided in a later slot starts a new chain. Each
port's response stream is in order, so a GRANT always reaches the port after
every RETRY of the chain that it releases. A group whose resends from an
earlier grant are still arriving is not released again until the last of
them has arrived.

When the fabric receives a GRANT for slice s and group g on port p, it must
resend, once each and with ``retry`` = 1, every request that it received RETRY
for with slice s and group g on port p before this GRANT, and that it has not
resent yet. The resent flit is otherwise unchanged. Requests should be resent
in the order of their RETRY flits, back to back, because the slice then issues
resent operations to one line in consecutive cycles.

A resent request is never answered RETRY. It takes one of its grant's
reserved entries, or else any free entry that is not reserved. A resend that
finds neither waits at the head of the slice's ingress until an entry frees.
Reservations are checked in every cycle, before the request at the ingress
head is decided, in this order:

1. a resend waiting at the ingress head takes a free entry that is not
   reserved,
2. a free entry is reserved for a granted group that still expects more
   resends than it holds reserved entries, whether or not those resends have
   arrived yet,
3. a free entry is reserved for the oldest waiting group, once it is ready
   as described above, until it holds the smaller of its chain length and 8.
   A younger waiting group gets no entry before the oldest has been granted.

At most one entry is reserved in each cycle, and rule 2 serves the lowest-numbered
granted group first. Entries that free after that stay unreserved and serve
new requests. A resend that gets ERROR takes no entry.
If its record belongs to a granted chain that still expects resends (see
"Errors"), it still counts as one of the grant's resends and gives up one of
the grant's reserved entries, if the grant holds one. The slice's locks on
the group's lines are released when the last resend of the grant has
arrived.

Where requests meet
-------------------

A request that you send after the DONE flit of another request has reached
the output pins is always performed after that request. Beyond that,
requests meet as follows:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests to one address from the same port, neither answered
       RETRY
     - They are performed in the order in which they were sent. If you need
       this order for a request that may be answered RETRY, send the later
       request after the earlier one's DONE.
   * - Requests to one address from both ports
     - The order is free. A request can wait behind another port's flits in
       its own request buffer. Two requests that are valid at the request pins
       in one cycle and are both accepted are performed port 0 first.
   * - A request answered RETRY and a later request to the same address,
       from either port
     - The later request can be performed first. The order of a resent request
       and any request that is not part of its chain is free.
   * - Resent requests of one chain to one address on one port
     - They are performed in the order in which they are resent. Between the
       two ports the order is free.
   * - A request to a line whose fill is outstanding
     - It waits in its queue entry and is performed after the fill, in order
       with the other waiting requests to the line. When no entry is free
       for it, it is answered RETRY.
   * - A miss whose victim is dirty
     - The write-back of the victim is sent before the read of the new line.
   * - A request to a line that is being evicted
     - It waits until the last beat of the write-back has been sent, then
       misses and is performed on the line read again.
   * - A request that fails an error check while no queue entry is free
     - It is answered ERROR and takes no entry.
   * - A write to a counter register in the cycle of a counted event
     - The written value is kept and the event is not counted.
   * - Two GRANT flits of different groups of one slice on one port
     - They leave in the order in which the groups' chains began.

Memory-side port
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``mem_req_valid``
     - 1
     - out
     - A request is present
   * - ``mem_req_write``
     - 1
     - out
     - 1 for a write-back, 0 for a line read
   * - ``mem_req_addr``
     - 44
     - out
     - Byte address of the line, bits 5:0 are 0
   * - ``mem_req_wdata``
     - 512
     - out
     - Line data of a write-back, byte 0 in bits 7:0
   * - ``mem_req_wmask``
     - 64
     - out
     - Byte mask of a write-back, bit i covers byte i
   * - ``mem_req_id``
     - 10
     - out
     - Request identifier
   * - ``mem_req_ready``
     - 1
     - in
     - The neighbor takes the request in this cycle
   * - ``mem_rsp_valid``
     - 1
     - in
     - A read return is present
   * - ``mem_rsp_rdata``
     - 512
     - in
     - Line data, byte 0 in bits 7:0
   * - ``mem_rsp_id``
     - 10
     - in
     - Identifier of the read that it returns
   * - ``mem_rsp_ready``
     - 1
     - out
     - The cluster takes the return in this cycle

A request or a return is transferred in each cycle in which its valid and
ready are both high. The sender holds valid and the data until then, except
in a core reset, which ends every transfer in progress on this port: the
cluster lowers ``mem_req_valid``, and the neighbor drops a return that it
holds. The cluster raises ``mem_rsp_ready`` at most every other cycle.

The identifier holds a reset epoch in bit 9, the slice in bits 8:6 and the
line slot in bits 5:0. The neighbor returns each read once, with its
identifier, in any order. A write-back gets no return. The neighbor must
perform requests to one line in the order in which it takes them, so a read
that follows a write-back of the same line returns the written data. The
write-back's mask covers the 32-bit words that were marked dirty. A victim
with no dirty word is not written back.

The epoch bit toggles at the end of every core reset, and the cluster drops a
return whose epoch differs from the current one. When the neighbor sees
``core_rst_n`` low, it must discard every read of this cluster that it has not
yet returned. The epoch bit then only covers a return that was already on its
way when the reset was seen. Two resets in a row would otherwise give a stale
return the current epoch again.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``csr_req``
     - 1
     - in
     - Access request
   * - ``csr_write``
     - 1
     - in
     - 1 for a write
   * - ``csr_addr``
     - 16
     - in
     - Byte address, bits 1:0 are ignored
   * - ``csr_wdata``
     - 32
     - in
     - Write data
   * - ``csr_ack``
     - 1
     - out
     - Access complete
   * - ``csr_rdata``
     - 32
     - out
     - Read data, valid while ``csr_ack`` is high

An access is a four-phase handshake on ``reg_clk``. You raise ``csr_req``
with ``csr_write``, ``csr_addr`` and ``csr_wdata`` stable, and hold them until
``csr_ack`` rises. You then lower ``csr_req``, and ``csr_ack`` falls at the
first rising edge of ``reg_clk`` at which ``csr_req`` is low. You may start
the next access once ``csr_ack`` is low. While ``core_clk`` runs at 800 MHz
and ``core_rst_n`` is high, ``csr_ack`` rises at most 8 ``reg_clk`` cycles
after ``csr_req``.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x0000
     - ``ID``
     - read
     - 0x41484301
   * - 0x0004
     - ``SCRATCH``
     - read, write
     - 32 bits with no effect
   * - 0x0008
     - ``STATUS``
     - read, write 1 to clear
     - Bit 0: a flit arrived on port 0 without a credit. Bit 1: the same on
       port 1. Bits 31:2 read as 0. A bit is set 2 ``core_clk`` cycles after
       the flit.
   * - 0x0100 + 0x10 s
     - ``OPS``\ s
     - read, write
     - Operations completed by slice s (DONE and ERROR flits)
   * - 0x0104 + 0x10 s
     - ``RETRIES``\ s
     - read, write
     - RETRY flits sent by slice s
   * - 0x0108 + 0x10 s
     - ``MISSES``\ s
     - read, write
     - Line fills requested by slice s
   * - 0x010C + 0x10 s
     - ``GRANTS``\ s
     - read, write
     - Groups granted by slice s

The counters wrap at 2 to the power of 32. A counter counts its event inside
the slice, before any flit or line read of the event reaches the pins. OPS
and RETRIES count a flit, and MISSES a line read, as the slice sends it into
the spine, and GRANTS counts a group as the slice grants it. Other addresses
read as 0 and ignore writes. Every register is cleared by a core reset.

Latency and throughput
----------------------

A request that hits in the line buffer, with no other traffic, gives its
response on the output pins 9 cycles after its flit is valid at the input
pins. The cluster takes one flit per cycle on each request port, and each
slice performs one operation per cycle, including back-to-back operations on
one address and on different lines. While a slice reads a waiting chain before its
grant, it decides at most 3 new requests in 4 cycles. Two operations per cycle across the
cluster need the two ports' requests to spread over the slices.

Resets
------

Each reset is synchronized in its own clock domain, so it takes effect at
the fourth rising edge of its clock after the reset pin falls, and ends at the
third rising edge after the pin rises. No port accepts a transfer while the
logic behind it is in reset: in core reset the request credits and
``mem_rsp_ready`` are low and request flits are ignored, and in
register-port reset ``csr_ack`` is low. Outputs reach these values at the
fourth rising edge of their clock after the reset pin falls.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Effect when asserted alone
   * - ``core_rst_n``
     - 16 cycles of ``core_clk``, with the clock running
     - Every operation in flight is lost without a response, including those
       answered RETRY and not resent. The line buffer is emptied, and dirty
       lines are lost without a write-back. The retry chains, the response
       credits and the registers are cleared, the epoch bit toggles, and the
       request credits are returned again after the reset. A register access
       that is in progress at any time from the fall of ``core_rst_n`` to the
       end of the reset is either completed before the reset takes effect,
       and then cleared with the register, or performed after the reset.
       Either way ``csr_ack`` rises once for it, and read data is the value
       before or after the reset. If ``csr_ack`` was already high, it stays
       high until ``csr_req`` falls.
   * - ``reg_rst_n``
     - 8 cycles of ``reg_clk``, with ``reg_clk`` and ``core_clk`` running
     - ``csr_ack`` falls and the access in progress ends. A write whose
       ``csr_req`` was high at two rising edges of ``reg_clk`` before
       ``reg_rst_n`` fell takes effect. One that was high at fewer edges may
       or may not take effect. A read's data is lost. Core traffic is not
       affected. You may raise ``csr_req`` in the first cycle after the
       reset ends.

With both resets asserted together, each has its own effect. The fabric must
clear its request credit counters while ``core_rst_n`` is low, and the L2
neighbor must discard the cluster's outstanding reads, as stated above. Hold
``csr_req`` low while ``reg_rst_n`` is low.

Scan and test
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Direction
     - Description
   * - ``test_mode``
     - 1
     - in
     - 1 in scan shift and capture: ``core_clk`` then clocks the register-port
       domain too
   * - ``scan_en``
     - 1
     - in
     - 1 to shift the chains; it also enables every clock gate
   * - ``scan_in``
     - 72
     - in
     - Chain inputs: bits 8s+7 to 8s for slice s, bits 71:64 for the top
   * - ``scan_out``
     - 72
     - out
     - Chain outputs, held at 0 while ``scan_en`` is low

In functional mode, hold ``test_mode`` and ``scan_en`` at 0. Chain 71 holds
the register-port domain alone.
