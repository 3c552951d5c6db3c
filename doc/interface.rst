====================
Fennec-L2S interface
====================

The slice has four interfaces besides its clocks, resets and test ports. The
crossbar port takes requests against credits and returns responses against
credits. The memory port sends line reads and write-backs with a valid and
ready handshake and takes fills the same way. The register ring carries
configuration and counter packets on its own clock. Every port is sampled or
driven at the rising edge of the clock given in the port table. Every output
with a budget comes from a flop, and the handshake outputs then pass a reset
gate.


Ports
=====

The module header of ``fennec_l2s`` lists the ports in this order. Budgets are
input and output delays outside the block. Byte *i* of a line is bits
[8i+7:8i] of every 256-bit data port, and bit *i* of ``req_mask`` enables it.

.. list-table::
   :header-rows: 1
   :widths: 19 6 7 12 12 44

   * - port
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``clk_core``
     - in
     - 1
     -
     -
     - core clock, 1,250 ps
   * - ``rst_core_n``
     - in
     - 1
     -
     - asynchronous
     - core reset, active low
   * - ``clk_ring``
     - in
     - 1
     -
     -
     - ring clock, 10 ns, asynchronous to ``clk_core``
   * - ``rst_ring_n``
     - in
     - 1
     -
     - asynchronous
     - ring reset, active low
   * - ``req_valid``
     - in
     - 1
     - ``clk_core``
     - 812 ps
     - a request in this cycle
   * - ``req_opcode``
     - in
     - 2
     - ``clk_core``
     - 812 ps
     - opcode
   * - ``req_addr``
     - in
     - 40
     - ``clk_core``
     - 812 ps
     - slice-local byte address (section Addresses), bits [4:0] ignored
   * - ``req_tag``
     - in
     - 8
     - ``clk_core``
     - 812 ps
     - source, returned on ``resp_tag``
   * - ``req_mask``
     - in
     - 32
     - ``clk_core``
     - 812 ps
     - byte enables of a write
   * - ``req_data``
     - in
     - 256
     - ``clk_core``
     - 812 ps
     - write data
   * - ``req_credit``
     - out
     - 1
     - ``clk_core``
     - 812 ps
     - one request credit for each cycle high
   * - ``resp_valid``
     - out
     - 1
     - ``clk_core``
     - 812 ps
     - a response in this cycle
   * - ``resp_status``
     - out
     - 2
     - ``clk_core``
     - 812 ps
     - status
   * - ``resp_tag``
     - out
     - 8
     - ``clk_core``
     - 812 ps
     - ``req_tag`` of the request
   * - ``resp_data``
     - out
     - 256
     - ``clk_core``
     - 812 ps
     - the line of a read, zero for other opcodes
   * - ``resp_credit``
     - in
     - 1
     - ``clk_core``
     - 812 ps
     - one response credit for each cycle high
   * - ``mem_req_valid``
     - out
     - 1
     - ``clk_core``
     - 500 ps
     - a memory request is offered
   * - ``mem_req_write``
     - out
     - 1
     - ``clk_core``
     - 500 ps
     - 1 for a write-back, 0 for a read
   * - ``mem_req_addr``
     - out
     - 35
     - ``clk_core``
     - 500 ps
     - slice-local line address (byte address bits [39:5], section
       Addresses)
   * - ``mem_req_id``
     - out
     - 6
     - ``clk_core``
     - 500 ps
     - id of the queue entry, {bank[1:0], index[3:0]}
   * - ``mem_req_data``
     - out
     - 256
     - ``clk_core``
     - 500 ps
     - the line of a write-back, zero for a read
   * - ``mem_req_ready``
     - in
     - 1
     - ``clk_core``
     - 500 ps
     - the memory takes the offered request
   * - ``mem_fill_valid``
     - in
     - 1
     - ``clk_core``
     - 500 ps
     - a fill is offered
   * - ``mem_fill_id``
     - in
     - 6
     - ``clk_core``
     - 500 ps
     - ``mem_req_id`` of the read it answers
   * - ``mem_fill_data``
     - in
     - 256
     - ``clk_core``
     - 500 ps
     - the line
   * - ``mem_fill_ready``
     - out
     - 1
     - ``clk_core``
     - 500 ps
     - the slice takes the offered fill
   * - ``ring_in_valid``
     - in
     - 1
     - ``clk_ring``
     - 5 ns
     - a packet in this cycle
   * - ``ring_in_write``
     - in
     - 1
     - ``clk_ring``
     - 5 ns
     - 1 for a write, 0 for a read
   * - ``ring_in_node``
     - in
     - 5
     - ``clk_ring``
     - 5 ns
     - node count, 0 for this slice
   * - ``ring_in_addr``
     - in
     - 8
     - ``clk_ring``
     - 5 ns
     - register address
   * - ``ring_in_data``
     - in
     - 32
     - ``clk_ring``
     - 5 ns
     - write data, or the data of a read that an earlier node has answered
   * - ``ring_out_valid``
     - out
     - 1
     - ``clk_ring``
     - 5 ns
     - the packet passed on
   * - ``ring_out_write``
     - out
     - 1
     - ``clk_ring``
     - 5 ns
     - as ``ring_in_write``
   * - ``ring_out_node``
     - out
     - 5
     - ``clk_ring``
     - 5 ns
     - node count less one, modulo 32
   * - ``ring_out_addr``
     - out
     - 8
     - ``clk_ring``
     - 5 ns
     - as ``ring_in_addr``
   * - ``ring_out_data``
     - out
     - 32
     - ``clk_ring``
     - 5 ns
     - as ``ring_in_data``, or the register's value for a read of this slice
   * - ``scan_en``
     - in
     - 1
     - both
     - 5 ns in ``shift``
     - scan shift enable, 0 in ``func``
   * - ``test_mode``
     - in
     - 1
     -
     - static
     - reset pins pass around the synchronizers, 0 in ``func``
   * - ``scan_in``
     - in
     - 16
     - both
     - 5 ns in ``shift``
     - chain inputs, chain 15 on ``clk_ring``, the others on ``clk_core``
   * - ``scan_out``
     - out
     - 16
     - both
     - 5 ns in ``shift``
     - chain outputs, tied low in the RTL until the chains are stitched


