Revision B1
===========

Revision B1 adds control bit 3, the error clear, which clears the sticky fill-id error bit (status [1]) without a
core reset (Fennec-L2S interface, section Error clear). Its RTL and bench changes are the patches in ``eco/b1``,
applied after B0's to copies under ``build/b1/src``.

Bench
-----

B1's bench is B0's with ``eco/b1/tb.patch``, written from the interface's Error clear section without the RTL
patch. The ring model takes a control write with bit 3 as an error clear, so a status read that leaves the node at
most 3 ring cycles after the clear packet must return the bit from before it, and one that leaves it 32 or more
ring cycles after must return the bit from after the clear's edge. The ``stray_fill`` run goes on with three
sequences, ``error_clear``, ``error_edge`` and ``error_resets``, each also alone (Fennec-L2S specification,
section Verification). The ``marks`` run gained ``in_order_held`` and ``error_resets`` ends with a reset of each
domain in test mode, both for survivors of further mutant draws (below). The bench stays at twelve runs.

No A0 or B0 run writes bit 3 while the error bit is set. The ring run's write of all ones to control is now also
an error clear, but the bit is 0 there, so its expected status stays 0x1. The patch says so in a comment beside
the write, and the ring model clears its own copy of the bit. No other expectation of an A0 or B0 run changed.

The bench was first run on B0's RTL (b1-b0rtl): copies of ``rtl/`` and ``tb/`` with B0's two patches and
``eco/b1/tb.patch`` alone, built with Verilator, each sequence alone at 1,250 ps, at 8872315 and again at a007b24
with the same lines. Every new sequence of the error clear failed, which is the reason for the RTL change:

================  ======  ==========================================================================================
sequence          errors  first failing line
================  ======  ==========================================================================================
error_clear       10      phase 0, 32 ring cycles after the error clear and a write of 00000001: status reads
                          00000003, expected 00000001
error_edge        3       error edge, phase 0: a fill taken -8 core edges after the clear packet was kept
error_resets      1       error clear after the ring reset: register 1 reads 00000003, expected 00000001
stray_fill        14      the first line of error_clear, then those of error_edge and error_resets
================  ======  ==========================================================================================

On B0 the counter clear, the ring reset and the core reset leave or clear the bit as they do in B1, so the checks
of ``error_resets`` before its error clear, and the counter clear checks of ``error_clear``, passed there too.
They guard against the first draft of B1, in which the counter clear also cleared the bit (M-1). The two sequences
for mutant survivors test logic that B0 already had, and pass on B0's RTL.

With ``eco/b1/rtl.patch`` applied after it, b1-function ran ``signoff run signoff/fennec_l2s_b1.toml --only
design,bench,mutants,coverage -j 4 --out build/signoff/b1-function``, first at 8872315 and again at a007b24. The
bench passed 16 of 16 items both times, every one of the twelve runs with BENCH PASS, in 3.4 s of simulation at
a007b24. ``stray_fill`` now simulates 56 us (0.6 s, 5 us in B0) and ``marks`` 44 us, and the longest runs are
still ``locked`` and ``ring`` at 58 us. The edge trials and the held clear printed, the same in both runs::

    error edge, phase 0: fills taken up to 25 core edges after the clear packet cleared, from 26 kept
    error edge, phase 37: fills taken up to 8 core edges after the clear packet cleared, from 24 kept
    error resets: with an error clear held over a core reset, a fill taken 2 core edges after the release was cleared

Both changes lie inside the bounds of 5 and 139 core edges, and at phase 0 the outcome changed once, between two
adjacent edges. The place of the change moves with the copy loop's state after the power-on reset, which the
random start of each build sets: the Verilator builds of b1-b0rtl's kind read 17 and 18 at phase 0 on B1's RTL,
and the loop reset check's build 9 and 10. On B0's RTL the fill after the core reset was kept, since B0 has no
held clear.

B0's bench on B1's RTL (copies of B1's RTL with B0's bench, each of the twelve runs alone) passed every run, so no
B0 run depends on bit 3 being ignored.

``make b1-loop-reset`` passed on the ``stray_fill``, ``core_reset`` and ``ring`` runs at a007b24 (30 and 180, 48
and 45, 6 and 75 checks of the ring node's and the core's half), and ``make b1-bench-cases`` saw it fail on both
bad copies, with B0's two edits applied to B1's RTL::

    rst_core_n held low for 3 clk_ring cycles must reset the ring node's half of the copy loops, at the clk_ring
    edge at 4185.920 ns: cfg_req 1 snap_ack 0

Mutants and coverage
--------------------

b1-function's default draw met both bars at a007b24, 27 of 30 over all modules and 19 of 20 in control, and
coverage reached 674 of 674 lines and 225 of 225 branches (B0: 657 and 216). Mutant 0 (bit 4 of the memory
interface's room sum inverted) was proved equivalent within its minute there. At 8872315 it was not, and the draw
read 26 of 30, exactly the bar, as in B0's whole sign-offs. Seeds 2 to 7 were drawn as further runs (b1-seed2 to
b1-seed7, ``signoff run signoff/fennec_l2s_b1.toml --only mutants --seed N -j 4``). Seeds 2 to 5 are the draws
that B0's record lists, and at 8872315 and at a007b24 alike they left B0's survivors, mutant for mutant. Seeds 6
and 7, first run at 79907f8, left five survivors in logic that A0 already had, and two of them got better tests in
a007b24:

=================================================  ===========================================================
survivor                                           outcome
=================================================  ===========================================================
ring reset synchronizer's pin stuck at 1 in the    caught by the resets with ``test_mode`` high in
bypass gate (6, mutant 13)                         ``error_resets``: the control register kept 0x0105 over a
                                                   ring reset
age matrix ``older_valid[23]`` inverted (7,        caught by ``in_order_held``: bank 2's eighth entry issued
mutant 9)                                          past the held oldest entry
write buffer ``second_free`` compare of entry 45   no port shows it: it matters only when entries 0 to 44 are
(6, mutant 10)                                     all in use, and at most 40 are
write buffer ``first_free`` bit 1 when entry 56    no port shows it: it matters only when entries 0 to 55 are
is the lowest free entry (7, mutant 8)             all in use
queue 1 way written at allocation, bit 0           no port shows it: only a fill pickup reads the field, and
inverted (7, mutant 97)                            the miss that waits for the fill has written its own way
=================================================  ===========================================================

The draws read, after the two new sequences (a007b24):

=======  ========  ========  =====================================================================================
draw     all       control   survivors
=======  ========  ========  =====================================================================================
default  27 of 30  19 of 20  8 (hit count bit 23 of the snapshot), 16 (tag macro clock inverted), 30 (write
                             buffer entry 61 never allocated), 112 (``t4_has_data`` stuck at 1), and 0 when its
                             proof does not finish (26 of 30)
2        29 of 30  19 of 20  24 (a queue payload gate's clock inverted), 100 (ring node ``snap_ack`` stuck at 1
                             in the copy capture)
3        28 of 30  20 of 20  6 (write buffer release one-hot bit 37), 12 (a queue payload gate's clock inverted)
4        29 of 30  20 of 20  2 (counters ``cfg_ack`` stuck at 1 in the copy capture)
5        26 of 30  19 of 20  4 and 21 (write buffer ``second_free``), 7 (conflict count bit 27), 12 (ring node's
                             core reset level stuck at 1), 93 (bank 3 ``s3_wait_fill`` reset lost)
6        29 of 30  20 of 20  10 (write buffer ``second_free``, entry 45)
7        29 of 30  19 of 20  8 (write buffer ``first_free``, entry 56), 97 (queue 1 way at allocation)
=======  ========  ========  =====================================================================================

The survivors of the default draw and seeds 2 to 5 keep the outcomes of B0's run record: the room sum, the write
buffer's entry 61, release bit 37 and ``second_free``, ``t4_has_data``, ``s3_wait_fill`` and both copy captures
show at no port within the clock and reset rules, the inverted macro and gate clocks do not show in a simulation
without delays, and counter bits 23 and 27 lie above what a short run reaches. The ring node's core reset level is
caught by ``make b1-loop-reset``, outside the mutant count, as in B0. Every "no port shows it" outcome comes from
reading the RTL and is not proved.

In B1 the core's copy capture also carries the error clear. If ``cfg_ack`` stuck at 1 makes the clear act at
several adjacent edges, the ports show only the last of them, which still lies inside the window, so the survivor
stays unobservable. This was judged from the specification and B0's record, without B1's RTL.

Two draws put a mutant into B1's own logic, and ``stray_fill`` caught both: the ring node's launch condition of
the held error clear inverted (seed 2), and the held error clear's next value inverted (seed 7).

What is not checked
-------------------

The ports do not show the edge at which an error clear acts, so the rule that a fill dropped in the cycle that the
edge ends is kept is checked only as far as the outcome changes once, from cleared to kept, inside the
specification's window. A design that lost that one fill would pass. Error clears that reach the node before the
first of them is carried are not checked to give one clear, and with an error clear held over a core reset either
outcome of a fill right after the release is allowed, so the bench does not show that the held clear acted. A ring
reset that falls after the core has taken a copy with the clear, where the clear may still act, is not run.

The bounds of ``error_edge`` take the packet as leaving the node at the edge that samples it or one ring cycle
later. In the loop reset check's build the fill taken 10 core edges after the sampling edge was kept and the one
at 9 cleared, so the clear acted about 11 core edges (1.4 ring cycles) after that edge. This lies inside the
window only if the packet leaves the node at the edge that samples it, which the interface's words leave open.

b1-gatesim ran ``signoff run signoff/fennec_l2s_b1.toml --only gatesim -j 4`` with a007b24's bench on the netlist
of ``make b1-synth``. All twelve runs passed on it from the three random starts and from all ones, with the same
edge outcomes as b1-function. The check failed on its final netlist, since B1's ECO layout (``build/b1_eco``) does
not exist yet, so the runs on a B1 layout remain to be done.
