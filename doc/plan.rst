========================
Fennec-L2S specification
========================

Fennec-L2S is one 64 KB slice of the GPU's L2 cache. The chip places 24
slices, one for each 16-bit channel of its GDDR6 bus. The slice takes one
request a cycle from the SM crossbar, orders it against queued requests to the
same line and serves it from one of four banks. Requests wait in a queue per
bank, and an age matrix issues the oldest request whose bank is free, so a
burst of loads to one bank does not hold up the other three. Misses go to the
channel's memory controller, and responses return to each source in request
order.

The slice is one flat level, top module ``fennec_l2s``, in ASAP7 at 800 MHz.
It is not partitioned because the select loop must reach all four banks in one
cycle. The one size parameter is ``QUEUE_DEPTH``, the entries per bank, which
the specification allows between 6 and 12. It is 8, as derived under First
synthesis. Ports, registers and transfer rules are given in the document
Fennec-L2S interface, and what chip integration must provide in the document
Integration notes.


Units
=====

Each unit is one module. The floorplan and pin scripts find the instances by
the names below.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - module
     - instance
     - job
   * - ``l2s_req_in``
     - ``u_req_in``
     - port registers, request credits, 8-entry input FIFO, write-buffer
       allocation
   * - ``l2s_write_buffer``
     - ``u_write_buffer``
     - 64-entry free list and the write-data macros
   * - ``l2s_bank_queue``
     - ``u_queue0`` to ``u_queue3``
     - ``QUEUE_DEPTH`` entries beside their bank, same-line compare at
       enqueue, entry state, issue register
   * - ``l2s_age_select``
     - ``u_select``
     - age matrix over 4 x ``QUEUE_DEPTH`` entries, one grant a cycle
   * - ``l2s_bank``
     - ``u_bank0`` to ``u_bank3``
     - tag lookup, victim choice, data access, fill write
   * - ``l2s_return_buffer``
     - ``u_return_buffer``
     - 64 return slots, release order per source, response credits and port
   * - ``l2s_mem_if``
     - ``u_mem_if``
     - outgoing memory FIFO, write-back data, fill staging, memory port
   * - ``l2s_ring_node``
     - ``u_ring_node``
     - ring port, control register, status and counter shadows, on
       ``clk_ring``
   * - ``l2s_counters``
     - ``u_counters``
     - hit, miss and conflict counters, core side of both copy loops
   * - ``l2s_init``
     - ``u_init``
     - tag sweep after a core reset
   * - ``l2s_reset_sync``
     - ``u_core_reset_sync``, ``u_ring_reset_sync``
     - reset synchronizer of each domain
   * - ``l2s_sram_256x256``, ``l2s_sram_64x256``
     - ``u_data0``, ``u_data1``, ``u_tag`` in each bank
     - wrappers of the data and tag macros
   * - ``l2s_rf_64x64``
     - ``u_rf0`` to ``u_rf3`` in each buffer
     - wrapper of a register-file macro
   * - ``l2s_clock_gate``, ``l2s_sync``
     -
     - clock gate cell, two-flop synchronizer

Every wrapper holds its macro or cell as ``u_macro``, for example
``u_bank2/u_data1/u_macro``.


Address and storage
===================

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - field
     - bits
     - use
   * - offset
     - [4:0]
     - byte in the 32-byte line, ignored (every access is a whole line)
   * - bank
     - [6:5]
     - one of four banks, so consecutive lines interleave
   * - set
     - [12:7]
     - 64 sets a bank
   * - tag
     - [39:13]
     - 27 bits

The line address is ``addr[39:5]`` (35 bits). Requests to one line always go
to the same bank. The capacity is 4 banks x 8 ways x 64 sets x 32 bytes, which
is 64 KB.

The address is local to the slice. The crossbar divides the slice selection
out of the chip's address, so that a slice sees its lines numbered densely
from 0 and consecutive lines interleave over its banks and sets. The memory
port sends the same local line address, which is the line address within the
slice's memory channel. A chip address forwarded unchanged would use 8 KB:
24 slices are a multiple of 8, so with one-line interleaving bits [7:5] would
be constant in a slice, leaving one bank and half of its sets. The mapping is
given in the Addresses section of Fennec-L2S interface.

.. list-table::
   :header-rows: 1
   :widths: 20 22 8 50

   * - memory
     - macro
     - count
     - organization
   * - tags
     - ``fakeram7_64x256``
     - 4
     - one a bank, row = set, one 32-bit field a way
   * - data
     - ``fakeram7_256x256``
     - 8
     - two a bank, ways 0 to 3 in ``u_data0`` and 4 to 7 in ``u_data1``,
       row = {set, way[1:0]}
   * - write buffer
     - ``fakeregfile_64x64``
     - 4
     - 64 entries of 256 bits
   * - return buffer
     - ``fakeregfile_64x64``
     - 4
     - 64 slots of 256 bits

Both clock pins of every macro are on ``clk_core``. The data and tag macros
have one port and no write mask, so every tag update and every partial line
write is a read followed by a write of the whole row. The register files are
written in whole words with their write mask tied high. Register-file slice
``u_rf``\ *i* of a buffer holds data bits [64i+63:64i].

Way *w* of a tag row occupies bits [32w+31:32w]:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - [26:0]
     - tag
   * - [27]
     - valid
   * - [28]
     - dirty
   * - [29]
     - lock, set while a miss waits for the fill of this way
   * - [31:30]
     - pseudo-LRU state of the set, with lru[1:0] in way 0, lru[3:2] in way 1,
       lru[5:4] in way 2 and lru[6] in bit 30 of way 3 (bit 31 of way 3 is
       unused)


Request flow
============

A request arrives only against a credit and is captured by the port
registers. In the next cycle a write's data goes from the port registers into
the free write-buffer entry, and the request becomes the head of the 8-entry
input FIFO, or waits in it behind older requests.

The head is admitted when its bank queue has a free entry and the return
buffer has a free slot. At admission the request takes the lowest-numbered
free entry of its bank queue and a return slot, the slice returns its credit,
and the line address is compared with every valid entry of the same bank. The
new entry records the matches as a dependency vector and cannot issue until
every entry it depends on has completed. An entry whose completion is applied
at the admission edge is left out of the new vector, because its clear and the
new vector are written at the same edge and the bit would otherwise never
clear. Only a completion is left out. An entry whose outcome at that edge is a
wait for a fill or for a way keeps its bit. Admission is in order, so a full
bank queue stalls the head, and that stall is what keeps throughput below one
request a cycle.

An entry is ready when it is valid, has no dependency, is not in flight and
waits neither for a fill nor for a way. Each cycle the age matrix grants the
oldest ready entry whose bank is not busy, provided the memory FIFO has room
(see Memory FIFO below). The winner's fields are multiplexed one-hot inside
its bank queue into the bank's issue register. This select loop takes one
cycle and is not pipelined.


Bank pipeline
=============

The cycles of one read hit are numbered from the request's cycle on the port
(cycle 0). Admission is cycle 1 and select is cycle 2.

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 44

   * - stage
     - tag macro
     - data macro
     - other
   * - T0 (2)
     -
     -
     - grant, issue register loaded at the end of the cycle
   * - T1 (3)
     - read row (set)
     -
     - write-buffer read address, for a write
   * - T2 (4)
     - row out, row written back (LRU, dirty, lock, new tag)
     - read of the hit or victim way
     - compare 8 ways, victim choice, write-buffer data arrives, outcome
       registered
   * - T3 (5)
     -
     - line out, merged line written for a write hit
     - line on the shared read bus, memory requests pushed, outcome applied
       to the entry at the end of the cycle
   * - T4 (6)
     -
     -
     - read-bus register writes the return slot

A bank is busy in the cycle after it starts an access and while a fill is
staged for it, so it starts at most one access every second cycle and no macro
sees two operations in one cycle. A fill goes first in its bank. It is loaded
into the issue register at the end of the first cycle in which no access of
that bank is in T1. It writes the tag (new tag, valid, clean, lock still set)
and the whole line at T2, and clears its entry's wait for the fill at the end
of T3.

Fills are staged in one register. A fill taken from the port in cycle *n* is
checked against the waiting entries in cycle *n* + 1, reaches T2 in cycle
*n* + 3 at the earliest and frees the register at the end of that cycle, so
the slice takes at most one fill every four cycles.

The select grants at most one access a cycle and every stage sits at a fixed
offset from the grant. The read bus (to the return buffer and the write-back
path), the write-buffer data bus and the fill bus are therefore each one
256-bit bus shared by the four banks, and the return buffer's one write port
never sees two writes in a cycle.


Ordering, replay and locks
==========================

Requests to one line take effect in request order through the dependency
vectors. Among ready entries the oldest is granted, and requests to different
lines may complete in any order.

An entry is in flight from its grant until its outcome is applied at the end
of T3. It is not ready and is not counted as a conflict in that time, so it
can never be granted twice. A completed entry and its dependency bits are
free for a new request in the next cycle. The outcome is one of three:

* complete, which frees the entry and clears its bit in every dependency
  vector of its bank,
* waiting for a fill, after a miss has sent its read,
* waiting for a way, when every allowed way of the set is locked.

A miss takes its victim from the candidates, the ways that are allowed by the
way mask and not locked:

1. the lowest-numbered candidate that is invalid, if there is one,
2. otherwise the candidate that the tree pseudo-LRU state points to,
3. with no candidate at all, the entry waits for a way.

The tree has seven bits in heap order. Bit 0 splits ways 0 to 3 from 4 to 7,
bits 1 and 2 split each half into pairs, and bits 3 to 6 choose within the
pairs (0, 1) to (6, 7). A set bit points to the upper half or the upper way.
Every node decides at once and follows its bit only if that side holds a
candidate, and otherwise takes the other side. Reads and writes that hit,
replays included, and every allocation point each node on the path of the
touched way away from it, at T2. A flush, a fill, a reserved opcode and a wait
for a way leave the bits as they are.

