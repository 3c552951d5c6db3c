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

Spares beside the reset select gate
-----------------------------------

The first B1 ECO trials ran on b0-8 and b0-1g-7, the B0 bases with spares of `Revision B0`_. In them the spare
buffer that takes B0's reset tap off the core reset synchronizer's select gate came from the nearest group, 16.2
um from the gate at 800 MHz and 21 um in the grade, while the tap itself (``b0_tap_14``) stood 14.9 and 32.8 um
away. The gate's load grew instead of falling (4.6 to 6.4 fF at 800 MHz, 16.7 to 19.3 fF in the grade), and the
memory-side output class lost 7.9 and 11.5 ps, past the 5 ps allowance (M-6). The spare covering now plans its
first group beside that gate (dfcc141), 1.0 um from it at 800 MHz and 0.9 um in the grade, and covers the rest
as before. The bases were built again (b0-9 and b0-1g-8, ``make b0-eco`` and ``b0-eco-1g`` at dfcc141, 4
threads, about 1.5 minutes each), with 68 groups (884 cells, 1.51% of the placed cells) and 66 groups (858 cells,
1.71%); ``make b0-spares-check`` read a worst distance of 24.0 um in both (17.4 and 16.6 um in the doubled
regions), and the digests, frozen exceptions and cells-added goals (1,284 to 1,584 and 1,258 to 1,558) were
written again. Both levels were signed off with ``--record`` (b0-so-5 and b0-1g-so-5 at dfcc141, -j 7 each, side
by side, 42 minutes): SIGNOFF PASS, 29 passed each.

==========================  =====================  =====================  =====================  =====================
figure                      800 MHz, b0-so-3       800 MHz, b0-so-5       grade, b0-1g-so-3      grade, b0-1g-so-5
                            (no spares)            (884 spares)           (no spares)            (858 spares)
==========================  =====================  =====================  =====================  =====================
setup at SS                 +32.8 ps               +32.8 ps               +28.5 ps               +26.5 ps
hold at FF / SS             +11.4 / +35.1 ps       +11.4 / +35.1 ps       +9.4 / +30.3 ps        +9.4 / +28.3 ps
placed cells                58,416                 59,300                 50,201                 51,059
standard-cell area          7,915 um2              8,019 um2              7,404 um2              7,505 um2
power at SS                 144.2 mW               144.2 mW               179.6 mW               179.6 mW
worst IR drop               1.66%                  1.66%                  1.20%                  1.20%
utilization                 54.2%                  54.4%                  53.5%                  53.7%
cells added / removed       599 / 92               1,483 / 92             603 / 95               1,461 / 95
nets rerouted (frozen)      1,046                  1,200                  1,167                  1,331
==========================  =====================  =====================  =====================  =====================