Requests
========

A request is a cycle with ``req_valid`` high. The crossbar may send at most
one request a cycle, only while it holds a credit, and it spends one credit on
each request. The other request fields are ignored in a cycle without
``req_valid``. Sending without a credit would overflow the input FIFO and is
outside this specification.

Each cycle with ``req_credit`` high gives the crossbar one credit, and a credit
given in cycle *n* can be spent from cycle *n* + 1. After a core reset the
crossbar holds no credits. When the tag sweep has finished and the first copy
of the control register has arrived from the ring, the slice raises
``req_credit`` for 8 consecutive cycles, and after that for one cycle for each
request that leaves the input FIFO for a bank queue. The crossbar never holds
more than 8 credits.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - opcode
     - name
     - effect
   * - 0
     - read
     - returns the 32-byte line, ``req_mask`` and ``req_data`` are ignored
   * - 1
     - write
     - every byte whose ``req_mask`` bit is 1 takes its byte of ``req_data``.
       A miss allocates the line and reads it from memory first
   * - 2
     - flush
     - a dirty line is written back, and the line is invalidated. A miss has
       no effect
   * - 3
     - reserved
     - no cache effect, answered with the error status

Every request gets exactly one response.


Addresses
=========

``req_addr`` is a slice-local byte address, not the chip's address. The
crossbar divides the slice selection out of the chip's address before it
sends a request, so that the lines of one slice are numbered densely from 0.
With the 24 slices interleaved every line, chip line *L* goes to slice
*L* mod 24 as slice-local line *L* div 24. With *G* lines to a slice in turn,
the slice-local line is *G* times (*L* div 24\ *G*) plus *L* mod *G*. Consecutive
slice-local lines then fall in consecutive banks, and every set of every bank
is used.

``mem_req_addr`` carries the same slice-local line address, which is the line
address within the slice's memory channel. The memory controller of that
channel maps it to its devices.

An address that still holds the slice selection is outside this
specification. Because 24 is a multiple of 8, a slice would then see constant
bits: with an interleave of one line, bits [7:5] of every address that a
slice receives are the same, so every request goes to one bank and to half of
its sets, and only 8 KB of the 64 KB is used.


