Reference model
===============

The reference model of the slice is ``model/l2s_model.py``. It is written from the specification
and needs only the Python standard library. It has two parts. The functional model gives the
responses, the memory contents and the memory traffic of a request sequence. The throughput model
is a cycle model of the request path that gives hits per cycle against ``QUEUE_DEPTH``.

Functional model
----------------

The class ``Slice`` holds the four banks of 64 sets and 8 ways and a backing memory, which is a
dictionary from line address (``addr[39:5]``) to the 256-bit line. Lines that are not in the
dictionary read as zero. Requests are applied one at a time in request order. The allocation way
mask can be changed between requests through ``Slice.way_mask``, ``Slice.install`` preloads a
line without memory traffic, and ``Slice.clear_counters`` sets both counters to 0 once, as a clear
command does.

Addresses are slice-local. ``slice_of`` gives the slice of a chip address and
``slice_local_address`` its address within that slice, for 24 slices and an interleave of a given
number of lines, as the crossbar maps them.

========== ================================================= ===================== ===============
opcode     cache effect                                      memory traffic        response
========== ================================================= ===================== ===============
read       a miss allocates the line clean                   write-back, read      OK, the line
write      a miss allocates, the masked bytes are merged,    write-back, read      OK, zero data
           the line is dirty
flush      a hit invalidates the line, a miss does nothing   write of a dirty hit  OK, zero data
reserved   none                                              none                  error, zero data
========== ================================================= ===================== ===============

A write miss always reads the line, even when every mask bit is set. The write-back of a dirty
victim comes before the read of the same miss.

The results are the following:

======================== =====================================================================
result                   contents
======================== =====================================================================
``Slice.run``            one ``Response(status, tag, data)`` for each request, in request order
``responses_by_source``  the responses of each source tag in order
``Slice.traffic``        the write-backs (line, data) and reads (line) in issue order
``traffic_per_line``     write-backs and reads counted for each line
``Slice.memory``         the backing memory after the write-backs
``Slice.image``          the backing memory with every dirty cached line laid over it
``hits``, ``misses``     first accesses that hit, and allocations
======================== =====================================================================

The response status, tag and data, the single response per request, the order of responses within
one source and ``Slice.image`` do not depend on the order in which the slice issues requests to
different lines. They must match the RTL exactly. The order of responses between sources, the
choice of victims, and so the traffic, the backing memory and the counters, depend on that order.
They match the RTL only when the accesses happen in request order, which is the case when in-order
issue (control bit 2) was set while the slice was idle or when each request is sent after the
previous response. Locked ways
never appear in this model, because each miss completes before the next request is applied.

The victim is the lowest-numbered invalid way among the allowed ways. If every allowed way is
valid, the tree pseudo-LRU chooses among them. The allowed ways are those of the allocation way
mask, and a mask of 0 allows every way. The mask limits allocation only, so a line in a masked way
still hits. The tree has seven bits in heap order. Node 0 covers ways 0 to 7, nodes 1 and 2 cover
ways 0 to 3 and 4 to 7, and nodes 3 to 6 cover the pairs. A set bit points the victim to the upper
half of its node. Every hit and every allocation points the nodes on the way's path away from it,
and a flush leaves the bits as they are. If the half that a node points to holds no allowed way,
the walk takes the other half. The traffic can be compared with the RTL only if its victim choice
follows this rule.

Ring registers
--------------

The class ``Registers`` holds the ring registers as the core sees them, for revision A0, B0 or B1.
``write`` applies a control write. Its counter clear, and from B1 its error clear, act at the next
call of ``edge``, which takes each bank's demand and whether a fill drop sets status [1] at that
edge. A fill dropped in one cycle sets the bit at the edge that ends the next cycle, so the drop
given to an edge is one of the cycle before the one that the edge ends, and at an error clear's
edge the bit keeps only that drop. ``core_reset`` sets the counters, the marks and the bit to 0 and
keeps a pending error clear, which the ring node holds over a core reset. ``ring_reset`` returns
control to its default and drops a pending counter clear and a pending error clear. Register 5 reads 0 in A0, and A0 and B0 ignore control
bit 3.

Throughput model
----------------