The grade's setup at sign-off fell 2.0 ps against b0-1g-so-3 (and 3.1 ps against b0-1g-so-4, the spares without
the first group), while the ECO's own figure stayed at +29.5 ps. B0-1g-t traced it: b0-1g-6, the grade's B0
layout without spares, rebuilt byte for byte from a clean clone of 4cd7940 (``make layout-1g b0-eco-1g``, final DEF
MD5 bfd91e09), and timed by ``signoff run signoff/fennec_l2s_1g_b0.toml --only timing -j 4`` there (setup +28.5
ps, hold +9.4 ps, as b0-1g-so-3). Its worst path and that of the release run on b0-1g-8 (rel-1.3, +26.5 ps) are
the same: ``req_data[215]`` through two delay cells into ``u_req_in.port_data[215]``, with the same data delays
(174.9 ps from the port) and the same capture clock (required time 1,125.8 ps). Only the port reference register
differs. It was ``u_mem_if.g_entry[0].data[212]``, clocked at 272.3 ps, and is ``u_queue3.g_entry[7].stored[44]``,
clocked at 274.3 ps, so the input delay starts 2.0 ps later. The spares add no clock sink; the register nearest
the mean clock arrival changed with the clock wiring that the final routing drew around them: sign-off's mean
arrival of clk_core at SS moved by 0.002 ps (251.9000 to 251.9024 ps). Which leaf net moved it was not
measured. It is the mechanism of the grade's B1 hold round (below), here on setup.
``make b0-own-checks``
and ``b0-own-checks-1g`` passed on both bases (frozen exceptions, banned cells, outline, pins and macros, scan
shift with the spare flops in no chain, floorplan, SLVT share 0% and 3.7%, LEF equal to A0's, spare check, digest).

The ECO
-------

``make b1-eco`` and ``make b1-eco-1g`` ran at fbc3974 on the bases of dfcc141 (b1-1 and b1-1g-1, 2 threads, about
3 minutes each, beside the B0 sign-offs). Each first compared its base with the committed digest (PASS, 211,521
and 203,398 instances), then found the changed registers by simulating the B0 and B1 netlists over the same
16,384 random samples of the register and port values::

    b1_patch: registers new 3 changed 1; patch of 8 gates of the new netlist, 12 base nets in
    b1_patch: new u_counters.copy_error_clear
    b1_patch: new u_ring_node.cfg_error_clear
    b1_patch: new u_ring_node.error_clear
    b1_patch: changed u_counters.fill_error_seen

The patch, mapped onto the spare types alone by synthesis, used 17 spares at 800 MHz and 20 in the grade, none
moved or resized, and old gates that drive nothing were left in place:

==========================  =========================  =========================
spares                      b1-1 (800 MHz)             b1-1g-1 (grade)
==========================  =========================  =========================
flops (SDFHx1)              3 of 136                   3 of 132
INVx1                       4 of 68                    6 of 66
OAI21xp5                    3                          2
NOR2xp33                    2                          4
AOI21xp5                    2                          2
NAND2xp5, AOI22xp5          1 each                     1 each
BUFx2 (the reset tap)       1                          1
INVx2, BUFx4, XOR2xp5       none used                  none used
groups used                 g30, g33, g38, g39, g45,   g24, g30, g31, g32, g36,
                            g47                        g38, g39, g42
nets touched and rerouted   43 (17 new, 26 rewired)    48 (20 new, 28 rewired)
layers changed              M1 to M4, V1 to V3; M5 to  M1 to M4, V1 to V3; M5 to
                            M7 and V4 to V6 only on    M7 and V4 to V6 only on
                            ``_11084_`` and            ``_14831_`` (the reset
                            ``b0_net_180``             select net)
chain lengths               chain 0 775 to 776,        chain 0 775 to 776,
                            chain 15 195 to 197        chain 15 195 to 197
==========================  =========================  =========================

The nets that had been wired above M4 and changed their pins are the fill-id error flop's output (``_11084_``) and
a B0 tap of the error bit (``b0_net_180``) at 800 MHz, and the reset select net in the grade; each is routed again
on M1 to M4 and named in the generated frozen exceptions with the used spare flops. The routing session held
62,730 and 54,509 nets as special wiring and left no router marker; check_wiring counts one loop on a tie net that
the session rerouted in each grade (``spare_g45_tie_net`` at 800 MHz, ``spare_g36_tie_net`` in the grade, whose
loop an earlier version of this record left out), which the DRC and LVS checks pass. Routing on M2 to M4
only had left three end-of-line faults between the reset buffer's output and its tie net in the first trial; on
M1 to M4 the session routes clean.

The path classes were taken on the base and on the B1 layout with OpenROAD's extraction of each DEF (``make
b1-path-classes``, ``b1-path-classes-1g``). Setup at SS and hold at FF, in ps:

=====================  ===============  ===============  ===============  ===============
class                  800 MHz setup    800 MHz hold     grade setup      grade hold
=====================  ===============  ===============  ===============  ===============
all                    +32.8 / +32.1    +11.3 / +11.3    +29.7 / +29.2    +10.2 / +9.7
memory-side outputs    +166.7 / +168.6  +42.8 / +42.2    +64.1 / +78.5    +48.9 / +48.3
crossbar outputs       +112.0 / +113.7  +36.2 / +35.6    +44.6 / +45.5    +35.2 / +34.5
crossbar inputs        +98.5 / +99.8    +26.9 / +26.4    +29.7 / +29.2    +10.2 / +9.7
room flag              +32.8 / +32.1    +26.5 / +26.4    +102.5 / +101.1  +22.4 / +22.4
select loop            +92.8 / +92.8    +14.4 / +14.4    +90.5 / +88.9    +13.1 / +13.0
read multiplexer       +4042.8 / +4041  +16.4 / +16.3    +4320.5 / +4320  +16.3 / +16.1
error bit (new)        +527.7           +21.3            +409.4           +42.6
spare flops (new)      +499.2           +24.8            +341.8           +12.5
changed paths          +449.2           +24.3            +203.5           +18.2
=====================  ===============  ===============  ===============  ===============

The buffer beside the select gate gave the memory-side outputs back 1.9 ps at 800 MHz and 14.4 ps in the grade,
where the B0 tap had cost 21.6. At 800 MHz every class kept its budget (``class budget: PASS``). In the grade
every setup class did, but the crossbar inputs' hold, which is the block's worst, fell 0.5 ps and every port class
moved with it (``class budget: FAIL (2 missed)``). The port budgets take the register nearest the mean clock
arrival as their reference: in a trial on b0-1g-7 it changed from ``u_bank0.s3_write_back_tag[23]`` (141.66 ps) to
``u_bank0.s3_write_data[80]`` (141.13 ps), so the one new core sink and its rerouted leaf net moved the mean by
far less than a picosecond and the reference by 0.53 ps. Sign-off reads the grade's hold at FF as +9.7 ps on
B1 against +9.4 ps on B0, which keeps B0's sign-off margin; the class budget's rule that the worst class loses
nothing was missed by 0.5 ps on OpenROAD's extraction. The hold round below closes it.