Responses
=========

A response is a cycle with ``resp_valid`` high. The slice sends one only while
it holds a response credit and spends one on each response. Each cycle with
``resp_credit`` high gives the slice one credit. The slice's count is zero
after a core reset and is 8 bits wide, so the crossbar must not give it more
than 255 credits beyond the responses it has received.

After a core reset the crossbar sends its first ``resp_credit`` only after
it has seen the first ``req_credit`` cycle. The slice and the crossbar's port
each release ``rst_core_n`` through a synchronizer of their own, so either
may leave reset a cycle or more before the other. A response credit that
arrives while the slice is still in reset is ignored and never sent again,
and the slice would be short of it until the next core reset. The first
``req_credit`` comes after the 64-cycle tag sweep, when the slice takes
``resp_credit`` for certain. For the same reason the crossbar's port must
leave reset within 64 ``clk_core`` cycles after the release of
``rst_core_n``, so that it sees the first ``req_credit``.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - status
     - name
     - meaning
   * - 0
     - OK
     - read, write and flush
   * - 1
     - error
     - reserved opcode
   * - 2, 3
     -
     - never sent

Responses of one source leave in the order of their requests, and the order
between sources is free. A response may leave once its request is complete
and every earlier response of its source has left. From revision C0, at
most 65 other responses are sent after its request completes and before it,
whatever traffic the other sources send, unless a core reset drops it. The
release choice lets at most 63 others go first once the slot may leave
(Fennec-L2S specification, section Return buffer), and the rest were already
chosen when the slot was written. Revisions A0, B0 and B1 give no such bound.

``resp_tag`` is the request's ``req_tag``. ``resp_data`` is the line for a
read and zero for a write, a flush and a reserved opcode. ``resp_status``,
``resp_tag`` and ``resp_data`` are zero in every cycle without ``resp_valid``,
with one exception. When ``rst_core_n`` falls away from a clock edge,
``resp_valid`` falls at once, but the other fields may show the last response
until the next rising edge of ``clk_core``.

A read, write or flush that hits, or a reserved request, with no contention,
that is requested in cycle 0 is answered in cycle 9, on an idle slice that
holds a response credit. The specification's limit is 12 cycles.


Memory side
===========

A memory request is offered with ``mem_req_valid`` and transferred in a cycle
in which ``mem_req_valid`` and ``mem_req_ready`` are both high. Once offered,
a request and its fields stay unchanged until it is transferred.
``mem_req_write``, ``mem_req_addr``, ``mem_req_id`` and ``mem_req_data`` are
zero in every cycle without ``mem_req_valid``, except for the part of a cycle
after ``rst_core_n`` falls, as for the response fields. The memory may hold
``mem_req_ready`` low for any time.

The id's index is the queue entry that the request took at admission, which
is the lowest-numbered free entry of its bank queue in that cycle. A
write-back carries a dirty line and gets no answer, and its id only names the
entry that caused it. A read asks for one line and is answered by exactly one
fill. All memory requests leave in one order, and a write-back leaves ahead of
the read of the same miss. The memory must keep requests to one line address in
the order it takes them, so a read after a write-back of its line returns the
written-back data.

A fill is offered with ``mem_fill_valid``, ``mem_fill_id`` set to the read's
``mem_req_id`` and the line on ``mem_fill_data``, and held until it is taken
in a cycle in which ``mem_fill_valid`` and ``mem_fill_ready`` are both high.
Fills may come in any order and with any latency. After taking a fill the
slice holds ``mem_fill_ready`` low until the line has been written into its
bank, for three or four cycles (four when an access of the fill's bank was
granted in the cycle in which the fill was taken), so it takes at most one
fill every four cycles. ``mem_fill_ready`` never waits for ``mem_req_ready``
or for room in the memory FIFO, so the memory may hold requests back until its fills have
been taken.

Each queue entry has at most one read outstanding, so at most
4 x ``QUEUE_DEPTH`` reads are outstanding (32 at depth 8). The fill's id is
checked in the cycle after the fill is taken. A fill whose id names no entry
that waits for a fill then is dropped and sets the sticky fill-id error bit of
the status register, and ``mem_fill_ready`` is high again in the cycle after
that check. A fill sent without a read is taken as the fill of any entry that
waits with that id, including one whose read has not yet left the slice, so
the memory must never send one.