At T2 the miss writes the new tag into the victim with valid clear and the
lock set. At T3 it pushes the dirty victim, if there is one, and then the
32-byte read into the memory FIFO. The read carries the entry's id {bank,
index}. The fill writes the line and sets valid, and wakes the entry, which
issues again as a replay, hits and clears the lock. No other miss can take
the way in between, and no other entry can hit it, because a request to the
same line depends on the owner. A replay is not counted as a hit.

A staged fill is matched by its id against the entries that wait for a fill in
the cycle after it is taken. A fill whose id names no waiting entry is dropped
and sets the sticky fill-id error bit. The slice cannot tell a fill without a
read from the answer to one. A fill for an id that has just started to wait is
taken as that entry's fill, so the memory must never send a fill without a
read.

An entry that waits for a way is woken at the end of the T3 of any replay in
its bank that clears a lock, and in each of the two cycles after the core copy
of the configuration changes. The bank registers the way mask before the
victim choice, so an access whose T2 falls in the first cycle of a new copy
decides on the old mask and applies its wait at the end of the second. A wake
at an edge also cancels a wait that the same edge sets. The change is seen by
comparing the copy with its next value, so the default that a ring reset puts
into the copy counts as a change too, and the remembered second cycle
(``config_changed``) is cleared by a core reset alone. Waiting entries are
never ready, so an old blocked entry cannot
starve the replays that would unblock it.

All memory requests leave through the one FIFO in issue order, and the memory
must keep requests to one address in order. A write-back is therefore always
ahead of a later read of the same line.

A flush writes a dirty line back and invalidates it. It invalidates a clean
line and does nothing on a miss. Opcode 3 is reserved. It is queued and
ordered like any request, has no cache effect and is answered with the error
status.

The allocation way mask in the control register limits only the choice of a
victim. Hits are served from any way, and a mask of 0 allows every way.

The in-order issue bit is a debug setting. While it is 1, an entry that has
not been issued yet is granted only when no older entry is valid in any bank
queue, so first accesses go one at a time in age order. An entry that has
been issued before is never held back by the bit: it may wait for a lock that
only a younger entry's replay clears, and that replay must not wait for it in
turn. Each entry keeps an issued bit, set at its first grant and cleared at
allocation, and the age matrix holds back an entry that is not issued while
any older entry is valid. This term depends only on registers, so it stays
off the one-cycle select loop's request path. The bit may be written at any
time, in traffic too.


Return buffer
=============

A slot is taken at admission, written at T4 and freed when its response
leaves. The free slot is chosen a cycle ahead in a register. An admission
takes the lowest-numbered slot that was free in the previous cycle and was not
taken in it, so a slot whose response leaves in cycle *n* is taken again in
cycle *n* + 2 at the earliest.

Each slot holds the source, status and a link to the next slot of the same
source. Taking a slot clears its link. A slot may leave when it is complete and its release bit is set,
which happens when no older slot of its source is waiting. The leaving slot
passes its release bit along its link. When a source's tail leaves in the
cycle in which the next request of that source is admitted, the new slot gets
its release bit directly, because its link is written too late for the
leaving slot to pass the bit on. One response leaves a cycle while the slice
holds a response credit. The slots that may leave are served in round robin:
the search starts at the slot after the last one that left (``leave_start``,
wrapping from slot 63 to slot 0) and takes the first slot that may leave.
Each response that leaves ahead of a waiting slot moves the start closer to
that slot, so a slot that may leave waits for at most 63 other responses,
even while a source that streams takes each slot it frees again two cycles
later. The order within a source does not depend on this choice.


Reset of one domain
===================

A core reset alone clears the queues, the control state of both buffers, the
memory FIFO, the fill staging and the counters, and returns the core copy of
the control register to its default. Every request in flight is dropped
without a response. The crossbar's port logic and the memory controller's
port are reset by ``rst_core_n`` too, so the crossbar drops its record of the
outstanding requests, both credit counts restart from zero and no read is
outstanding at the memory.

The tag sweep then writes zero into the 64 rows of every tag macro, all banks
in parallel. The configuration stays in the ring node and is copied in again.
The slice returns its 8 request credits only when the sweep has finished and
the first copy of the control register after the reset has arrived, so no
request runs on the reset default while the ring holds another configuration.
While ``rst_ring_n`` is held low no copy arrives, and no credits are returned
until the ring leaves reset.

A ring reset alone returns the control register to its default, drops the
ring packet in the node and clears the shadows. The core's half of the copy
loops is held in reset with it, so the core copy takes the default within
four ``clk_core`` cycles after ``rst_ring_n`` falls. The core keeps serving
requests throughout, and its counters are kept.

The port-level rules, including the first transfers after each reset, are in
the Resets section of Fennec-L2S interface.


Configuration ring
==================

The ring is a 47-bit packet bus on ``clk_ring`` (valid, write, 5-bit node
count, 8-bit address, 32-bit data). Every node registers the packet and
passes it on with the node count less one. The packet that arrives with a
count of zero is this slice's. A write updates the register, a read replaces
the data, and the packet is passed on in both cases. The inputs pass the
node-count compare, the address decode and the read multiplexer before the
packet register, so a packet leaves one ring cycle after it arrives.

The control register lives on ``clk_ring`` and is copied into ``clk_core`` by
a request and acknowledge loop that runs continuously. Each toggle passes
through a two-flop synchronizer, and the data is held stable while the toggles
differ. The status bits and counters live on ``clk_core`` and are copied into
shadows in the ring node by the same kind of loop in the other direction, so a
ring read never sees a counter that is changing. Each side's half of both
loops is also reset by the other domain's reset, synchronized into its own
domain. After a reset of either domain alone the loops restart together and a
full copy follows. A change of the core copy of the control register wakes the
entries that wait for a way.

The counter clear bit is a command. A control write with bit 1 set raises a
pending bit in the node, which a control write of 0 leaves alone. The next
copy that the loop launches carries the pending bit and drops it at that
edge, and the core clears the three counters once, in the cycle after it
takes a copy that carries a clear. A clear written just before a second
control write is therefore never lost, and the counters are not held at 0
by a bit that software must write back. The bit reads as 0.

One pass of either loop takes about four ring cycles. The bounds seen at the
ring port are given in the Register ring section of Fennec-L2S interface.


Clocks, resets and test
=======================

``clk_core`` has a period of 1,250 ps and ``clk_ring`` of 10 ns,
asynchronous to it. Both run at 10 ns in the ``shift`` mode. The only
crossings are the two copy loops and the reset levels that each loop half
takes from the other domain. The toggles pass two-flop synchronizers. The held
data buses are constrained to one core period, which is less than the time a
toggle takes through its synchronizer before the data is sampled.

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain. Every other flop has a synchronous reset or
none, because no ASAP7 scan flop has an asynchronous one. The handshake
outputs are gated by the synchronized reset after their flop, so they fall
with the reset pin. Each reset pin has a minimum pulse length, given in the
document Integration notes, so that the other domain's half of the copy loops
sees it.

In test mode ``test_mode`` passes the reset pins around the synchronizers.
The bypass is built from kit cells in ``l2s_reset_sync`` (an inverter, an AND2
and an AO21), so that the pin's branch stays a gate of its own and case
analysis on ``test_mode`` removes it in the ``func`` mode. A bypass merged
into one gate with the synchronizer's output would time the reset pin straight
to the gated handshake outputs against their output budget.

.. list-table::
   :header-rows: 1
   :widths: 15 40 45

   * - mode
     - case analysis
     - clocks
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``clk_core`` 1.25 ns, ``clk_ring`` 10 ns
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - both 10 ns

Full scan uses mux-D flops in 16 chains. Chains 0 to 14 hold the
``clk_core`` flops, spread evenly, and chain 15 holds the ``clk_ring`` flops,
so no chain crosses a domain and no lockup latch is needed. The four
reset-synchronizer flops keep their asynchronous reset and stay out of the
chains. The RTL ties ``scan_out`` low, and the layout flow swaps in the scan
flops and stitches the chains after the first global placement.

Each core chain takes a column of the placed flops. Inside it the flops behind
one clock gate stay together, in serpentine order by rows, and the groups
follow one another by height. Flops behind different gates are clocked up to a
buffer stage apart, so a link between two gated branches needs hold cells. In
route-7, stitched without regard to the gates, 3,293 of the 5,735 hold cells
were on scan inputs, against 660 of 2,781 in route-11 (Closure on the cell
list in the run records).

Clock gates are ICG cells behind ``l2s_clock_gate`` with ``scan_en`` on the
test enable. They gate the queue entry payloads, the memory FIFO data, the
write-back data and the counter snapshot.


Floorplan and clocking
======================

The outline is a rectangle of 1.6 to 1 at a starting utilization of 52%,
counting standard cells, taps and macros over the core. The planned core is
340 x 212 um (see Cells and area below), and the outline is fixed from the
synthesized cell area at RTL freeze.

The data flow runs from the north edge through the centre to the banks and
back, and from the banks to the south edge.

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - region
     - x (um)
     - contents
   * - west banks
     - 0 to 137
     - bank 0 in the north half, bank 2 in the south half
   * - centre
     - 137 to 203
     - crossbar port registers and input FIFO at the north edge, the two
       register-file groups, the age matrix, the memory interface at the
       south edge
   * - east banks
     - 203 to 340
     - bank 1 north, bank 3 south

Each bank's two data macros stand 84 um tall, one flush with the die edge and
one about 70 um further in, with their pins facing each other across the bank
channel. The tag macro, the queue entries and the bank pipeline sit in that
channel. The north and south bank rows are flush with the core's top and
bottom edges, which leaves a 44 um horizontal gap between them for the shared
buses and the ring node. The shared buses reach the centre through this gap
and over the inner data macros on M6, since the macros block only M1 to M4.

