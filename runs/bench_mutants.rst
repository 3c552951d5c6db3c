Bench, mutants and coverage
===========================

The sign-off command's function checks were run on the RTL with ``signoff run signoff/fennec_l2s.toml --only
bench,coverage,mutants -j 4``. The first run (tb-1) had the eleven runs of the bench passing, every line and
branch covered, and 22 of 30 mutants over all modules caught, under the bar of 26. The bench was then given a
better test for each survivor that an input can reach, and the second run (tb-2, bench of commit 9d57989) met
both bars. The third run (tb-3, signoff-4 at commit d37816a, with f77b7b9's RTL) followed the second
review's RTL fixes and bench sequences: the same five mutants survived, and every new line and branch is
covered.

=====================  ===================  ==========  ===========  ============
run                    mutants, all         control     lines        branches
=====================  ===================  ==========  ===========  ============
tb-1                   22 of 30             19 of 20    621 of 621   203 of 203
tb-2                   26 of 30             19 of 20    621 of 621   203 of 203
tb-3                   26 of 30             19 of 20    636 of 636   208 of 208
=====================  ===================  ==========  ===========  ============

Tests added for the survivors of tb-1:

- A slow miss waits in entry 7 of each bank while a hit and a write hit to other lines of the same set, from
  other sources, must finish before it. This catches a same-line compare that ignores the tag.
- With a single-way mask, one miss waits for a way while fills and replays in other sets come one at a time,
  and the conflict counter must not move. This catches a spurious wake of entries that wait for a way.
- For each way, the line placed under a mask of that way alone must be exactly the one that a later miss under
  the same mask evicts. This catches a wrong turn in the pseudo-LRU tree.
- The replayed-miss sweep of the protocol models: a miss whose replay completes at the admission edge of a
  second read of its line, then a third request of the line (DR-2).
- ``mem_req_ready`` held low until the memory FIFO is full: fills are still taken, no request transfers and
  no hit is granted, and nothing is lost after release. The memory request fields must be zero without
  ``mem_req_valid`` and hold while a request waits.

Survivors of tb-2, none of which a test can reach:

======================================  =====================================================================
mutant                                  reason
======================================  =====================================================================
``u_mem_if.fits`` bit 4 of the index    the room compare with that index is never selected: a push always
                                        comes with the end of its access, so the index is at most 3
``u_counters.snap_data[23]``            bit 23 of the hit counter, about 8 million hits, a long counter
tag macro clock inverted                every macro input comes from rising-edge flops and is used a cycle
                                        later, so a falling-edge macro gives the same values to a bench
                                        without delays
write-buffer entry 61 never allocated   the lowest free entry is taken and at most 40 writes hold entries at
                                        a depth of 8, so entries above 39 are never reached
``t4_has_data`` stuck at 1 (control)    it writes slot data that the response register masks to zero, a
                                        write that no output reads
======================================  =====================================================================

The margin on the all-modules bar is one mutant, so another draw can fail it. The bench checks the victim way
only under single-way masks, and checks the conflict count exactly only in the ring run's controlled sequences.