Register ring
=============

A packet is a cycle with ``ring_in_valid`` high. The node registers every
cycle's fields and passes them on one ``clk_ring`` cycle later, with the node
count less one (modulo 32). The fields other than ``ring_out_valid`` pass on
in reset too. The data of a read of this slice that the node does not take,
in reset or at the first two edges after the release, is free. A packet that
arrives with a node count of 0 is this slice's.
For a write, the addressed register is updated if it is writable, and the
packet passes on unchanged apart from its node count. For a read, the packet
passes on with its data replaced by the register's value.
Other packets, and cycles without ``ring_in_valid``, pass on with their fields
unchanged apart from the node count. Times given below from the moment that a
packet leaves the node count from the rising edge of ``clk_ring`` at which the
node registers it, which is also the edge that drives it onward.

.. list-table::
   :header-rows: 1
   :widths: 7 16 47 15 15

   * - addr
     - register
     - bits
     - reset
     - access
   * - 0
     - control
     - [0] counter enable, [1] counter clear (writing 1 sets the three
       counters, and from revision B0 the marks, to 0 once, reads as 0),
       [2] in-order issue, [3] error clear (revision B1; writing 1 clears
       status [1] once, reads as 0; revisions A0 and B0 ignore it), [15:8]
       allocation way mask (0 allows every way)
     - 0x0000_0001
     - read and write
   * - 1
     - status
     - [0] init done (the tag sweep has finished), [1] sticky fill-id error
       (cleared by a core reset, and from revision B1 by the error clear)
     - 0
     - read only
   * - 2
     - hit count
     - [31:0], wraps
     - 0
     - read only
   * - 3
     - miss count
     - [31:0], wraps
     - 0
     - read only
   * - 4
     - conflict count
     - [31:0], wraps
     - 0
     - read only
   * - 5
     - queue demand marks (revision B0; reads 0 in revision A0)
     - [4:0] bank 0, [9:5] bank 1, [14:10] bank 2, [19:15] bank 3
     - 0
     - read only
   * - 6 to 255
     -
     - read as 0, writes ignored
     -
     -

Bits not listed read as 0, and writes to them are ignored. The hit count
counts requests whose first bank access hits (a read, write or flush), and a
replay after a fill is not counted. The miss count counts allocations, that is
misses that send a read. The conflict count counts the cycles in which at
least one entry is held only because its bank is busy, an entry that is valid,
has no dependency, is not in flight and waits for nothing. The room of the
memory FIFO and the in-order issue bit are not considered, so an entry whose
bank is busy counts even when either would also hold it. The counters count
while the counter enable bit is 1.

A control write with bit 1 set is a clear command. The node holds the command
until a copy of the control register carries it to the core, and the core
sets the three counters to 0 once for that copy, within 16 ring cycles after
the packet leaves the node. The conflict count restarts with the cycle that
the clear's edge ends, which it includes, one cycle before the marks
restart. Writing 0 to bit 1 has no effect and never cancels a command that
has not yet been carried, so a clear followed at once by another control write
is not lost. Clear commands that reach the node
before the first of them is carried give one clear. A ring read of a counter
that leaves the node 32 or more ring cycles after the clear packet returns a
count from after the clear. Bit 1 reads as 0.

The core works on a copy of the control register, and the ring reads status,
counters and marks from shadows in the node. A control write reaches the core
within 16 ring cycles after the packet leaves the node. Outside a core reset
(section Resets), status, counters and marks returned by a ring read are at
most 16 ring cycles old, and the shadows are updated together from one
snapshot of the core.

Queue demand marks
------------------

Register 5 exists from revision B0 on. The demand of a bank in a
``clk_core`` cycle is the number of its requests that are in the input FIFO
or hold a valid queue entry in that cycle. A request counts from the rising
edge that ends the cycle after its ``req_valid`` cycle, when it leaves the
port register for the FIFO or, with the FIFO empty and its queue free,
straight for its queue. It stops counting at the edge at which its queue
entry completes, which comes before its response leaves the slice. Demand
is at most ``QUEUE_DEPTH`` + 8 (16 at the planned depth of 8), because a full
queue stalls the FIFO's head and the crossbar holds at most 8 credits.