``measure_throughput`` steps the request path cycle by cycle with every request a hit. The
crossbar offers one request each cycle and sends it when it holds one of the 8 request credits. A
credit returns one cycle after the admission that frees it, and the crossbar sends on it one cycle
later. Response credits are never short. The model follows these rules:

- The head of the input FIFO is admitted in order, one per cycle, when its bank's queue has a free
  entry and the return buffer has a free slot. A request sent in one cycle can be admitted in the
  next.
- Each bank's queue has ``QUEUE_DEPTH`` entries. An entry admitted in one cycle can be selected in
  the next.
- Each cycle the select grants the oldest ready entry over all banks. An entry is ready when every
  older entry of the same line has completed, it is not in flight and its bank is not busy.
- A bank is busy in the cycle after a grant to it, so it starts at most every second cycle.
- An entry is in flight from its grant (T0) to the end of T3, when it is freed.
- The return slot is written at the end of T4 and may be released from the next cycle, when no
  older slot of the same source is waiting. One slot is released each cycle and the response
  reaches the port two cycles later. Of the slots that may be released, the model takes the
  oldest. From revision C0 the RTL serves them in round robin by slot number (Fennec-L2S
  specification, section Return buffer), which changes only the order between sources, on which
  no figure of the model depends.

Banks are drawn uniformly at random. By default every request goes to a different line, so no
request depends on another, and every request carries the same source tag. With these timings a
single request at an idle slice takes 9 cycles from request port to response port.

The table below is generated by ``python3 model/l2s_model.py throughput`` with seed 1 and
200,000 measured cycles after 2,000 warm-up cycles. Hits per cycle counts the responses released in
the measured cycles. The head-stalled column is the fraction of cycles in which the FIFO head waits
for a full bank queue.

======= ============== ================= ==============
depth   hits per cycle customer's figure head stalled
======= ============== ================= ==============
6       0.9949         0.85              0.0051
7       0.9981                           0.0019
8       0.9993         0.90              0.0007
9       0.9998                           0.0002
10      0.9999                           0.0001
11      0.9999                           0.0000
12      1.0000         0.95              0.0000
======= ============== ================= ==============

Seeds 2 to 5 at depth 6 with the same length give 0.9952 to 0.9958.

The model exceeds the customer's figures at every depth from 6 to 12, by 0.14 at depth 6, by 0.10
at depth 8 and by 0.05 at depth 12. The figure of 0.85 is passed between depths 2 and 3 (0.7324 and
0.8963 from the same command with ``--depths 2 3``). The select grants at most one entry a cycle, so
1.0 is the ceiling. The loss below it equals the head-stalled fraction, because in steady state
every cycle in which admission stalls is a response lost. An entry holds its queue place for at
least five cycles (admission, then T0 to T3), and a bank can take a new access every second cycle,
so a bank needs about three entries to keep up with its own peak rate. Below that the in-order
admission stalls often, and above it only long runs of requests to one bank fill a queue.

The model leaves out misses, fills, the room check of the memory request FIFO and the conflict
counter. The option ``--lines N`` draws the lines from a set of ``N`` so that same-line requests
depend on each other, and ``--sources N`` spreads the requests over ``N`` source tags. The
testbench's sustained workload measures the same quantity on the RTL, and a clearly lower figure
there points to a timing of the RTL that these rules do not have.

Tests
-----

``python3 -m pytest model`` runs the model's own tests in under a second. Note that pytest is not
part of the standard library. The directed cases cover a read after writes to the same line, the
order of responses within each source, the write-back of a dirty line by a flush, the reserved
opcode, and victim choice with the way mask. The address tests read one slice's 2,048 lines of a
linear chip-address stream twice. Mapped to slice-local addresses they use every set of every bank,
and the second pass hits on every line. Forwarded unchanged they use 32 of the 256 sets (8 KB), for
interleaves of one and of eight lines. The throughput tests check the 9-cycle idle latency, the hit
rate at depth 8, exact rates for one bank (0.5 at depth 12 and 0.2 at depth 1), for one line (0.25)
and for four return slots, and the release order within each source. The register tests check the
demand marks against depth and clears, and the error clear of B1: it acts once, the drop that sets the bit at
its edge is kept, the counter clear and the error clear leave each other's registers, a ring reset
drops a pending clear and a core reset keeps it, and A0 and B0 ignore the bit.