Trials before these runs, on b0-8 and b0-1g-7, each shown by the class budget: a patch that took the first base
net found tapped two of B0's xp33 decode gates and cost the grade's read multiplexer 82 ps (M-7); rebuilding such
nets two gates deeper instead touched 72 nets and cost 144 ps and 7.5 ps of the marks' hold, so weak drivers are
now only passed over where another net serves. Flat random samples had taken the control-write decode, with 2 of
4,096 samples at 1, for a constant; samples drawn by bus in blocks give it 394.

Hold round
----------

A probe on b1-1g-1 with the fast corner alone loaded, as the path classes are taken, placed the cause exactly. The
mean clock arrival of clk_core at FF moved from 151.761 to 151.779 ps (the one new core sink and its leaf net),
and the register nearest it changed from ``u_bank0.s3_write_back_tag[23]`` (151.7606 ps) to
``u_select.age_pair[52]`` (151.7778 ps). The two lie 0.02 ps apart on the mean that picks them, but their early
arrivals, which the hold checks launch the input delay from, differ by 0.58 ps (141.66 and 141.08 ps), so every
port path's hold moved by that. The worst crossbar input, ``req_data[135]`` to ``u_req_in.port_data[135]`` behind
two delay cells, fell from +10.24 to +9.66 ps; the next one held +10.74 ps. Steering the mean back by choosing
other leaf nets would tune a hundredth of a picosecond against the constraint rather than repair the path, so
the ECO gained a hold round on the routed layout instead (``eco/b1_hold.tcl``, step 7 of the plan's B1 section).

The round reads the finished layout with the fast corner alone and the constraints read on its extraction, and
puts the nearest unused spare buffer of the smallest type in front of every endpoint whose hold slack lies below
the base's worst (the class ``all`` of the base's path classes). The touched nets are routed in a session of their
own with every other net held, as in the first round, spliced into the DEF, and the layout is finished again.
b1-1g-2 (``make b1-eco-1g`` at 563aed0, 4 threads, 3 minutes in all) found one endpoint below +10.2 ps::

    b1 hold floor 10.2 ps, endpoints below it 1
    b1 hold u_req_in.port_data[135]$_DFF_P_/D slack 9.7: spare spare_g54_buf2 on net14241 (2.7 um)
    b1 hold nets touched 3