At each rising edge of ``clk_core`` at which the core's copy of counter
enable is 1, the mark of a bank takes the larger of its value and the demand
of the cycle that the edge ends. Cycles in which counter enable is 0 leave the
marks as they are and are never included later. The demand counts every
request whether counter enable is 1 or 0.

The clear command sets the marks to 0 at the same edge as the three counters,
and the demand of the cycle that this edge ends is not included. The first
demand included is that of the cycle after the clear. The edge comes between
1 and 16 ring cycles after the clear packet leaves the node. A ring read of
register 5 that leaves the node at most 3 ring cycles after the clear packet
returns marks from before the clear, and one that leaves it 32 or more ring
cycles after the clear packet returns marks from after the clear. A read in
between may return either.

A core reset alone sets the demands and marks to 0, since every request in
flight is dropped. After the release of either reset, the node takes the
first copy at the third rising edge of ``clk_ring`` at the earliest and within 16 ring cycles. A read that leaves the node 32 or more ring cycles
after ``rst_core_n`` rises returns marks recorded after the release. A ring
reset alone leaves the demands and marks in the core as they are, and they
go on following the traffic with counter enable at its reset value of 1.
Ring reads of register 5 return 0 until the first copy after the release, as
for the counters.

While the in-order issue bit is 1, an entry that has not been issued yet is
issued only when no older valid entry is left in any bank queue, so first
accesses go one at a time in age order. An entry that has been issued before,
one woken by its fill or one that found every allowed way locked and was
woken again, is never held back by the bit, because an older entry may be
waiting for a lock that only its replay clears. The bit may be changed at any
time, in traffic too.

Error clear
-----------

Control bit 3 exists from revision B1 on. It lets software clear a reported
fill-id error without a core reset, which would drop every request in flight.
It is a command of its own, so the counter clear never clears the error bit
and the error clear never restarts the counters or the marks.

A control write with bit 3 set is an error clear. The node holds it until a
copy of the control register carries it to the core, in the same way as the
counter clear, and a write of 0 to bit 3 never cancels a held command. Error
clears that reach the node before the first of them is carried give one
clear. Bit 3 reads as 0. A write that sets bits 1 and 3 together gives both
commands, and both act at the same edge.

The error clear acts at exactly one rising edge of ``clk_core``: the edge
after the one at which the core takes the copy that carries it, which is the
edge at which a counter clear carried by that copy would act. That edge comes
between 1 and 16 ring cycles after the write packet leaves the node. A fill
dropped in one cycle sets status [1] at the edge that ends the next cycle, so
status [1] is 0 after the clear's edge unless a fill was dropped in the cycle
before the one that the edge ends. A fill dropped in the cycle that the edge
ends, or in any later cycle, sets the bit one edge after its cycle as before.
A fill dropped in the cycle before the one that the edge ends, or later, is
therefore never lost, while a fill dropped after the snapshot that a read
returned and at least two cycles before the one that the clear's edge ends is
cleared without having been read.

A ring read of status that leaves the node at most 3 ring cycles after the
error clear packet returns the bit from before the clear. A read that leaves
it 32 or more ring cycles after the packet returns the bit from after the
clear's edge. A read in between may return either. Software that clears an
error therefore waits 32 ring cycles before it reads status again.

The counter clear leaves status [1] as it is. A ring reset alone also leaves
it as it is, and drops an error clear that the core has not yet taken, both
one held in the node and one in a copy on its way. A clear whose copy the
core took before the ring reset reached the core's half of the copy loop (at
most four ``clk_core`` cycles after ``rst_ring_n`` falls) may still act. A
core reset alone sets the bit to 0 and drops a copy on its way. An error
clear still held in the node is kept and is carried by the first copy after
the release, so it acts at that copy's edge, and a fill dropped after the
release and at least two cycles before the one that the edge ends is cleared
unread. Revisions A0 and B0 ignore bit 3, so in them only a core reset clears the error bit.


Resets
======