The shared buses' repeaters gather in two bands of rows along the edges of
the horizontal gap, just clear of the bank rows' halos. Rows are numbered
from the core's bottom row (row 0 at y = 2.16 um), and each band is taken
from the placed database: a row of the gap is a repeater row when it holds
more than three times the gap's median count of buffers outside the clock
tree, repeater rows up to three rows apart form one band, and the band takes
one more row at each end. No spare cell is placed in a band.

.. list-table::
   :header-rows: 1
   :widths: 20 26 26 28

   * - band
     - rows, 800 MHz
     - rows, 1 GHz grade
     - y (um)
   * - south bus band
     - 314 to 319
     - 314 to 319
     - 86.94 to 88.56
   * - north bus band
     - 461 to 466
     - 453 to 466
     - 126.63 (grade 124.47) to 128.25

The bank channels take all the width that the 66 um centre leaves, 69.2 um
each. Narrower channels of 60 um were placed and globally routed with the
centre widened to 84.6 um, with the register-file groups split apart, and
with the banks packed against the centre. None lowered the routing overflow
without losing setup slack or adding hold cells, because the logic gathers
around the age matrix and in the gap between the bank rows whatever the
centre's width. The outer halves of the channels stay nearly empty and are
kept as routing room for the pins of the tag and outer data macros (Closure
on the cell list in the run records).

The register files stand in two groups in the centre, the write buffer under
the request pins and the return buffer under the response pins. Each group is
two by two, each pair mirrored (N and FN) so that the pin edges face one
shared channel. Four of these macros abutted in a row would be 67 um wide in
a 66 um centre, with three of their four pin edges blocked. The macros keep
their poly direction, so only the orientations N, S, FN and FS are used.

The crossbar ports are on the north edge, the memory ports on the south edge
and the ring ports on the west edge in the horizontal gap. The test ports are
on the east edge. The north edge carries 608 signal pins and the south edge
564. At two M5 tracks a pin (0.096 um) they need 58 and 54 um, so they may
spread over the inner data macros, whose wires then run over the macros on
M5 and M7.

The pins are placed on every second track, on M5 on the north and south edges
and on M4 on the west and east edges. M5 tracks that would touch a supply
strap are skipped. The order below runs west to east on the north and south
edges and north to south on the west and east edges, and each bus runs from
bit 0 up. The floorplan check holds the layout to it.

.. list-table::
   :header-rows: 1
   :widths: 10 10 80

   * - edge
     - layer
     - pins in order
   * - north
     - M5
     - ``req_data``, ``req_mask``, ``req_tag``, ``req_addr``, ``req_opcode``,
       ``req_valid``, ``req_credit``, then ``clk_core`` on the first free
       track at or east of the centre, then ``rst_core_n``, ``resp_credit``,
       ``resp_valid``, ``resp_status``, ``resp_tag``, ``resp_data``
   * - south
     - M5
     - ``mem_req_data``, ``mem_req_id``, ``mem_req_addr``,
       ``mem_req_write``, ``mem_req_valid``, ``mem_req_ready`` ending at the
       centre, then ``mem_fill_ready``, ``mem_fill_valid``, ``mem_fill_id``,
       ``mem_fill_data``
   * - west
     - M4
     - ``clk_ring``, ``rst_ring_n``, ``ring_in_valid``, ``ring_in_write``,
       ``ring_in_node``, ``ring_in_addr``, ``ring_in_data``,
       ``ring_out_valid``, ``ring_out_write``, ``ring_out_node``,
       ``ring_out_addr``, ``ring_out_data``, centred on the horizontal gap
   * - east
     - M4
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, centred on the
       horizontal gap

``clk_core`` enters at the north centre. Its trunk runs down the centre and
branches through the horizontal gap to the four bank channels, where the
macros' clock pins join the register tree rather than a separate macro tree.
Each macro has a clock buffer of its own, fed from the tree two levels above
the nearest ungated register leaf, so the macro is clocked about one buffer
stage ahead of the flops that launch into it. This cut the hold cells of the
first routed layout from 8,894 to 5,766 (route-1 and route-2 in First routed
layouts).
``clk_ring`` has its own small tree at the ring node.

The tree of ``clk_core`` is built by the tree builder from the north-centre
pin with its skew bounded to 40 ps. A scripted trunk down the centre, with
branches through the horizontal gap to the bank channels, was built as well
and put the register regions 175 ps apart before balancing, which cost 2,479
more hold cells at global route for no gain in slack, so it was not kept
(Clock trunk in the run records).


Power grid
==========

The grid has M1 and M2 rails, M5 and M6 straps that also reach the macros' M4
pins, M7 straps, and an M8 and M9 mesh whose M9 straps are the block's supply
pins. The M7 straps and the mesh repeat every 10.8 um. The register files
draw about eight times the current density of a bank SRAM, so they have M5
straps of their own every 1.8 um, four or five pairs across each register
file (Static IR drop in the run records). No signal is routed above M7. The static drop limit of 2% of 0.63 V, 12.6 mV on
each rail, is taken at the block's own pins. The macros draw 68 mW (8 x 6 mW,
4 x 3 mW, 8 x 1 mW), about 108 mA at 0.63 V, and the standard cells add the
power of the workload run's activity. Sign-off adds the macros' own Liberty
power at that activity to these figures, and its IR drop counts both (see
Power figures under 1 GHz grade).


Sizes and margins
=================

Write buffer
------------

A write holds its write-buffer entry from the cycle after it arrives until its
last bank access completes. Such a write is either not yet admitted or in a
queue entry. The credits allow at most 8 requests that are not yet admitted,
and the queues hold 4 x ``QUEUE_DEPTH``. At most 8 + 4 x ``QUEUE_DEPTH``
writes hold entries, which is 40 at depth 8 and 56 at depth 12, below the 64
entries at every allowed depth, so the free list is never empty when a write
arrives.

Return slots
------------

A slot is held from admission until the response leaves. A hit holds it for 8
cycles (cycle 1 to cycle 9), so a stream of one hit a cycle keeps about 8
slots busy. At depth 12 the queues hold at most 48 requests, which leaves 16
of the 64 slots for completed responses that wait for a credit or for an older
response of their source. Admission waits for a free slot, so the slots limit
throughput only while responses are held back.

Memory FIFO
-----------

The memory FIFO has 4 entries ahead of the port's output register. Each entry
holds what one access pushes at T3: its write-back, its read, or both, with
the write-back sent first. An entry is freed when its last request moves into
the output register.

A grant is made only when the entries in use, the request accesses in flight
and the access being granted together need no more than the 4 entries. Every
request access counts while it is in flight, from the end of its grant cycle
to the end of its T3, whether or not it will push anything. Fills are not
counted, because they push nothing. The room flag is a register loaded from
the next cycle's entry count and in-flight count, so it is exact in every
cycle.

One grant a cycle leaves at most three accesses in flight (in T1, T2 and T3),
so an empty FIFO never delays a grant, and no access is ever turned back at
T3. While the memory side holds ``mem_req_ready`` low, grants stop once the
entries are used up, and they resume as the FIFO drains. Fills do not use the
FIFO and are taken regardless of it.

Credits
-------

The slice returns 8 request credits after each core reset, one for each
input FIFO entry. A request in cycle 0 is admitted in cycle 1 at the
earliest, and its credit pulse is on the port in cycle 3, so the crossbar can
spend it in cycle 4. The 8 credits sustain one request a cycle while the
crossbar's own part of the credit loop is 4 cycles or less. The slice counts
response credits from zero after a core reset in an 8-bit count, so it holds
at most 255.

Port budgets
------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - interface
     - outside
     - inside, after 38 ps uncertainty
     - clock
   * - crossbar request and response
     - 812 ps
     - 400 ps
     - ``clk_core``
   * - memory request and fill
     - 500 ps
     - 712 ps
     - ``clk_core``
   * - ring
     - 5 ns
     - 4,962 ps
     - ``clk_ring``
   * - scan, ``shift`` mode
     - 5 ns
     - 4,962 ps
     - both, 10 ns

Every port with a budget goes straight to or from a flop, with three
exceptions:

* the ring inputs pass the ring node's decode before its packet register,
  which the 5 ns budget leaves time for,
* ``mem_req_ready`` also advances the memory FIFO,
* the handshake outputs pass their reset gate after the flop.

Hit latency
-----------

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - cycle
     - step
   * - 0
     - request on the port, captured by the port registers
   * - 1
     - same-line compare and enqueue
   * - 2
     - select, issue register (T0)
   * - 3 to 5
     - bank T1 to T3
   * - 6
     - read-bus register writes the return slot (T4)
   * - 7
     - release choice, return-buffer read address
   * - 8
     - response register
   * - 9
     - response on the port

A read hit without contention takes 9 cycles against the specification's 12.
The three spare cycles are kept for repeater stages that placement may call
for on the long buses.

Cells and area
--------------

The specification's 50,000 cells are placed cells, without taps, fill and
decap, and about a third of them are in the queues and the age matrix. Every
timed macro input has a 50 ps hold check from a typical-only macro view, which
also binds at FF and may need three to five delay cells. From the macros' pin
lists there are 3,808 timed inputs (266 on each 256x256 macro, 264 on each
64x256 macro and 78 on each register file, whose write mask is tied high and
not timed). These delay cells count against the 50,000 and need room beside
each macro's pin edge.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - planned
     - basis
   * - placed cells
     - 50,000
     - the specification's estimate
   * - queues and age matrix
     - about 16,700
     - a third of the placed cells
   * - hold cells at macro inputs
     - about 11,400
     - three for each of 3,808 timed inputs
   * - synthesized cells
     - about 38,600
     - placed cells less hold cells
   * - standard-cell area
     - 7,000 um2
     - 0.14 um2 a placed cell
   * - macro area
     - 30,440 um2
     - 8 x 2,793 + 4 x 1,556 + 8 x 234 um2
   * - core area
     - 72,000 um2
     - (7,000 + 30,440) um2 at 52%
   * - core outline
     - 340 x 212 um
     - 1.6 to 1