The three nets (the old input net, the buffer's output and the group's tie net, which loses the buffer's input)
routed with no router marker. The first trial stopped when the routing session wrote its DEF: one held net,
``clknet_leaf_270_clk_core``, rerouted by the first round, carried a router patch odd in both width and height,
which DEF cannot write as a special wire. Such a patch now grows by one unit in the routing session alone, where
it only stands as an obstacle; the splice keeps the net's own wiring. The 800 MHz layout has no endpoint below
its floor (+11.3 ps), and ``make b1-eco`` rebuilt b1-1 byte for byte (final DEF MD5 d7e708b1).

=====================  ============================  ============================
grade, ps              b1-1g-1 (first round only)    b1-1g-2 (with the hold round)
=====================  ============================  ============================
all, setup / hold      +29.2 / +9.7                  +29.2 / +10.7
crossbar inputs        +29.2 / +9.7                  +29.2 / +10.7
memory inputs          +117.8 / +10.9                +117.8 / +10.9
changed paths          +203.5 / +18.2                +41.8 / +18.2
class budget           FAIL (2 missed)               PASS (0 missed)
spares used            20                            21 (BUFx2 2 of 66)
nets changed           48 (20 new)                   51 (21 added, 30 rewired)
final DEF MD5          fe784464                      c54c71ed
=====================  ============================  ============================

The changed paths' setup is now the buffered input path's (+41.8 ps against a floor of +10). Every other class is
as in the table above. ``make b1-own-checks-1g`` passed on b1-1g-2, the class budget with it, and the frozen
exceptions were unchanged, since the touched nets were wired on M1 to M4.

Sign-off
--------

b1-so-1 and b1-1g-so-1 ran ``signoff run signoff/fennec_l2s_b1.toml --record -j 7`` and the same for
``fennec_l2s_1g_b1`` at 48a2191, side by side (34 minutes each), on b1-1 and b1-1g-1: SIGNOFF PASS, 29 passed
each (antenna, rebuilt, levels, faults and record not applicable; the record run wrote their figures to
runs/signoff.csv).

==========================  ==========================  ==========================
figure                      b1-so-1 (800 MHz)           b1-1g-so-1 (grade)
==========================  ==========================  ==========================
setup at SS                 +32.2 ps (B0 +32.8)         +29.6 ps (B0 +26.5)
hold at FF / SS             +11.4 / +35.1 ps (B0 the    +9.7 / +31.4 ps (B0 +9.4 /
                            same)                       +28.3)
static IR drop VDD / VSS    1.61% / 1.66%               1.20% / 1.16%
placed cells, cell area     59,300, 8,019 um2           51,059, 7,505 um2
power at SS                 144.2 mW                    179.6 mW
cells added, removed,       0, 0, 0, 0                  0, 0, 0, 0
moved, resized
nets rerouted (frozen)      43                          48
mutants, all / control      27 of 30 / 19 of 20         27 of 30 / 19 of 20
coverage                    674 of 674 lines, 225 of    the same RTL
                            225 branches
==========================  ==========================  ==========================

The frozen check held the ports, pins, pin order, outline, base layers and clock tree, and M5 to M9 with V4 to V8,
with the generated exceptions::

    note: clock_tree: frozen.except allows 3 changes
    note: layer/M5: frozen.except allows 2 changes
    note: layer/V4: frozen.except allows 2 changes

equiv proved 11,287 of 11,287 registers' next states and 615 outputs equal to the synthesized netlist, pairing the
three new registers by their output nets, and rtl did the same against the B1 RTL with them listed as retimed.
``make b1-equivalence`` and ``b1-equivalence-1g`` proved both B1 netlists equal to the B1 RTL (EQUIVALENT, exit
0). The mutant survivors are the four of A0's logic that B0's record lists (8, 16, 30, 112).

b1-1g-so-2 signed off b1-1g-2, the grade's layout with the hold round, by ``signoff run
signoff/fennec_l2s_1g_b1.toml --record -j 7`` at 563aed0 (33 minutes): SIGNOFF PASS, 29 passed, and its figures
replace b1-1g-so-1's in runs/signoff.csv. Hold at FF is +10.7 ps (b1-1g-so-1 +9.7, B0 +9.4) and at SS +30.7 ps;
setup at SS is +28.9 ps on the same worst path as before, ``req_data[215]`` into ``u_req_in.port_data[215]``,
0.7 ps below b1-1g-so-1 and 2.4 ps above B0. The two sign-offs' path reports trace it to the port reference
again: the reference register at SS changed from ``u_return_buffer.resp_data[139]`` (271.2 ps) to
``u_mem_if.g_entry[0].data[197]`` (271.9 ps), after the hold round's nets changed a leaf clock net's load by
0.002 fF, so the input delay starts 0.7 ps later; the path itself and its capture clock are unchanged. IR drop 1.20% and 1.16%, power 179.6
mW, 51,059 cells and 0 added, removed, moved or resized, 51 nets rerouted, mutants 27 of 30 and 19 of 20, and the
frozen check allowed the same 3 clock-tree changes and one net on M5 to M7 (``_14831_``).

``make b1-own-checks`` passed at 800 MHz: frozen exceptions equal to the ECO's reports, the class budget, no banned
cell, outline, pins and macros as the base's, scan shift through all 16 chains with chain 0 at 776 and chain 15 at
197 flops, the floorplan check with 3 used spare flops chained and 133 unused in none, SLVT 0%, and the LEF equal
to A0's (1,306 pins, 1,367 shapes). ``make b1-own-checks-1g`` passed the same checks (SLVT 3.7%, 129 unused spare
flops) but the class budget, which misses by 0.5 ps on the port classes' hold as above. ``make b1-cases`` saw the
class budget, the frozen list, the splice and the patch fail on their bad inputs. The hand-off views of both B1
layouts were written by ``make b1-handoff`` and ``b1-handoff-1g``.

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
at 9 cleared, so the clear acted about 11 core edges (1.4 ring cycles) after that edge. The interface now says that
a packet leaves the node at the edge that registers it (c657b02), which puts this inside the window.

b1-gatesim ran ``signoff run signoff/fennec_l2s_b1.toml --only gatesim -j 4`` with a007b24's bench on the netlist
of ``make b1-synth``. All twelve runs passed on it from the three random starts and from all ones, with the same
edge outcomes as b1-function. The check failed on its final netlist, since B1's ECO layout (``build/b1_eco``) did
not exist yet; the whole sign-offs below ran the twelve runs on both B1 layouts' netlists too (gatesim 24 of 24).

.. _Revision B0: b0.rst