Each reset pin is asserted asynchronously and released through a two-flop
synchronizer in its own domain. No port accepts a transfer while the logic
behind it is in reset. ``req_credit``, ``resp_valid``, ``mem_req_valid`` and
``mem_fill_ready`` are low from the moment ``rst_core_n`` falls, and
``ring_out_valid`` is low from the moment ``rst_ring_n`` falls. With a reset
pin released away from a clock edge, the slice takes inputs of that domain
(``resp_credit``, fills and ring packets) from the third rising clock edge
after the release. Earlier inputs are ignored. ``rst_core_n`` must be held low
for at least 3 ``clk_ring`` cycles and ``rst_ring_n`` for at least 3
``clk_core`` cycles, with both clocks running, so that the other domain's half
of the copy loops is reset too.

A core reset alone drops every request in flight without a response. The
counters, the marks of revision B0 and the sticky fill-id error bit restart
from zero in the core, and the core's init done is 0 until the tag sweep has
finished. The sweep takes 64 cycles and a few more. The ring keeps the control
register and copies it to the core within 16 ring cycles after the release.
From two ``clk_ring`` edges after ``rst_core_n`` falls until the first copy
after its release, ring reads of status, counters and marks return the last
copy made before the reset, however long the reset is held: init done reads
1, and the counts, the marks and the fill-id error bit keep their old values.
Software therefore reads these registers 32 ring cycles or more after
``rst_core_n`` rises. The slice returns its 8 request credits only
when both the sweep and that first copy have finished, so every request after
a core reset sees the ring's configuration. While ``rst_ring_n`` is held low
no copy is made, and the credits wait until the ring leaves reset.

A ring reset alone returns the control register to 0x0000_0001 and drops the
packet in the node. It also drops a counter clear that the core has not yet
taken, as it drops an error clear (section Error clear). The core copy of the
control register takes that default within four ``clk_core`` cycles after ``rst_ring_n`` falls. The
core's requests, counter values, marks and status are kept. Ring reads of
status, counters and marks return 0 until the first copy after the release,
which comes within 16 ring cycles.

In ``test_mode`` the reset pins pass around the synchronizers.

What the crossbar, the memory controller and the reset source must provide is
listed in the document Integration notes.


Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - requests to one line
     - take effect in request order. A read returns every earlier write to
       the line and no later one
   * - requests to different lines
     - may complete in any order
   * - requests of one source
     - respond in request order
   * - requests of different sources
     - the order of their responses is free
   * - requests to one bank
     - issue in age order among those that are ready, at most one access
       every second cycle
   * - return slots
     - a request takes a slot when it leaves the input FIFO and holds it until
       its response leaves. A request waits in the input FIFO while no slot
       is free, and the FIFO is served in order
   * - one memory id
     - an entry has at most one read outstanding, and the fill names the
       entry. The id is sent again only after that fill has been taken
   * - a fill and an issue in one bank
     - the fill goes first. The bank starts no new access while a fill for
       it is waiting
   * - a write-back and a later read of its line
     - the write-back leaves first, and the memory keeps that order
   * - a miss on a set whose allowed ways are all locked
     - waits until a lock in its bank is cleared or the configuration changes
   * - a ring write and the core's copy
     - takes effect in the core within 16 ring cycles. Entries waiting for a
       way are woken then (in revisions A0 to B1, a miss that chooses its way
       in the first cycle of the new copy waits for a lock clear instead)
   * - a ring read and a counter update
     - returns a value at most 16 ring cycles old outside a core reset,
       never a changing one
   * - a clear command and a later control write
     - the clear is carried to the core and applied once, whatever the later
       write holds in bit 1
   * - an error clear and a fill dropped just before its edge (revision B1)
     - a fill dropped in the cycle before the one that the clear's edge ends
       sets status [1] at that edge, so the bit reads 1 after the clear. One
       dropped in the cycle that the edge ends sets it one edge later
   * - the in-order issue bit and an entry issued before
     - the entry replays when it is woken, even with older entries valid
   * - a reset and a transfer
     - no port accepts while its logic is in reset, and the handshake outputs
       fall with the reset pin. Requests in flight are dropped without a
       response
   * - a fill for an entry that waits for none
     - taken, dropped, sticky fill-id error bit set. The entries are checked
       in the cycle after the fill is taken