With five delay cells an input the hold cells would be about 19,000, and the
synthesized cells would have to stay near 31,000. The hold figures rest on the
macros' typical-only timing views and are estimates.

Cell list
^^^^^^^^^

Synthesis and every repair may use all drives of the kit's LVT and RVT cells,
the fractional drives (``xp`` and ``x1p``) included. Three groups are barred,
each for a cause that a run of this block showed:

* ``DFFHQx4``, the negative-edge flops and the latches, which have no scan
  twin among the ``SDFH`` flops that the layout swaps in
* in synthesis, the scan flops themselves, which come only from that swap
* the ``HB`` delay cells outside hold repair, where one delay cell replaces
  several buffers at a macro input. Allowed in every repair (hb-1), they went
  in as 2,290 buffers and cost 23 ps of setup slack

The installed platform bars every fractional drive, for routing congestion in
general. Route-7 was built with that bar, and cells-1 is the same RTL and flow
with the fractional drives allowed. The bar had no cost to show in this block,
so it was lifted.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - route-7
     - cells-1
     - route-11
   * - synthesized cells
     - 37,034
     - 37,933
     - 37,705
   * - placed cells, routed
     - 50,447
     - 52,576
     - 51,144
   * - standard-cell area (um2)
     - 7,890
     - 7,381
     - 7,310
   * - die area at 52% (um2)
     - 74,660
     - 73,568
     - 73,545
   * - setup at SS, sign-off (ps)
     - +94.0
     - +114.5
     - +105.1
   * - hold at FF, sign-off (ps)
     - +9.0
     - +8.1
     - +10.0
   * - hold cells
     - 5,735
     - 5,001
     - 2,781
   * - global-route overflow, centre / all (tracks)
     - 66 / 87
     - 79 / 82
     - 98 / 99
   * - router markers
     - 0
     - 0
     - 0
   * - power at SS, workload run (mW)
     - 143.9
     - 143.6
     - 143.7

Route-11 adds the scan order by clock gate and the hold margins of 13 ps. In
cells-1 the fractional drives raised the count by about 2,100 cells: 900 more
from synthesis, which maps to more and smaller gates, and about 1,700 more
repair buffers and inverters, since a small drive needs a buffer sooner,
against 730 fewer hold cells. The overflow is counted in gcell edges after the repair
on global routes, and no edge was short of real tracks in any run. The
register-file pin channels showed no overflow in either run, and the router
left no marker at the macros' pin edges.

Synthesis maps to LVT and RVT at SS and takes the faster flavour only where a
path needs it, so about 11% of the routed cells are LVT (route-11). The clock
tree uses LVT buffers for their lower insertion delay, and hold repair uses
RVT delay cells. SLVT is not used. Setup is met by over 100 ps at SS without
it, and it would only add leakage. The specification allows up to 25% SLVT
cells.

First synthesis
^^^^^^^^^^^^^^^

At the first synthesis the placed count is estimated as the synthesized cells
plus three hold cells for each timed macro input (3 x 3,808 = 11,424), because
the hold fixes at the macros are made only after placement. ``QUEUE_DEPTH`` is
set within 6 to 12 to the value whose estimate is nearest 50,000, and the
first routed layout checks the estimate against its own counts. The figures
below come from the runs in the record Queue depth sizing and from route-3 in
First routed layouts.

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 18 40

   * - depth
     - synthesized cells
     - registers
     - estimate
     - placed cells
   * - 8
     - 36,405
     - 11,170
     - 47,829
     - 49,599, routed (route-3), with 4,946 hold cells
   * - 9
     - 38,289
     - 11,721
     - 49,713
     - about 52,170, projected, not routed
   * - 10
     - 39,876
     - 12,295
     - 51,300
     -

The depth-8 row is the netlist of the first routed layouts, synthesized before
the credits waited for the configuration copy. At the revision of the other
two rows depth 8 gives 36,374 cells (11,171 registers, estimate 47,798),
which changes no choice.

The estimate picks depth 9. The routed layout at depth 8 added only 4,946
hold cells in all, about 1.3 for each timed macro input instead of 3, because
the macros are clocked from two levels above the register leaves. The depth-9
figure is projected with the routed ratio at depth 8, placed over synthesized
cells (49,599 / 36,405 = 1.362, times 38,289). It is an estimate, since no
layout was routed at depth 9. Adding the 13,194 cells that placement, the
clock tree and hold repair added at depth 8 gives 51,483 instead. Either way
depth 9 lands further from 50,000 than the 49,599 measured at depth 8, so the
depth was corrected once, by the routed count, to 8, and stays 8.

With the cell list and scan order of route-11 the depth was checked again by
the routed count. Route-11 placed 51,144 cells at depth 8, 1,144 above
50,000. The same commit with ``QUEUE_DEPTH`` at 7 (depth7-1) synthesized
36,024 cells and placed 47,995, 2,005 below, so the depth stays 8.

The throughput target at depth 8 is the specification's 0.9 hits per cycle.
The reference model gives 0.9993 at that depth (Reference model, Throughput
model), and the testbench's workload run measures it on the RTL.


Late kit and ECO
================

After sign-off the routed database is frozen, and the kit's late release is
built from the installed one by ``eco/kit/update_kit.py`` (``make kit``,
under ``build/kit``). The release removes from every standard-cell Liberty
file, at SS, TT and FF and in the R, L and SL flavours, the cells that it
bans:

* every flop and latch of the SL flavour, which includes its scan flops and
  integrated clock gates (42 cells)
* the smallest drive of each AOI and OAI function in every flavour, and the
  only drive of a function that has one (28 cells a flavour)

It multiplies the wire capacitance of M1 to M4 by 1.10 and of M5 to M7 by
1.06, in the layer RC (``setRC.tcl``) and in the coupling and fringe columns
of the extraction rules (``rcx_patterns.rules``). Resistance, vias, M8 and M9
and the cells' layouts are unchanged. ``eco/kit/check_kit.py`` (``make
check-kit``) compares the release with the installed kit and fails on any
other difference.

The frozen layout is route-11, built by ``make layout`` at commit 12e418a and
signed off by signoff-6. Its cell list allows fractional drives, so it holds
12,048 instances of cells that the release bans, nearly all of them AOI and
OAI gates.

The ECO (``make eco``, under ``build/eco``) reads the frozen database with
the late kit and edits every banned instance:

* A cell whose function keeps an allowed drive takes the smallest allowed
  drive of the same function and flavour. Most keep their width (``xp33`` to
  ``xp5``), and AOI211, AOI221, AOI31 and OAI31 grow to their next drive.
* A function whose every drive is banned is rebuilt from allowed cells: an
  AOI as the NOR of an AND of each input group, an OAI as the NAND of an OR of
  each group, or as the AND-OR or OR-AND cell of the same groups with an
  inverter where that is narrower. The last gate is never wider than the
  banned cell, so it keeps the instance's name and place.
* An SL flop, latch or clock gate takes the same cell in the L flavour, which
  is the faster of the two flavours that the timing plan uses. The frozen
  layout has none.

The fill is removed, every cell that keeps its width or place is locked, and
only the new cells and the wider resizes are legalized. The nets whose pins
changed or moved are routed again by incremental global and detailed
routing, and an edited cell at a router marker gets a site of space on each
side and is routed again, for up to three rounds. The layout is then
extracted with the new rules, the routed repair takes setup and hold to the
routed margins (0 ps setup, 13 ps hold at FF) with the banned cells set not to
use, the fill goes back, and the same final checks as the layout's own run:
placement, wiring, antennas and router markers. A layout with no banned cell
and every slack above the margins is left as it is. The ECO writes its
database, DEF, netlist, SPEF and GDS, and lists every instance that it
resized, replaced, added, moved or removed and every net that it rerouted
(``eco_changes.rpt``) with their counts.

The ECO is signed off by ``signoff/fennec_l2s_eco.toml`` (``make
eco-signoff``), with the late kit's Liberty and extraction rules at every
corner and the same limits as the layout. Its frozen table keeps the ports,
pins, pin order, outline, placement and clock tree of the signed-off layout,
so no macro, pin or unedited cell can move. The cells that moved to take a
wider drive are excepted by name in ``signoff/fennec_l2s_eco.moved.toml``,
which ``eco/moved_cells.py`` writes from the ECO's change list (``make
eco-moved``) and which ``make check-eco`` holds to the ECO. Logic is left out,
because a rebuild is new structure rather than a size or a buffer, and the
equivalence check proves the function against the frozen netlist. That
netlist holds banned cells, so the sign-off also reads their installed views
alone (``eco/removed_views.py``). ``eco/check_banned.py`` (``make
check-eco``) counts banned instances in the ECO's netlist and DEF, and
``eco/check_unchanged.py`` compares its outline, pins and macros with the
frozen layout.


1 GHz grade
===========

A chip built with 16 Gb/s GDDR6 devices fills 32 bytes a cycle on each 16-pin
channel at 1,000 MHz, so its slices run at that clock. The 1 GHz grade,
``fennec_l2s_1g``, is a second level beside the 800 MHz block, which stays as
released. It has the same top module, RTL (frozen at f77b7b9),
``QUEUE_DEPTH`` of 8, clocks, modes and ports. It is built on the late kit
from synthesis on, so it needs no ECO: ``make layout-1g`` writes it to
``build/flow_1g`` with the settings of ``flow/grade_1g.tcl``, and
``signoff/fennec_l2s_1g.toml`` signs it off with the late kit's Liberty and
extraction rules at every corner.

Clocking and budgets
--------------------

