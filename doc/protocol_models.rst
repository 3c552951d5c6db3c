===============
Protocol models
===============

Two Murphi models check the ordering and replay rules of the slice before its
queue, bank and return-buffer RTL is written. The message model
(``model/murphi/l2s_messages.m``) follows every transfer on the crossbar and
memory ports as an atomic step. The pipeline model
(``model/murphi/l2s_pipeline.m``) steps the bank queues, the bank pipeline,
the memory FIFO and the return buffer one clock edge at a time, with every
table that the specification's sections Request flow, Bank pipeline,
Ordering, replay and locks and Return buffer name. Both are run by Rumur with
2 threads, and ``make model`` fails on any error, deadlock or run past 300 s.


Message model
=============

The crossbar, the slice and the memory controller exchange request credits,
requests, responses, response credits, memory requests (reads and
write-backs) and fills. Every wire is a bounded queue. A message that the
receiving state does not expect stops the check with an assertion.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - item
     - model
     - slice
   * - sources
     - 2
     - 256 tags
   * - input FIFO and request credits
     - 2
     - 8
   * - queue entries (memory ids)
     - 2
     - 4 x ``QUEUE_DEPTH``
   * - return slots
     - 3
     - 64
   * - response credits held by the crossbar
     - 2
     - set by the crossbar
   * - memory request FIFO
     - 2
     - two entries per access
   * - core resets, stray fills per run
     - 0 or 1 each
     -

The bank is reduced to a choice at each queued entry: it hits, or it misses
with a clean or a dirty victim. A core reset clears the slice, returns the
sweep's credits afterwards and also resets the crossbar's port logic and the
memory controller's port, as the integration requirement states. The reset
and stray-fill budgets are chosen in the start state, so every state is also
reached with both budgets spent, and the deadlock check sees the protocol
without them.

The checks are:

* a response is taken only for an outstanding request, and in order within
  its source (a ghost count of older unanswered requests travels with each
  request),
* the crossbar never holds more credits than the input FIFO has free entries,
  and a request never meets a full FIFO or a sweep in progress,
* the slice never holds more response credits than the crossbar's buffer,
* an entry waits for a fill exactly while one read with its id is in the
  memory FIFO, at the memory or in the fill register, and a fill always finds
  its entry waiting,
* no deadlock.


Pipeline model
==============

One rule is one clock edge. Its parameters are the cycle's inputs: a request
on the port (opcode, bank, line, source) or none, a fill for any outstanding
read or none, and whether the memory takes the FIFO head. Every register is
computed from the state before the edge, as in the RTL.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - item
     - first run
     - second run
     - third run
     - slice
   * - banks x queue entries
     - 2 x 2
     - 1 x 2
     - 1 x 3
     - 4 x ``QUEUE_DEPTH``
   * - sets x ways
     - 1 x 1
     - 1 x 2
     - 1 x 1
     - 64 x 8
   * - lines per bank
     - 2
     - 3
     - 2
     - 2\ :sup:`33`
   * - return slots
     - 2
     - 2
     - 3
     - 64
   * - sources
     - 1
     - 2
     - 1
     - 256
   * - memory FIFO
     - 4
     - 4
     - 4
     -

The second and third runs are made by ``make`` from the same file by changing
four and three constants. The first two runs together cover the interaction
of two banks through the select, the memory FIFO and the fill register, and
the interaction of two sources in the return buffer. A run with two banks and
two sources was cut, because it had not finished after 264 s and more than 2.8
million states.

The third run is needed for in-order issue. An older entry can wait for a way
locked by a younger entry's miss only if the younger entry was granted first,
which needs a third entry that keeps the older one from being granted. Every
valid entry holds a return slot, so with two slots no more than two entries
are valid in the whole slice, and the first two runs cannot reach this case.

Each queue entry holds valid, opcode, line, source, slot, the dependency
vector, in flight, waiting for a fill, waiting for a way, replay, issued, way
and its age. Each bank holds the issue register and the T2 and T3 stage
registers, a tag store with valid, dirty, lock and LRU, and the memory's copy
of its lines. The return buffer holds valid, complete, release, tail, source
and next link for each slot. Fields of an idle entry, stage, way or slot are
undefined, so they never split states.

Data is modelled as one bit on every copy of a line (way, memory, write-back
in the FIFO, read outstanding at the memory, staged fill), which is set when
the copy holds the latest write executed to that line. A write clears the bit
on every other copy. Together with the order check this shows that a read
returns the latest earlier write.