The grade keeps the 800 MHz block's shares of the period and its
uncertainties. The SDC files of the grade
(``constraints/fennec_l2s_1g_func.sdc`` and ``fennec_l2s_1g_shift.sdc``)
derive every port budget from the core period, which each file sets once.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - 800 MHz block
     - 1 GHz grade
   * - ``clk_core`` at SS, 0.63 V, 100 C, 5% OCV
     - 1,250 ps
     - 1,000 ps
   * - setup and hold uncertainty
     - 38 ps and 10 ps
     - 38 ps and 10 ps
   * - ``clk_ring``, asynchronous
     - 10 ns
     - 10 ns
   * - scan shift, both clocks
     - 10 ns
     - 10 ns
   * - crossbar ports outside the block (65%)
     - 812 ps
     - 650 ps
   * - memory-side ports and functional scan ports (40%)
     - 500 ps
     - 400 ps
   * - ring ports
     - 5 ns
     - 5 ns
   * - crossings and asynchronous resets
     - 1.25 ns
     - 1.0 ns

Every port delay counts from the mean clock arrival, with a minimum input
delay of 0. The crossbar's wire does not shrink with the period, so 650 ps on
the crossbar ports is a requirement on chip integration (Fennec-L2S
integration notes, section Crossbar port). The block's own floor on those
inputs is set by the hold cells that the minimum input delay of 0 needs, the
capture flop's setup time at the slew of the delay cell that drives it, and
the capture clock's lead on the mean arrival. The worst crossbar input
(``req_data[215]`` on 1g-6) runs through two hold cells and a delay cell into
its port register and keeps +30.3 ps (1g-so-2), so the block takes up to
about 680 ps outside.

Path classes
------------

The period is 250 ps shorter than the 800 MHz block's, and the late kit's
wire capacitance and banned cells make every path slower. Each class of path
has a budget, taken as the setup slack that it must keep at placement. A
register-to-register class needs 10 ps there, because the built clock tree
gave those classes slack back from placement to the final layout on the
first trial (1g-1). A port class needs the most that it lost from placement
to the final layout on the trials, plus 10 ps, because hold repair pads the
port inputs after placement and the port's capture clock moves from the
ideal edge to the tree's. ``make path-classes`` (``path-classes-1g``) prints
each class's worst path at placement and on the final layout, and with
``CLASS_SPEF`` on another extraction.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - class
     - budget at placement (ps)
     - 1g-1 placement / final (ps)
     - 1g-6 placement (ps)
     - 1g-6 final (ps)
   * - room flag
     - +10
     - +83.9 / +116.7
     - +67.2
     - +105.4
   * - select loop
     - +10
     - +112.1 / +108.7
     - +71.6
     - +92.9
   * - crossbar inputs
     - +105
     - +120.7 / +27.9
     - +123.7
     - +30.3
   * - crossbar outputs
     - +26
     - +82.0 / +66.3
     - +56.9
     - +45.8
   * - memory-side inputs
     - +70
     - +141.2 / +83.3
     - +141.3
     - +118.9
   * - memory-side outputs
     - +90
     - +164.7 / +191.9
     - +165.8
     - +85.5
   * - bank data into the return buffer
     - +10
     - +218.6 / +167.8
     - +146.0
     - +169.4
   * - from and to the macros
     - +10
     - +80.0 / +97.0
     - +54.5
     - +93.7

The final figures of 1g-1 are on sign-off's extraction, and those of 1g-6 on
OpenROAD's extraction of the final DEF, which is the same, at SS, with the
constraints read on the parasitics (1g-1's port classes were read with the
constraints read first, which moves them by a few ps). The memory-side
outputs' budget is what they lost on 1g-6, where the worst one starts at the
core reset synchronizer and crosses its tree, which placement does not see.
Every class met its budget at placement, and the worst class on the final
layout, the crossbar inputs at +30.3 ps, is sign-off's worst setup path
(1g-so-2).

The 800 MHz block's worst path, from a queue's valid bits to the memory
interface's room flag, had -152 ps at 1,000 ps on the installed kit with its
1,250 ps netlist. Synthesized at 1,000 ps on the late kit, the same cone
meets its budget with the margin above, since synthesis maps it for the
shorter period and the setup repair takes its cells to SLVT where the slack
is short. No class needs the RTL change that the plan kept in reserve, so the
RTL stays as released.

Flavours
--------

Synthesis maps to LVT and RVT at SS, as for the 800 MHz block. Setup repair
in the layout may change a cell to its SLVT twin, and does so only on the
paths that miss the period, so SLVT cells stand on the cones that need them.
The late kit has no SLVT flop, latch or clock gate, so every register and
clock gate is LVT or RVT. The clock tree uses LVT buffers, and hold repair
uses RVT delay cells. The specification allows up to 25% SLVT cells, which
``make checks-1g`` counts.

Of the 49,693 placed cells of 1g-6, 11.5% are LVT, 84.7% RVT and 3.7% SLVT
(``make checks-1g``). The table counts the cells on the worst path to each of
a class's 200 worst endpoints on the final layout. The room flag's cone and
the crossbar outputs take the largest SLVT shares, and the crossbar inputs
none, since their paths are the port's hold and delay cells.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - class, 1g-6
     - cells
     - LVT
     - RVT
     - SLVT
   * - room flag
     - 19
     - 9
     - 1
     - 9
   * - select loop
     - 624
     - 238
     - 302
     - 84
   * - crossbar inputs
     - 424
     - 3
     - 421
     - 0
   * - crossbar outputs
     - 412
     - 123
     - 57
     - 232
   * - memory-side inputs
     - 458
     - 34
     - 408
     - 16
   * - bank data into the return buffer
     - 1,063
     - 121
     - 879
     - 63
   * - from the macros
     - 681
     - 221
     - 365
     - 95

On 1g-so-2 leakage is 2.82 mW at SS against 2.72 mW on signoff-6 (route-11,
no SLVT), and hold at FF is +9.3 ps against +10.0 ps.

Floorplan
---------

The grade keeps release 1.0's outline (341.77 x 215.19 um), every signal
pin's place, layer and order, and the M9 supply straps, which are the block's
supply pins, so that the chip can place either grade in the same spot. The
flow fixes release 1.0's core (``core_size``) in place of the 52% rule, and
the utilization follows from the netlist. The macros stand where they stood
in release 1.0. Every path class that starts or ends at a macro met its
budget at placement with that arrangement, so no macro was moved. The frozen
check of the grade's sign-off holds outline, pins and pin order to route-11,
and ``make checks-1g`` holds the die, core, pins and M9 straps to route-11's
DEF.

Power grid
----------

The grade's macros draw 1.25 times the current of the 800 MHz block's (7.5,
3.75 and 1.25 mW a macro, the same energy per access), so the released grid
would drop about 2.1% (G-1 in the design review). With the released grid the
grade's first layout dropped 1.998% on VDD and 2.061% on VSS, worst at the
register file ``u_return_buffer.u_rf0``. The four inner register files stand
back to back in one block at the centre, and only one VSS strap of the M7
grid, which repeats every 10.8 um a net, crossed it, so their current ran
sideways on the M6 straps to reach M7.

The grade's register files therefore get M7 straps of their own: two pairs
across each file, 0.544 um wide, 4.0 um apart and starting 1.4 um inside the
file (``file_m7_pitch`` and ``file_m7_offset``). They replace the core M7
straps over the files and join the core M6 and M8 straps. M5, M6, M8, M9, the
rails and the supply pins are those of the 800 MHz block. The drop fell to
1.195% on VDD and 1.160% on VSS at the grade's current (about 0.96% and 0.93%
at the 800 MHz current), and the straps cost 0.4% of the M7 tracks, over the
register files only (Power grid of the 1 GHz grade in the run records).

Power figures
-------------

Sign-off's power figure of either grade is the workload run's power at SS
with extracted parasitics. For each macro it adds the specification's figure
for the macro (6.0, 3.0 and 1.0 mW at 800 MHz, 7.5, 3.75 and 1.25 mW in the
grade) to the macro's own Liberty power at the workload's activity. The
macros' share of the 800 MHz block's 143.7 mW (signoff-6) is therefore 131.2
mW, 68 mW of specification figures and 63.2 mW from the Liberty views, and of
the grade's 179.5 mW (1g-so-2) it is 163.3 mW, 85 mW and 78.3 mW. The IR drop
is computed from the same power of each instance, so it includes both parts
too.


Revision B0: queue demand marks
===============================

Releases 1.0 and 1.1 are revision A0. Revision B0 adds ring register 5,
which keeps for each bank the largest demand on its queue since the last
clear, so that a derivative's ``QUEUE_DEPTH`` can be chosen from measured
traffic. Demand is the bank's valid queue entries plus its requests in the
input FIFO. The valid entries alone stop at the depth, because a full queue
stalls the FIFO's head, so they could never show that a deeper queue was
needed. Register 5 and its timing are given in the Register ring section of
Fennec-L2S interface. Ports, clocks, modes, macros, limits and targets do not
change. B0 is carried into both released layouts, eco-3 and 1g-6, by a
functional ECO on their routed databases.

Units
-----

Each bank has a 5-bit demand counter in ``l2s_req_in``, beside the input
FIFO. It rises at the edge that takes one of the bank's requests out of the
port register and falls at the edge at which the bank's third pipeline stage
completes an entry (``s3_valid`` and ``s3_complete``), so admission from the
FIFO into a queue leaves it unchanged. The queues' valid bits, which start
route-11's and eco-3's worst path, get no new load. The counter is an ungated
flop with an enable.

``l2s_counters`` keeps the four 5-bit marks. Each is compared with its demand
counter at every edge and loaded with the larger value while counter enable
is 1, and the clear command and a core reset set it to 0, with the counters.
The marks are ungated flops with an enable, because the snapshot's gate
opens only once a copy and would miss a burst shorter than one copy. The
snapshot register grows from 98 to 118 bits, {marks, fill error, init done,
conflict, miss, hit}, on its existing clock gate, and the ring node's shadow
grows by the same 20 bits. The read multiplexer in front of the packet
register gains register 5, which returns {12'b0, bank 3, bank 2, bank 1,
bank 0}.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 34

   * - part
     - flops
     - clock
     - place
   * - demand counters, 4 x 5 bits
     - 20
     - ``clk_core``
     - beside the input FIFO
   * - marks, 4 x 5 bits
     - 20
     - ``clk_core``
     - counters unit
   * - snapshot, bits 98 to 117
     - 20
     - snapshot gate
     - counters unit
   * - shadow, bits 98 to 117
     - 20
     - ``clk_ring``
     - ring node