The in-order issue bit is one state bit, and the issued bit of an entry is
set at its first grant and cleared at allocation. While the in-order bit is
1, an entry that is not issued is held back while any older entry is valid in
either bank. A separate rule, the ring write, sets the bit between any two
edges. The bit is never cleared again, so a hang that only clearing it would
end still counts as a deadlock. A hang with the bit at 0 is found in the copy
of its state with the bit set, because the bit only removes grants, so every
deadlock trace ends with the ring write.

Clearing the bit in traffic is not checked. With writes in both directions
and a ghost bit that ends them, the first run had not finished after 300 s
and 4.4 million states.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - property
     - check
   * - ownership
     - no line in two ways, every lock has a waiting owner, and a waiting
       owner holds exactly one lock, a hit never lands on a way that another
       miss has locked, a second read for one id never reaches the memory
   * - data
     - a read, and the base line of a write, is the latest write to that line
   * - order
     - a request reaches T2 only after every older request to its line has
       completed (ghost count), a return slot completes once, a response
       leaves only when no older one of its source is left, and the release
       bit is set exactly on the oldest slot of each source
   * - pipeline
     - no two accesses of one bank one cycle apart, one completion a cycle,
       an access only for an entry in flight, a fill only for a waiting entry,
       an entry in flight, waiting or replaying has been issued
   * - deadlock
     - Rumur's stuttering check, which fails on a state from which every
       enabled edge leads back to the same state

The fixes of the design review (DR-1, DR-2, DR-3, DR-13) are each behind a
constant (``FIX_IN_FLIGHT``, ``FIX_DEP_EXCLUDE``, ``FIX_RELEASE_BYPASS``,
``FIX_IN_ORDER_REPLAY``), and the port reset of DR-4 is behind
``RESET_PORTS`` in the message model. With ``FIX_IN_ORDER_REPLAY`` at 0, every
older valid entry holds back any grant while the in-order bit is 1, so only
the oldest valid entry can be granted. ``make model-without-fixes`` builds one
copy with each constant at 0 and fails unless every copy finds a
counterexample. The copy without the DR-13 fix has the third run's sizes.


Results
=======

The figures are from ``make model`` and ``make model-without-fixes`` on the
team's machine with 2 threads.

.. list-table::
   :header-rows: 1
   :widths: 32 16 10 42

   * - run
     - states
     - time
     - result
   * - ``l2s_messages``
     - 645,912
     - 7 s
     - no error
   * - ``l2s_pipeline``
     - 2,357,206
     - 150 s
     - no error
   * - ``l2s_pipeline_one_bank``
     - 3,252,036
     - 163 s
     - no error
   * - ``l2s_pipeline_three_entries``
     - 3,526,394
     - 139 s
     - no error
   * - ``l2s_messages_no_port_reset``
     - 35
     - 0 s
     - invariant failed (credits)
   * - ``l2s_pipeline_no_in_flight``
     - 4,654
     - 0 s
     - assertion failed (access not in flight)
   * - ``l2s_pipeline_no_dep_exclude``
     - 139,080
     - 6 s
     - deadlock
   * - ``l2s_pipeline_no_release_bypass``
     - 37,634
     - 1 s
     - invariant failed (release bit)
   * - ``l2s_pipeline_no_in_order_replay``
     - 597,263
     - 18 s
     - deadlock

The times do not include generating and compiling the verifiers, which takes
up to one and a half minutes for each model. With two threads the state count
at which a counterexample is found varies from run to run (476,458 states in
14 s in a run of the copy without the DR-13 fix built by hand). The in-order
bit about doubled the state counts of the pipeline runs.

A copy without the DR-13 fix at the first run's sizes, made by hand with the
same change of constant, found no error in 2,363,030 states and 146 s, as
expected from the third run's reasoning above.


Counterexamples
===============

Each counterexample is the shortest one that Rumur found. Cycle numbers count
from the first request on the port.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - fix removed
     - trace
     - testbench run
   * - DR-1
     - A write misses at an idle bank. It is granted in cycle 2 and, without
       the in-flight bit, again in cycle 4. The first pass's miss is applied
       at the end of cycle 5, and the second pass reaches T2 in cycle 6 for an
       entry that now waits for its fill, so it would lock a second way and
       send a second read with the same id.
     - ``+test=hazard``, and a single write miss at an idle slice in
       ``+test=basic``
   * - DR-2
     - A flush of line L, which is not cached, completes at the end of
       cycle 5, the cycle in which a read of L is admitted into the other
       entry. The new dependency bit on the freed entry never clears. A
       second read of L takes the freed entry in cycle 8 and depends on the
       first, so each waits for the other and the bank stops.
     - ``+test=hazard``, whose spacing sweep must also start from a replayed
       miss, not only from a hit
   * - DR-3
     - A flush miss is sent in cycle 0 and its response slot leaves in
       cycle 7. A read of the same source sent in cycle 6 is admitted in
       cycle 7 and links behind that slot, so its slot never gets a release
       bit and the source stops.
     - ``+test=order`` (spacing 6)
   * - DR-4
     - The slice returns its two credits after the sweep, and the crossbar
       has taken one when the core is reset alone. After the second sweep the
       crossbar holds or has in flight three credits against a two-entry
       FIFO.
     - ``+test=core_reset``
   * - DR-13
     - In one bank, a flush of line 1 is granted in cycle 2, a read of line 1
       that depends on it is admitted in cycle 2 and a read of line 0 in
       cycle 3. The read of line 1 depends on the flush until the end of
       cycle 5, so the read of line 0 is granted first, in cycle 4. Its miss
       locks the only way, and the read of line 1, granted in cycle 6, finds
       the way locked and waits for a way from the end of cycle 9. The fill
       wakes the read of line 0 for its replay at the end of cycle 13, and
       then the ring sets the in-order bit. The replay is held back by the
       older read, which waits for the lock that only the replay clears, and
       the bank stops.
     - ``+test=locked``, in its second sequence (also ``+test=in_order``
       alone)
   * - stray fill
     - In the first version of the message model a stray fill waited in the
       fill register while an entry with its id missed. The entry then took
       the stray as its own fill. The slice cannot tell the two apart.
     - ``+test=stray_fill``, with the stray sent for an id that no entry
       waits for or is about to wait for


Decisions
=========

The specification left the following open, and the models fix them as
stated here.

* The outcome of an access is applied to its entry at the end of T3, and the
  entry is in flight until then. A completed entry's queue position and
  dependency bit are reusable from the next cycle, its return slot is written
  at the end of T4 and may leave in the cycle after.
* The dependency exclusion of DR-2 leaves out exactly the entry whose
  completion is applied at the admission edge. A wait for a fill or a way
  at that edge keeps the bit.
* A queue entry and a return slot are taken at the lowest free index of the
  state before the edge, so a slot that leaves at an edge is reused one cycle
  later at the earliest.
* Among slots that may leave, the lowest index leaves. Order between sources
  does not depend on this choice.
* A miss writes the victim's tag at T2 with the new tag, lock set and valid
  clear. The fill sets valid and keeps the lock, and the replay clears it.
  A tag match on a locked way by any entry other than its owner is an error,
  since a same-line request always depends on the owner.
* The victim is an invalid unlocked way if there is one, then the LRU way if
  it is unlocked, then any unlocked way. With no unlocked way the entry
  waits for a way.
* A lock cleared by a replay wakes every entry of its bank that waits for a
  way, at the end of the replay's T3.
* An access is granted only while the memory FIFO has two free entries for
  each request access in T1, T2 or T3 and two more. Fills are not counted,
  because they push nothing.
* A dirty victim is pushed ahead of the read of its own miss at T3, and the
  memory serves its FIFO in order.
* The tags are read at T1 and written at T2. Because a bank starts at most
  one access every second cycle and a fill waits for an idle T1, no access
  reads a row in the cycle another writes it, so the model reads the tags
  at T2. The pipeline check above would fail if this spacing were broken.
* The in-order hold looks at every bank's queue, and an entry whose
  completion is applied at the edge still counts as valid in that cycle.
* A core reset drops the crossbar's record of its outstanding requests with
  its port logic. The crossbar must not wait for a response to a request
  sent before the reset.
* A stray fill is dropped only if its id does not wait in the cycle after it
  is staged. A fill without a read for an id that starts to wait in that
  cycle is taken as that id's fill, so the memory side must never send a fill
  without a read.


Left out
========

The pipeline model leaves out the reserved opcode, byte masks (a write
replaces the whole line, so merging is not checked), the allocation way mask
and the wake on a configuration change (DR-7), the tag sweep after reset, the
counters and the ring. The write buffer is left out because its index travels
with the request and its entries cannot run out. The input FIFO is reduced to
the port register, and the crossbar may send whenever that register is free at
the edge. Credits and the FIFO are checked in the message model, and response
credits there too, so the pipeline model never holds a response back.

The message model leaves out data, lines and the bank pipeline. Resets of the
ring domain are not modelled.

The deadlock check finds states that can no longer change. A cycle of states
in which nothing completes and that never settles is not detected. Rumur's
liveness property would cover it, but it was too slow at these sizes.