The 80 flops with their increment, compare and multiplexer logic, the taps
and the repair are expected to take 400 to 700 placed cells, about 1% of the
block. The gates of the old read multiplexer of bits 0 to 19, about a
hundred, drive nothing once those bits take their new cone and are removed.

Timing and path classes
-----------------------

The demand counters take the port register's valid and bank bits and each
bank's completion flops. Those flops already drive the queues and the select
loop, so the ECO buffers the new taps off those nets. The wires from the
counters to the marks get a full cycle, and a mark's compare and load is a
5-bit compare at the end of it. The snapshot's new bits are held data of the
existing crossing and are bounded like the rest of the bus, by one core
period. The read multiplexer's new input is a ring path of 10 ns.

Each new class keeps at least +10 ps of setup at the ECO's placement and a
hold margin before sign-off. The room flag, select loop and crossbar input
classes, which bind A0, may lose at most 5 ps against A0 at sign-off. The
classes are measured by ``make b0-path-classes`` before and after the ECO
of each grade.

.. list-table::
   :header-rows: 1
   :widths: 34 40 26

   * - class
     - from, to
     - budget
   * - demand counters
     - port register and completion flops to the demand counters
     - +10 ps at placement
   * - marks
     - demand counters and control copy to the marks
     - +10 ps at placement
   * - snapshot bits
     - marks to the snapshot register
     - +10 ps at placement
   * - shadow and read multiplexer
     - snapshot bits to the shadow, shadow to the packet register
     - +10 ps at placement
   * - room flag, select loop, crossbar inputs
     - as in A0
     - at most 5 ps below A0 at sign-off

Scan
----

Every new flop is a scan flop of the type that the layout uses (``SDFH``).
The demand counters, marks and snapshot bits join the nearest of chains 0 to
14, and the shadow bits chain 15, each inserted between two neighbours of
the same clock-gate group (the ungated core clock, the snapshot gate or the
ring clock), so no chain crosses a domain or changes the order of its gated
groups. The scan shift simulation runs through all 16 chains of each B0
netlist.

Spare cells
-----------

Each B0 layout carries groups of spare cells for later metal-only changes.
A group holds the twelve cells below and one tie-low cell
(``TIELOx1_ASAP7_75t_L``), whose output holds every input of the group,
including the flops' clock, data, scan input and scan enable. Outputs are
left open, so the spare flops are in no chain and no clock tree until an ECO
uses them. Every spare is an LVT cell that the late kit allows, and the flops
are the design's register type. The types are listed in
``eco/b0/spares.txt``.

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - type
     - cell
     - name in group 12
   * - inverters
     - ``INVx1``, ``INVx2``
     - ``spare_g12_inv1``, ``spare_g12_inv2``
   * - buffers
     - ``BUFx2``, ``BUFx4``
     - ``spare_g12_buf2``, ``spare_g12_buf4``
   * - gates
     - ``NAND2xp5``, ``NOR2xp33``, ``AOI21xp5``, ``OAI21xp5``,
       ``AOI22xp5``, ``XOR2xp5``
     - ``spare_g12_nand2`` and so on
   * - scan flops
     - two ``SDFHx1``
     - ``spare_g12_flop1``, ``spare_g12_flop2``
   * - tie
     - ``TIELOx1``, on net ``spare_g12_tie_net``
     - ``spare_g12_tie``

No point of the placed rows may lie more than 25 um from the centre of a
group (the mean of its cells' centres), and no point of a doubled region
more than 25/sqrt(2) = 17.7 um. The doubled regions are found on the placed
database from the cells of their units, each spanning the 5th to 95th
percentile of its cells' places in x and y.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - doubled region
     - cells
   * - counters and ring node
     - ``u_counters``, ``u_ring_node``
   * - input FIFO and admission
     - ``u_req_in``, without the port registers
   * - age matrix and select
     - ``u_select``
   * - return buffer control
     - ``u_return_buffer``, without its macros and the data registers
       ``resp_data`` and ``t4_data``

Group centres are planned at least 3 um from the macros' halos, the
pin-edge keep-outs and the bus repeater bands (Floorplan and clocking), and
no spare cell may lie inside them. The rest of the horizontal gap and the
centre column is open to groups. The number of groups follows from a greedy
covering of the rows sampled on a 2 um grid, planned 2 um inside each
radius, which leaves room for the cells' moves in legalisation. The first
group is planned beside the core reset synchronizer's select gate (1.0 and
0.9 um from it), because revision B1 buffers B0's reset tap off that gate.
The covering gives 68 groups (884 cells, 1.51% of the placed cells) at 800
MHz and 66 groups (858 cells, 1.71%) in the 1 GHz grade. Spares go into free sites with every
other cell locked, and the pin-edge strips and bands are held by hard
blockages while the legaliser runs.

The spares enter each layout in a stage of their own
(``eco/b0_spares.tcl``), after the ECO's routed repair and before fill. The
ECO writes its database before the stage (``repaired.odb``), and that
database equals the layout of the ECO without spares at the same point. The
stage routes the tie nets incrementally on the ECO's signal layers.

``make b0-spares-check`` and ``b0-spares-check-1g`` read each final DEF
and fail on a point over its bound (sampled on a 1 um grid), an incomplete
group, a cell of another type, flavour or a banned drive, a spare input off
its group's tie net, a connected output, or a spare in a halo, keep-out or
band. The frozen exceptions list the spare flops, which the clock-tree
comparison counts as added although their clocks are tied, and the goal on
cells added is the marks' 400 to 700 plus the layout's spare count.

Each B0 base of release 1.3 has a committed digest of every instance's
master, place and orientation, fill included (``eco/b0/base_800.digest.gz``
and ``eco/b0/base_1g.digest.gz``, written by ``make b0-digest``). B1 starts
from a rebuilt B0 layout only if ``make b0-digest-compare`` (or
``b0-digest-compare-1g``) finds it equal to the digest. The comparison stops
at the first differing instance.

Source and layouts
------------------

A0's RTL, testbench and scripts stay as released, so that ``make layout``,
``make eco`` and ``make layout-1g`` rebuild route-11, eco-3 and 1g-6 from the
same checkout and A0's sign-off still runs. B0's changes are the patches
``eco/b0/rtl.patch`` and ``eco/b0/tb.patch``, which ``make b0-sources``
applies to copies of ``rtl/`` and ``tb/`` under ``build/b0/src``. The design
files ``design_b0.json`` and ``design_1g_b0.json`` name those copies.

The ECO synthesizes the B0 RTL with the late kit's cells and bans at each
grade's period, copies the fan-in cones of the new and changed registers into
the start database under the registers' synthesized names, and removes the
gates that no longer drive anything. New cells go to free sites next to their
fan-in and fan-out while every start cell is locked. New flops hang on the
nearest existing leaf clock net of their gating group, so no clock gate or
tree buffer is added, and are stitched into chains as above. The ECO repairs
setup and hold on the late kit's parasitics and routes incrementally. It
reports the cells that it added, removed, resized and moved and the nets that
it rerouted. Macros, pins, outline, supply straps and every start cell stay
where they were, and the B0 layouts keep A0's LEF.

.. list-table::
   :header-rows: 1
   :widths: 22 22 28 28

   * - level
     - start
     - configuration
     - limits
   * - ``fennec_l2s_b0``
     - eco-3
     - ``signoff/fennec_l2s_b0.toml``
     - the 800 MHz block's
   * - ``fennec_l2s_1g_b0``
     - 1g-6
     - ``signoff/fennec_l2s_1g_b0.toml``
     - the 1 GHz grade's

Each B0 configuration has a frozen table that keeps the ports, pins, pin
order, outline, placement and clock tree of its start, with the new sinks
and the removed gates listed as exceptions, and goals of its own on the
change's figures. Its equivalence checks prove the B0 netlist against the B0
RTL and against its synthesized netlist.


Revision B1: error clear and metal-only ECO
===========================================

Revision B1 adds control bit 3, the error clear (Fennec-L2S interface,
section Error clear), and is the first change made with B0's spare cells. It
changes metal alone: every cell of the B0 base, fill included, keeps its
master, place and orientation, and the change is wired on M1 to M4 with
their vias. No port, register address, clock, mode, macro, limit or target
changes.

The command needs three flops and a few gates. The ring node holds the
command (``u_ring_node.error_clear``) until a configuration copy is launched,
the copy carries it in a flop of its own (``u_ring_node.cfg_error_clear``),
which keeps its value from the launch to the acknowledge as the rest of the
copy does, and the core takes it into ``u_counters.copy_error_clear``. The
plan's first estimate of two flops left out the carried bit, without which
the core would sample a command that can change while the copy is on its
way. The error bit ``u_counters.fill_error_seen`` takes the new next state.

B1's RTL and bench changes are the patches ``eco/b1/rtl.patch`` and
``eco/b1/tb.patch``, applied after B0's to copies under ``build/b1/src``
(``make b1-sources``); ``design_b1.json`` and ``design_1g_b1.json`` name the
copies.

The ECO (``make b1-eco``, ``b1-eco-1g``) runs on each B0 base with spares:

1. The rebuilt base is compared with its committed digest, and the ECO stops
   on any difference.
2. The B1 RTL is synthesized with the late kit at the grade's period. The
   registers whose next state changed, and the new ones, are found by
   simulating the B0 and B1 netlists over the same random register and port
   values, 16,384 samples in blocks in which each bus is mostly 0, mostly 1
   or even (``eco/b1_patch.py``). Both grades find the three new registers
   and ``fill_error_seen``.
3. Each changed or new register's data is written in nets of the base: the
   B1 cone is cut at the first nets whose values equal a base net's or its
   complement. Of equal base nets the ECO takes one wired on M1 to M4
   alone, then one whose driver is above the weakest drives (xp33, xp25,
   xp2), then the one driven nearest the register's unit. A net that only
   matches nets wired higher is rebuilt up to two gates further down.
4. The patch is synthesized onto the spare types alone, and each gate and
   new flop takes the unused spare of its type nearest its connections. A
   new flop hangs on the nearest leaf clock net of its domain and clock-gate
   group, takes its scan enable from the nearest ``scan_en`` net, and is
   spliced into the nearest scan link of that group, each of these nets
   wired on M1 to M4 alone and no link at a synchronizer's first stage. Its
   output net takes the register's name. Pins move between nets only, and
   old gates that then drive nothing stay.
5. A spare buffer from the group beside the core reset synchronizer's select
   gate drives B0's reset tap (``b0_tap_14``), so that the tap's wire no
   longer loads the gate.
6. The touched nets lose their wiring and are routed on M1 to M4 in a
   session of their own, opened from the patched DEF with every other net's
   wiring held as special wiring (``eco/b1_route.tcl``), and their wiring is
   spliced into the patched DEF (``eco/b1_splice.py``).
7. Timing is repaired with spare buffers and wiring only, in a hold round on
   the routed layout (``eco/b1_hold.tcl``): with the fast corner alone loaded
   and the constraints read on the layout's extraction, as the path classes
   are taken, every endpoint whose hold slack lies below the base's worst
   gets the nearest unused spare buffer of the smallest type in front of its
   pin. The nets so touched are routed and spliced as in step 6, and the
   layout is finished again. The 800 MHz layout has no such endpoint and is
   left as the first round made it. In the grade the port budgets'
   reference register changed with the new core sink, so every port path's
   hold moved by 0.5 ps, and one input path,
   ``req_data[135]`` to ``u_req_in.port_data[135]``, fell below the base's
   worst: the round put one spare buffer in front of it.

The budgets are taken on the path classes of the base and of the B1 layout
(``make b1-path-classes``, ``b1-path-classes-1g``): every class keeps its
setup slack within 5 ps, no class falls below the base's worst hold slack
and the class at that margin loses nothing, and the paths through the used
spares keep +10 ps of setup and no less hold than the base's worst.

.. list-table::
   :header-rows: 1
   :widths: 22 22 28 28

   * - level
     - start
     - configuration
     - limits
   * - ``fennec_l2s_b1``
     - the 800 MHz B0 base with spares
     - ``signoff/fennec_l2s_b1.toml``
     - the 800 MHz block's
   * - ``fennec_l2s_1g_b1``
     - the grade's B0 base with spares
     - ``signoff/fennec_l2s_1g_b1.toml``
     - the 1 GHz grade's

Each B1 configuration has a frozen table that keeps the ports, pins, pin
order, outline, base layers and clock tree of its base, and the wiring of M5
to M9 with V4 to V8. Its generated exceptions
(``signoff/fennec_l2s_b1.frozen.toml``, ``fennec_l2s_1g_b1.frozen.toml``,
``make b1-frozen``) name the used spare flops, whose clock pins leave their
tie cells, and each touched net that had been wired above M4. Its goals are 0
cells added, removed, moved and resized. equiv proves the layout against the
B1 netlist, pairing the new registers by their output nets. rtl reads such a
net as a register's true output while the spare flop drives its inverted one,
so the three new registers are listed as retimed and compared by rtl's random
runs, and ``make b1-equivalence`` proves the B1 netlist against the B1 RTL.


Revision C0: release order and configuration wake
=================================================

Releases 1.0 to 1.3 carry revisions A0, B0 and B1. Revision C0 changes two
rules of the RTL and keeps B1's error clear. The return buffer serves the
slots that may leave in round robin (section Return buffer), so that a
response that may leave waits for at most 63 others (Fennec-L2S interface,
section Responses), and the configuration wake is held for a second cycle
(section Ordering, replay and locks). No port, register address, clock, mode,
macro, limit or target changes.

The round robin needs a 6-bit start register in the return buffer
(``u_return_buffer.leave_start``), and the wake one more flop in the counters
unit (``u_counters.config_changed``), which remembers a change of the copy
for the second cycle. C0's RTL and bench changes are the patches
``eco/c0/rtl.patch`` and ``eco/c0/tb.patch``, applied after B0's and B1's to
copies under ``build/c0/src`` (``make c0-sources``); ``design_c0.json`` and
``design_1g_c0.json`` name the copies.

C0 is laid out by a new run of each grade, not by an ECO of the B1 layouts.
The start register and its search sit in front of the release encoder, whose
path into the release bits holds little slack in B1, and that path also
feeds the 64 release bits, the free bits and the response's fields. Put in
front of B1's encoder by an ECO, the round robin left the 800 MHz layout
220 ps short (c0-eco-1), and rebuilding the encoder and everything it drives
from the C0 netlist (about 2,950 cells) overflowed the routes beside the
return buffer (c0-eco-3).
A base-layer revision changes every mask in any case.

Each grade is synthesized from the C0 RTL on the late kit and laid out by the
flow's own stages in release 1.0's outline, pins and supply straps, as the 1
GHz grade is built (section 1 GHz grade). The 800 MHz layout takes the late
kit's LVT and RVT cells and release 1.0's core size from ``flow/c0_800.tcl``,
and picks the port reference register on the routed extraction as the grade
does. The grade takes ``flow/grade_1g.tcl``. A stage of its own
(``flow/spares.tcl``) adds B0's spare groups to the routed database before
fill, with the same types, covering and keep-outs (section Spare cells), so
that C0 keeps room for a metal-only change. The stage runs after the routed
repair, as B0's does, and keeps the routed database before it. The stages up
to routing run in
``build/c0_route`` and ``build/c0_route_1g``, and the spare stage and the
finishing stage in ``build/flow_c0`` and ``build/flow_c0_1g`` (``make
layout-c0``, ``layout-c0-1g``).

.. list-table::
   :header-rows: 1
   :widths: 22 22 28 28

   * - level
     - start
     - configuration
     - limits
   * - ``fennec_l2s_c0``
     - synthesis of the C0 RTL
     - ``signoff/fennec_l2s_c0.toml``
     - the 800 MHz block's
   * - ``fennec_l2s_1g_c0``
     - synthesis of the C0 RTL
     - ``signoff/fennec_l2s_1g_c0.toml``
     - the 1 GHz grade's

Each C0 configuration has a frozen table that keeps the ports, pins, pin
order and outline of route-11, as the grade's does, and lists the carried
error clear as a qualified crossing, as B1's does. The own checks (``make
c0-own-checks``, ``c0-own-checks-1g``) add no banned cell, route-11's
outline, pins and macro places, scan shift through every chain, the
floorplan and cell rules with the SLVT share, the LEF against A0's and the
spare groups.

Protocol model check
====================

The message protocol (credits, requests, responses, memory requests and
fills) and the bank pipeline with its tables (queue entries, dependency
vectors, locks, age order, return slots) are model-checked in Murphi at the
smallest size at which requests collide. The models are in ``model/murphi``
and are run by ``make model``, outside CI. Their findings, the decisions their
writer had to take and what each model leaves out are listed in the document
Protocol models, and each counterexample becomes a testbench case.


Verification
============

The reference model in ``model/`` (Python) gives the responses of a request
sequence and the hits per cycle against ``QUEUE_DEPTH`` for uniformly random
banks, with one request offered each cycle and response credits never short.
The specification's figures are 0.85 hits per cycle at depth 6, 0.9 at 8 and
0.95 at 12.

The self-checking testbench drives the slice through a crossbar model with
credits and a memory model with variable latency, and checks every response,
memory request and register read against its own scoreboard. Each run ends
with ``BENCH PASS`` or ``BENCH FAIL``. The runs are named by their plusargs.
The DR numbers are the findings of Fennec-L2S design review.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - run
     - covers
   * - ``+test=basic``
     - hits and misses with clean and dirty victims, flush, reserved opcode,
       then one slice's share of a linear stream of chip addresses, mapped
       to slice-local addresses as the crossbar does: every line of 64 KB
       kept, the requests even over all banks and sets (DR-12)
   * - ``+test=hazard``
     - same-line triples with the spacing swept so that admission meets
       completion (DR-2), back-to-back streams to one bank with exactly one
       response a request (DR-1)
   * - ``+test=order``
     - one source sending with every spacing from 1 to 12 cycles (DR-3),
       several sources interleaved
   * - ``+test=locked``
     - sets with every way locked, way mask written to 0 and to single ways in
       mid-traffic with misses (DR-7), then the in-order issue bit set while
       an entry waits for a way locked by a younger entry's miss, and toggled
       in random traffic with misses (DR-13)
   * - ``+test=core_reset``
     - core reset alone in mid-traffic with reads outstanding, the crossbar and
       memory models reset with it, a request in the first cycle that a credit
       allows, reset asserted in mid-cycle with a fill and a credit pending,
       misses that reuse ids after it (DR-4, DR-5, DR-10), then core resets
       with the crossbar model's port released from 4 cycles before to 8
       after the slice, the model sending its response credits only after
       its first request credit, every request answered and every credit
       kept (DR-11)
   * - ``+test=ring``
     - control writes followed by a ring reset alone and by a core reset
       alone, checking the ring read-back and the core's behaviour (DR-6),
       a packet in the first ring cycle after the reset, ring reads during
       traffic, then a counter clear followed in the next ring cycle by a
       second control write at eight phases of the copy loop, and clears in
       traffic (DR-14)
   * - ``+test=stray_fill``
     - a fill for an id that no entry waits for, the sticky error bit, traffic
       continuing (DR-5)
   * - ``+test=latency``
     - one read hit on an idle, warm slice, printing
       ``FIGURE hit_latency_cycles``
   * - ``+test=workload``
     - sustained reads that hit, on uniformly random banks, one request
       offered each cycle and response credits never short, printing
       ``FIGURE hits_per_cycle`` over the measured window, and the activity
       for power
   * - ``+test=random +seed=1``, ``+test=random +seed=2``
     - mixed opcodes on a small set of lines and sets, short credits,
       variable memory latency

The second part of ``basic``, ``locked``, ``core_reset`` and ``ring`` also
runs alone, as ``+test=interleave``, ``+test=in_order``, ``+test=reset_skew``
and ``+test=clear``. With ``+xbar_eager=1`` the crossbar model sends its
response credits as soon as its own port leaves reset, against the rule of
the interface, and the reset-skew sequence then fails on lost credits. With
``+interleave_unmapped=1`` the interleave sequence forwards the chip address
unchanged and prints how little of the slice is used, without checking.

Revision B0's bench is the released bench with ``eco/b0/tb.patch``. Its ring
run expects register 5 to read 0x100 after the eight misses to bank 1 and
addresses 6 to 255 to read 0, every run bounds each bank's mark by the
requests sent and not yet answered, and ``+test=marks`` runs eleven
sequences, each also alone:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - sequence
     - covers
   * - ``marks_burst``
     - misses to each bank in turn with fills held back, reading 8 plus the
       bank's requests in the input FIFO in that bank's field and 0 in the
       others (B-3)
   * - ``marks_short``
     - eight hits to one bank in eight cycles, shorter than one copy (B-4)
   * - ``marks_clear``
     - a clear in traffic at four phases of the copy loop, with reads 1 and 3
       ring cycles after the clear packet (old marks) and 32 after (new)
   * - ``marks_enable``
     - demand while counter enable is 0 left out, a burst held across the
       change to 1 recorded, and the bit toggled in random traffic
   * - ``marks_core_reset``
     - reads while ``rst_core_n`` is low and in the first ring cycle after its
       release (the last copy), 32 ring cycles later (0), and a new burst
   * - ``marks_ring_reset``
     - a ring reset with misses held and counting off, the read at the first
       edge that takes packets (0), 32 ring cycles later (the kept marks with
       counting on again)
   * - ``write_buffer_held``
     - 28 write misses over the four banks, sent back to back with every
       fill held, so that 28 write-buffer entries are in use at once. Bank 1
       then completes while the others still hold their entries, and eight
       new writes take the entries that it released. Every line is read back
       and flushed afterwards
   * - ``queue_dependency``
     - in each bank, a read miss in each queue entry from 0 to 6 in turn,
       behind held misses in the entries below, followed by a write of its
       line. The write must wait, so exactly one memory read a miss leaves
       while the fills are held
   * - ``hit_rate``
     - 384 hits to the banks in turn, one offered each cycle with response
       credits never short, which must reach at least 0.9 responses a cycle
   * - ``return_slots``
     - response credits held back until the slice holds none, then hits to
       the banks in turn. Exactly 64 requests must leave the input FIFO, one
       a cycle, and then no more
   * - ``wake_pairs``
     - waiters for a way in two banks, placed at chosen queue entries by held
       misses, woken in the same cycle by widening the way mask. Only the
       older may be granted in that cycle, so both banks send their reads

Revision B1's bench is B0's with ``eco/b1/tb.patch``. Its ring model takes a
control write with bit 3 as an error clear. A status read that leaves the node
at most 3 ring cycles after the clear packet must return the bit from before
it, and one that leaves it 32 or more ring cycles after must return 0 unless
the run has raised the error again. The ``stray_fill`` run goes on with three
sequences, and the ``marks`` run with a fourth, each also alone:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - sequence
     - covers
   * - ``error_clear``
     - bit 3 reads as 0, also with a way mask. An error, then an error clear
       followed in the next ring cycle by a control write without bit 3, at
       eight phases of the copy loop in a stream of hits, with reads 1 and 3
       ring cycles after the clear packet (1) and 32 after (0). A counter clear
       written at once after an error, before any read returned it, and one
       after a read (the bit stays 1, counters and marks read 0). An error
       clear that leaves counters and marks as they were, bits 1 and 3 in one
       write, and an error after the clear (M-1)
   * - ``error_edge``
     - an error clear at two phases of the copy loop and a stray fill taken
       from 8 core cycles before the edge that samples the clear packet to
       152 after it, one trial every 8 cycles, and every cycle around the
       change at one phase. A fill taken up to 5 cycles after that edge must
       be cleared and one taken 139 or more after it kept, and the outcome may
       change only once, from cleared to kept (M-1)
   * - ``error_resets``
     - a ring reset 1 ns after the edge that samples an error clear, with
       reads at the first edge that takes packets (0) and 32 ring cycles later
       (the error kept), then a counter clear (kept) and an error clear (0).
       Core resets in a stream of hits with misses held, with an error clear
       sampled while ``rst_core_n`` is low, reads while it is low and at the
       first ring edge after the release (the last copy), 32 ring cycles
       later (0), and a stray fill at the first edge that the slice allows,
       with and without the held clear. Without it the error is kept, with it
       either outcome is allowed, and an error after the held clear's edge is
       kept (M-1). Then a reset of each domain with ``test_mode`` high, which
       passes the pin around the synchronizer and still resets that domain
       alone
   * - ``in_order_held``
     - in-order issue set and a full queue of misses in each bank in turn,
       with the fills held. Only the oldest entry may issue, so exactly one
       memory read leaves until its fill is released, and then eight in all

The bounds of ``error_edge`` follow from the Error clear section of Fennec-L2S
interface. The clear's edge comes 1 to 16 ring cycles after the packet leaves
the node, at or one ring cycle after the edge that samples it, and a fill is
dropped in the cycle after the edge that takes it. Both bounds keep two core
cycles to spare. The ports do not show the clear's edge itself, so the rule
that a fill dropped in the cycle before the one that the edge ends is kept is
checked only as far as the outcome changes once within those bounds.

A reset of either domain must also reset the other domain's half of the copy
loops, which no port shows. The sign-off bench may not reach inside the
design, so ``make b0-loop-reset`` wraps the ``marks``, ``core_reset`` and
``ring`` runs of B0's bench in a top that reads the four toggles. They must
read 0 at every edge of the other domain's clock once the reset has been low
for 3 of its cycles, and as the reset rises. ``make b0-bench-cases`` shows the
check failing on copies of the RTL in which either synchronized reset level
stays high. ``make b1-loop-reset`` and ``make b1-bench-cases`` do the same for
revision B1 over the ``stray_fill``, ``core_reset`` and ``ring`` runs of its
bench, since ``stray_fill`` now holds an error clear over each domain's reset.

Revision C0's bench is B1's with ``eco/c0/tb.patch``. The ``order`` run goes
on with ``response_bound`` and ``response_bound_miss``, and the ``locked`` run
with ``config_wake`` and ``config_wake_reset_after_write``, each also alone. The ring model now resets its copy of control when ``rst_ring_n``
falls, since the shortest ring reset can fall between two ring edges.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - sequence
     - covers
   * - ``response_bound``
     - 64 lines cached, the slice's response credits spent, then 63 read hits
       of source 1, one of source 2 and 200 more of source 1, one a cycle and
       banks in turn, with credits back in every cycle from 20, 25, 30, 35 or
       40 cycles after source 2's hit. At most 63 other responses may leave
       ahead of source 2's, source 1 must still be sending when it leaves, and
       every response is compared. Each trial is also run after 64 responses
       of source 3, sent after the lines are cached and while the slice holds
       no credit, have left on exactly 64 credits, so that the search starts
       at slot 0 and source 2's response waits for the whole bound
   * - ``config_wake``
     - control 0x0000_0101, a miss Z that takes way 0 of its set with its fill
       held, and a read W of the same set on the port in cycle *c*, with
       ``rst_ring_n`` falling for the shortest pulse in cycle *c* - 4 to *c* +
       6, a set for each trial. W must send one read and be answered while Z
       waits. Then a control write from way 0 to ways 0 and 1 at two ring
       phases, with four W, one a bank, reaching the port from 8 cycles before
       to 135 cycles after the edge that samples the write. Every W must be
       answered while the Z fills are held, and each sweep must see W woken
       at one end and allocated at once at the other, with one change between
   * - ``response_bound_miss``
     - the response credits spent, 63 hits of source 1, a read miss R of
       source 2 in slot 63 with its fill held and 160 more hits of source 1,
       every other one to R's bank, then credits in every cycle and R's fill
       released after 0 to 62 responses, one trial each. A fill taken in
       cycle *n* lets R complete by the end of *n* + 10, so at most 65 other
       responses may be sent after *n* + 10, and over the sweep the largest
       count must reach 60
   * - ``config_wake_reset_after_write``
     - a control write that widens the way mask, or moves it to a way held
       by a second held miss, with ``rst_ring_n`` falling for the shortest
       pulse so that its default reaches the copy before or 0 to 6 cycles
       after the write's copy, and four W swept across both changes. Every W
       must be answered while the held fills wait, and the sweep must show
       the default landing 0 to 3 cycles after the write's copy (C-3)

The ports show neither a response's completion nor the cycle of a wake, so
``response_bound`` takes source 2's hit as complete once the credits return,
at least 20 cycles after the hit, and checks the 63 of the release choice with
no response chosen in between. ``response_bound_miss`` counts from the latest
cycle in which the miss can complete after its fill is taken, which is a
necessary condition for the 65 at the port, not the bound itself. ``config_wake`` checks its sweeps' coverage
from the read delays alone, and the sweep's end of 135 cycles after the
sampling edge covers the 16 ring cycles of the copy at the bench's period of
1,250 ps.

The results of these runs are kept with the runs and in the sign-off reports,
not in this document.
