Revision B0
===========

Revision B0 adds ring register 5, the queue demand marks, and is carried into both released layouts by a
functional ECO (Fennec-L2S specification, section Revision B0). These runs wrote the bench and the RTL patch,
built the ECO with ``eco/b0_eco.tcl`` on eco-3 (``make b0-eco``) and on 1g-6 (``make b0-eco-1g``), and signed off
both B0 levels. ECO figures are the ECO's own final figures, taken on OpenROAD's extraction of the written DEF
with the late kit's rules, at SS for setup and FF for hold.

The bench and the RTL change
----------------------------

The released bench run on the B0 RTL (b0-a0bench, ``signoff run signoff/fennec_l2s_b0.toml --only design,bench``
with the empty testbench patch) failed its ring run, as B-1 expects::

    FAIL  bench        14 of 15 items passed
            fail run/test=ring: BENCH FAIL (2 errors), after: ERROR 1065.920 ns core cycle 853 ring cycle 107:
            ring output valid 1 write 0 node 31 addr 05 data 00000100, expected valid 1 write 0 node 31 addr 05
            data 00000000

Eight misses to bank 1 had left a mark of 8 in bits [9:5]. The B0 bench, written from the specification's
Register ring section as ``eco/b0/tb.patch``, was then run on A0's RTL with the simulator (each run alone, 1,250
ps) and failed every new sequence, which is the reason for the RTL change. The ten other A0 runs passed.

==================  ======  ===========================================================================
run                 errors  first failing line
==================  ======  ===========================================================================
marks_burst         8       bank 0: 16 misses with fills held: register 5 reads 00000000, expected 00000010
marks_short         12      bank 0: eight hits in eight cycles, register 5 reads 00000000, expected 4 to 8
marks_clear         16      1 ring cycle after the clear: reads 00000000, expected 00002570
marks_enable        2       counting on with 11 misses held: reads 00000000, expected 00058000
marks_core_reset    9       read while rst_core_n is low: reads 00000000, expected 000524ce
marks_ring_reset    4       32 ring cycles after the ring reset: reads 00000000, expected 0003340a
ring                19      eight misses to bank 1: reads 00000000, expected 00000100
==================  ======  ===========================================================================

On the B0 RTL all twelve runs pass (the eleven of A0 and ``+test=marks``, which ran six sequences at first), in
3.3 s of simulation. The held bursts read 16, 13, 10 and 15 in banks 0 to 3, which is 8 queue entries plus the
bank's requests in the input FIFO. Mutants on B0 caught 27 of 30 over all modules and 19 of 20 in control, with
the survivors of A0 (run record "Bench, mutants and coverage"), and coverage reached 657 of 657 lines and 216 of 216 branches
(A0: 636 and 208). The default draw put few mutants in the B0 logic, so four more draws (seeds 2 to 5) were
run. Each met the bars, and every mutant that they drew in the B0 logic was caught. Their survivors in logic
that A0 has too were not all listed before. lc-default and lc-seed2 to lc-seed5 repeated the draws at 5e915ec, whose
patches are those of 2191af3:

=======  ========  ========  ==================================================================================
draw     all       control   survivors
=======  ========  ========  ==================================================================================
default  27 of 30  19 of 20  hit count bit 23 of the snapshot stuck at 0, tag macro clock inverted, write
                             buffer allocation one-hot bit 61 stuck at 0, return buffer t4_has_data stuck at 1
                             (control); A0's own survivors
2        28 of 30  19 of 20  write buffer release one-hot bit 20 inverted, a queue payload gate's clock
                             inverted, ring node snap_ack stuck at 1 in the copy capture (control)
3        27 of 30  20 of 20  age matrix bit older[347] stuck at 0, write buffer release one-hot bit 37 stuck at
                             0, a queue payload gate's clock inverted
4        28 of 30  19 of 20  counters cfg_ack stuck at 1 in the copy capture, queue 1 dependency bit 6 stuck at
                             0, return buffer second free slot stuck at 0 (control)
5        26 of 30  18 of 20  write buffer second_free logic (two), conflict count bit 27 stuck at 0, ring
                             node's core reset level stuck at 1, bank 3 s3_wait_fill reset lost (control),
                             return buffer second free slot stuck at 0 (control)
=======  ========  ========  ==================================================================================

The ring node's core reset level stuck at 1 leaves the ring's half of the copy loops running through a core
reset. Within the clock and reset rules no port shows it, since the stale copy that it leaves is replaced
before the credits return. The interface states the rule (section Resets), and ``make b0-loop-reset`` now checks
it by a top that wraps the ``marks``, ``core_reset`` and ``ring`` runs of the B0 bench and reads the four loop
toggles. The sign-off bench may not reach inside the design, so this check stands outside the mutant count.
It passes on B0 (25 and 282 checks of the two halves in ``marks`` with the bench's final sequences), and ``make b0-bench-cases`` shows it
failing on copies of the RTL with either synchronized reset level held high::

    rst_core_n held low for 3 clk_ring cycles must reset the ring node's half of the copy loops, at the clk_ring
    edge at 27235.920 ns: cfg_req 1 snap_ack 0

The B0 bench then gained five sequences in ``+test=marks`` for the other survivors (3da598f, described in the
specification's Verification section), and the draws were run again on it (lc-seed2 and lc-seed4 at 755eaf1,
b0-seed3 and b0-seed5 at 3da598f, b0-so-3 for the default draw):

=================================================  ==========================================================
survivor                                           outcome
=================================================  ==========================================================
write buffer release one-hot bit 20 inverted (2)   caught by ``write_buffer_held``: 28 entries held, then
                                                   new writes take the entries that bank 1 released
queue 1 dependency bit 6 stuck at 0 (4)            caught by ``queue_dependency``: 8 memory reads, expected 7
return buffer second free slot stuck at 0 (4, 5)   caught by ``return_slots``: 64 admissions took 81 cycles
age matrix bit older[347] stuck at 0 (3)           caught by ``wake_pairs``: two grants in one cycle, the
                                                   reads merged, then a hang
write buffer second_free logic (5, two)            no port shows it: only entries 53 and 57 take that step,
                                                   and with at most 40 entries in use and the lowest free
                                                   entry always taken, neither is reached
write buffer release one-hot bit 37 stuck at 0     no port shows it: one entry leaks, and 41 of 64 entries
(3)                                                are never all in use
bank 3 s3_wait_fill reset lost (5)                 no port shows it: the flag loads 0 at the next edge, while
                                                   the reset synchronizer still holds every consumer in reset
snap_ack and cfg_ack stuck at 1 in the copy        no port shows it: the copy is taken during half of the
capture (2, 4)                                     handshake instead of once, so values arrive whole and no
                                                   later than before, within the 16 ring cycles allowed
queue payload gate and tag macro clocks inverted,  not shown in zero-delay simulation, and counter bits above
hit count bit 23, conflict count bit 27            what a short run reaches
ring node's core reset level stuck at 1 (5)        checked by ``make b0-loop-reset`` outside the mutant count
=================================================  ==========================================================

The "no port shows it" rows were found by reading the RTL and are not proved. The draws now read:

=======  ==============  ==============  ==============  =============  ======================================
draw     all, before     all, after      control, after  lines and      survivors after
                                                         branches
=======  ==============  ==============  ==============  =============  ======================================
default  27 or 26 of 30  26 of 30        19 of 20        100% / 100%    8, 16, 30, 112 (A0's) and 0 (see
                                                                        below)
2        28 of 30        29 of 30        19 of 20        100% / 100%    24 (clock), 100 (snap_ack)
3        27 of 30        28 of 30        20 of 20        100% / 100%    6 (bit 37), 12 (clock)
4        28 of 30        29 of 30        20 of 20        100% / 100%    2 (cfg_ack)
5        26 of 30        26 of 30        19 of 20        100% / 100%    4, 21 (second_free), 7 (bit 27), 12
                                                                        (core reset level), 93 (s3_wait_fill)
=======  ==============  ==============  ==============  =============  ======================================

Mutant 0 of the default draw (bit 4 of the memory interface's room sum inverted) is equivalent when its proof
finishes within the minute that the mutant check gives it. In the ``--only`` runs it did, and the draw read 27
of 30. In the whole sign-offs b0-so-2 and b0-so-3, run two at a time, it did not, and the draw read 26 of 30,
exactly the bar. The twelve runs take 2.3 to 3.2 s of simulation.

The reference model gained the ring registers with a revision switch (A0 reads register 5 as 0) and the
demand marks in its throughput model, with seven new tests. All 21 model tests pass.

The ECO
-------

b0-1 and b0-1g-1 were the first full runs. Both met timing, but the copied cones were traced back to registers
and pins only, so they held their own copy of the reset bypass cells and tapped the reset pins (B-7), and the
routed repair buffered the tie nets of register files that B0 does not touch, 85 cells at 800 MHz (B-8). The
cones now stop at cells that the RTL names (b0-2a, 397 to 389 gates), and the start's untouched nets are held
out of the repair (b0-2).

b0-2 showed what holding the nets cost: all 20 new snapshot flops had gone to the nearest leaf of the snapshot
gate's tree, that leaf came 28 ps later, and start scan paths into it kept 5.1 ps of hold at FF with no repair
allowed on their nets (B-9)::

    Startpoint: u_counters.snap_data[14]$_DFF_P_
    Endpoint: u_counters.snap_data[77]$_DFF_P_
      166.3  clock network delay (propagated)     (launch 138.1)
        5.1   slack (MET)

A leaf now takes at most a fifth more sinks, four at least, and the data and scan inputs of start flops on a
leaf with new sinks are left to the repair (b0-3, hold 12.6 ps). The first sign-off of b0-3 and b0-1g-2
(b0-so-1, b0-1g-so-1) then failed three checks besides the missing record rows::

    FAIL  frozen       fail clock_tree: 80 changes: u_counters.mark[0]$_SDFFE_PP0P_ (added) ...
    FAIL  electrical   fail port_buffers: 22 ports meet logic with no buffer or pad between: ring_in_addr[0] ...
    FAIL  clocks       fail slew/func/TT: 75.131 ps (at most 60), u_counters.snap_data[106]$_DFF_P_/CLK

The frozen check needs the new flops and the removed gates by name, which ``eco/b0_frozen.py`` now writes from
the ECO's change list into ``signoff/fennec_l2s_b0.frozen.toml`` and ``fennec_l2s_1g_b0.frozen.toml`` (``make
b0-frozen``), and which the own checks hold to the ECO. The new gates had taken the ring ports straight from
their pins, beside A0's input buffers (B-6); they now take the buffer's output (b0-4). The snapshot bits had been
placed between the marks and the ring node, about 100 um from their gate's leaf buffers at the west edge
(b0-5 placed them by their gate's flops). Placing each flop by its neighbours still stretched cones towards far
fan-outs: in b0-1g-4 the demand counters read -93.7 ps at placement. Each new flop now goes to its unit, the
centre of the start flops of the same top-level instance and clock group (demand counters by the input FIFO,
marks by the counters, snapshot bits by the snapshot, shadow bits by the ring node's flops), the gates between
follow their neighbours, and the new cells and nets are repaired at placement, as the layout's own placement
stage does, with start cells and untouched nets held (b0-7, b0-1g-6).

============  =======  ===========  ========  ===========  ============  =================  ===============
run           commit   start        added     removed      nets          setup SS (ps)      hold SS / FF
                                                           rerouted                         (ps)
============  =======  ===========  ========  ===========  ============  =================  ===============
b0-1          3a65975  eco-3        600       101          1,068         +32.3              not kept / +12.5
b0-1g-1       50b8058  1g-6         609       104          1,031         +29.5              not kept / +9.1
b0-2a         dac0d3a  eco-3        592       101          not kept      +32.1              +33.6 / +12.6
b0-2          trial    eco-3        497       101          867           +32.1              +12.3 / +5.1
b0-3          aa31a95  eco-3        498       101          888           +32.1              +33.1 / +12.6
b0-1g-2       aa31a95  1g-6         527       104          1,027         +29.5              +31.1 / +9.0
b0-4          feaade8  eco-3        488       92           888           +32.2              +33.0 / +12.5
b0-1g-3       feaade8  1g-6         509       95           992           +29.5              +31.1 / +9.1
b0-5          65e2cd8  eco-3        491       92           757           +32.9              +31.2 / +12.6
b0-1g-4       65e2cd8  1g-6         507       95           735           +29.5              +31.1 / +9.1
b0-6          2918899  eco-3        550       92           894           +32.8              +36.1 / +12.4
b0-1g-5       2918899  1g-6         566       95           1,049         +29.5              +30.8 / +9.1
b0-1g-x       9dbe39b  1g-6         stopped before routing: a net that the placement repair removed
b0-7          2191af3  eco-3        599       92           933           +32.8              +35.2 / +11.4
b0-1g-6       2191af3  1g-6         603       95           1,034         +29.5              +30.8 / +9.0
============  =======  ===========  ========  ===========  ============  =================  ===============

No start cell moved or changed size in any run, and none of the routed runs left a router marker, an open net
or an antenna violation. b0-6 and b0-1g-5 placed the flops by unit without the placement repair, and their
cones' long unbuffered wires read -449 and -967 ps (demand counters, marks) at placement, -319 and -790 ps in
the grade, though both met timing once routed and repaired. b0-1g-x stopped when a net that the new placement
repair had removed was opened for routing; the script now skips such nets.

Path classes
------------

``make b0-path-classes`` and ``b0-path-classes-1g`` time each class at the ECO's placement (placement parasitics,
ideal clocks, after the placement repair) and on the final layout, and A0's start by the same script. The final
figures are taken on OpenROAD's extraction of the final DEF, as sign-off extracts it (Correlation with
sign-off). Every new class keeps more than its +10 ps at placement, and the three classes that bind A0 lose at
most 2.6 ps against the 5 ps allowed.

==========================  =========  =========  =========  =========  =========  =========
class (ps)                  eco-3      b0-7       b0-7       1g-6       b0-1g-6    b0-1g-6
                            final      placement  final      final      placement  final
==========================  =========  =========  =========  =========  =========  =========
room flag                   +32.8      +28.0      +32.8      +105.4     +85.5      +102.8
select loop                 +93.4      +100.8     +93.3      +92.9      +91.8      +90.5
crossbar inputs             +99.4      +67.9      +99.6      +30.3      +45.1      +29.4
crossbar outputs            +116.8     +128.9     +113.1     +45.8      +67.7      +44.4
memory-side inputs          +162.5     +178.9     +162.8     +118.9     +116.2     +118.0
memory-side outputs         +172.0     +166.1     +167.9     +85.5      +87.8      +63.9
bank data to return buffer  +287.6     +331.2     +287.9     +169.4     +152.3     +169.9
macros                      +119.1     +99.7      +119.1     +93.7      +55.9      +95.3
demand counters                        +158.4     +164.0                +179.5     +73.8
marks                                  +195.3     +344.6                +172.5     +182.5
snapshot bits                          +767.0     +816.7                +546.5     +567.3
shadow bits                            +1035.9    +1036.3               +770.3     +772.9
read multiplexer                       +4086.5    +4042.6               +4331.4    +4320.5
==========================  =========  =========  =========  =========  =========  =========

The grade's memory-side outputs lost 21.6 ps (+85.5 to +63.9 ps) and the 800 MHz ones 4.1 ps. The path classes
now print the whole worst path of this class. In both grades it starts at the core reset synchronizer, whose
select gate now also drives the tap buffer of the new flops' reset logic (B-7). In the grade that gate's load
rose from 12.5 to 16.7 fF and its output slew from 71.5 to 94.3 ps, and the next buffer slowed with it. The
synchronizer's leaf clock buffer also took one of the new flops:

==================================  ==========  ==========
arrival at ``mem_fill_ready`` (ps)  1g-6        b0-1g-6
==================================  ==========  ==========
clock at the synchronizer           274.0       277.5
synchronizer output                 341.7       346.6
select gate (6 to 7 loads)          397.0       410.3
next buffer                         490.3       511.8
port                                718.9       740.9
==================================  ==========  ==========

The 90 buffers of the placement repair are not on the path. At 800 MHz the select gate went from 2 to 3 loads
and the path lost 4.5 ps. The class has no B0 budget and keeps +63.9 ps at 400 ps outside, so the tap was left
where it is.

Sign-off
--------

b0-so-2 and b0-1g-so-2 ran ``signoff run signoff/fennec_l2s_b0.toml --record`` and ``fennec_l2s_1g_b0.toml
--record`` (7 cores each) on b0-7 and b0-1g-6 at commit 2191af3, after the frozen exceptions of e75d778 were
written again from their change lists (no name changed). Both gave SIGNOFF PASS with 29 checks passed::

    PASS  frozen       7 of 7 items passed
    PASS  goals        8 of 8 items passed
    figures: ... power_mw=144.2 period_ns=1.25 setup_slack_ns=0.032796 hold_slack_ns=0.011384 ...
    SIGNOFF PASS fennec_l2s_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    figures: ... power_mw=179.6 period_ns=1 setup_slack_ns=0.028543 hold_slack_ns=0.009372 ...
    SIGNOFF PASS fennec_l2s_1g_b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

===============================  ===============  ===============  ===============  ===============
figure                           eco-3 (eco-so-3)  b0-7 (b0-so-2)  1g-6 (1g-so-2)   b0-1g-6
                                                                                    (b0-1g-so-2)
===============================  ===============  ===============  ===============  ===============
setup, worst path (ps)           +32.8            +32.8            +30.3            +28.5
worst setup path                 room flag        room flag        crossbar input   crossbar input
hold at FF (ps)                  +12.4            +11.4            +9.3             +9.4
static IR drop VDD / VSS         1.61 / 1.66%     1.61 / 1.66%     1.20 / 1.16%     1.20 / 1.16%
power at SS (mW)                 144.1            144.2            179.5            179.6
clock pin slew at TT (ps)        35               39               32               38
cells added / removed                             599 / 92                          603 / 95
cells moved / resized                             0 / 0                             0 / 0
nets rerouted, frozen check                       1,046                             1,167
===============================  ===============  ===============  ===============  ===============

The frozen check found no change to ports, pins, pin order, outline, placement or clock tree beyond the 80 new
flops and the removed gates that the exceptions name, and no exception that matches nothing. The goals hold
599 and 603 added cells within the specification's 400 to 700, 92 and 95 removed within 150, and no start cell
moved or resized. The ECO counts 933 and 1,034 rerouted nets where the frozen check counts 1,046 and 1,167.
``make b0-net-changes`` and ``b0-net-changes-1g`` compare every net's routed shapes and vias in the start's DEF
and the final one:

=====================================  ==========  ==========
nets                                   b0-7        b0-1g-6
=====================================  ==========  ==========
new                                    599         603
removed                                92          95
rewired                                355         469
changed in all                         1,046       1,167
rewired, not in the ECO's list         21          38
=====================================  ==========  ==========

The ECO's list leaves out the removed gates' nets and the rewired nets whose length, segment count and
bounding box stayed the same, a jog that the router moved by a track while it routed a neighbour. With these
the count is the frozen check's. The late kit's ECO differs for the second reason alone (run record "Late kit and ECO", section on sign-off).

``make b0-own-checks`` and ``b0-own-checks-1g`` passed on both layouts: the committed frozen exceptions equal
the change lists, no banned cell (126 banned, 0 used), outline, pins and macros as the start's, scan shift
through all 16 chains (839 shift cycles), the floorplan rules (23 and 30 checks), SLVT 0% and 3.7% with no
SLVT register, and ``compare_lef: PASS (same footprint and pins)``, 1,306 pins and 1,367 pin shapes equal to
A0's LEF. The hand-off views of both layouts were written by ``make b0-handoff`` and ``b0-handoff-1g``.
``make b0-cases`` and ``b0-frozen-cases`` saw every bad input of B0's own scripts fail.

b0-7's final DEF has the MD5 sum 17f47dc0 and b0-1g-6's bfd91e09. The release clone of release 1.2 rebuilt both
byte for byte with A0's three layouts (Releases).

After the bench's five new sequences, b0-so-3 and b0-1g-so-3 ran ``make b0-signoff`` and ``b0-signoff-1g`` (7
cores each, side by side) at 3da598f on the same layouts, which ``make b0-eco`` and ``b0-eco-1g`` left byte for
byte. Both gave SIGNOFF PASS with 30 checks passed, the record check among them (18 of 18 figures within 2% of
runs/signoff.csv), and every figure of the table above is unchanged. The bench passed 16 of 16 items on the RTL
and gatesim 24 of 24 on both netlists, mutants 26 of 30 and 19 of 20 (mutant 0 undecided, as above),
coverage 100% of lines and branches. The own checks passed again::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fennec_l2s_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS fennec_l2s_1g_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

Spare cells
-----------

Both B0 layouts now carry groups of spare cells (specification, section Revision B0, Spare cells), placed by
``eco/b0_spares.tcl`` after the ECO's routed repair and before fill. b0-8 and b0-1g-7 were built by ``make
b0-eco`` and ``b0-eco-1g`` at da0268d (4 threads, under two minutes for each whole ECO). The later commits of
this section change no input of the ECO but a tidied stage script, after which both layouts rebuilt byte for
byte, and the final DEFs have the MD5 sums 63936772 and 03423752. The stage
prints its own lines (b0-8)::

    spares band south rows 314 to 319, y 86.94 to 88.56 um, 340 buffers (gap median 13 a row)
    spares band north rows 461 to 466, y 126.63 to 128.25 um, 323 buffers (gap median 13 a row)
    spares sample points 9694 on a 2 um grid, candidate centres 6598
    spares groups 65 cells 845 (1.45% of 58416 placed cells)
    spares worst distance 23.3 um (bound 25.0), in the doubled regions 16.3 um (bound 17.7), largest move from a planned centre 1.3 um

==================================  ==================  ==================
figure                              b0-8                b0-1g-7
==================================  ==================  ==================
groups                              65                  63
spare cells (with the ties)         845 (1.45%)         819 (1.63%)
each type, the flops twice          65                  63
worst distance, stage / check       23.3 / 24.0 um      23.3 / 24.1 um
in the doubled regions              16.3 / 16.7 um      15.9 / 16.7 um
bus repeater bands (rows)           314-319, 461-466    314-319, 453-466
largest move from a planned centre  1.3 um              0.8 um
==================================  ==================  ==================

The stage samples on a 2 um grid and the check (``make b0-spares-check``, ``b0-spares-check-1g``) on a 1 um
grid, which reads up to 0.8 um more. Both checks passed, with every group whole, every input tied, outputs open
and no spare in a halo, pin-edge strip or band. The doubled regions differ between the grades, because the
grade's placement put the input FIFO's and the return buffer's control flops elsewhere (the return buffer's
control at y 166 to 211 um in the grade, at y 92 to 128 um at 800 MHz). The legaliser reported 9 spares of
b0-8 moved more than 12 rows (``spare_g34_flop1`` by 9.3 um) and 2 of b0-1g-7 (3.6 um), since no site was free
nearer, so group 34's cells lie up to 7.1 um from their centre.

The B0 ECO is unchanged up to the stage. The released script with only a ``write_def`` added before fill, run
at 4 threads, rebuilt b0-7 and b0-1g-6 byte for byte (MD5 17f47dc0 and bfd91e09), and its DEF at that point
equals ``repaired.odb`` of b0-8 and of b0-1g-7 written as DEF (``cmp``, both grades). The ECO's own final
figures moved by at most 0.3 ps (setup +32.5 against +32.8 ps at 800 MHz, +29.5 in the grade, hold +11.3 and
+9.0 ps at FF). The tie nets routed without a router marker, and the router also rewired 90 start nets of b0-8
and 72 of b0-1g-7 around the new cells (1,088 and 1,169 rerouted nets by the ECO's count, against 933 and
1,034).

Two trials and a probe came first:

- b0-8a (trial) stopped with ``spares: 452 sample points have no candidate centre within their radius``. They lay in
  the channels between the tag macros and the inner data macros at the die's north and south edges, 18 um
  wide, whose two pin-edge strips leave 10 um. A 4 um clearance on a 3 um candidate grid left no centre
  there. The grid is now 2 um and the clearance 3 um.
- b0-8b (trial) stopped with ``spare_g59_flop1 was legalised into a keep-out``: the legaliser moved it 4.3 um into the
  pin-edge strip of ``u_bank1.u_data1``, because it reads the strips' soft blockages as open rows. The strips
  and bands are now held by hard blockages while the spares are legalised, and removed after.
- A frozen check alone on b0-8 (``--only frozen``) failed ``clock_tree: 130 changes: spare_g10_flop1
  (added) ...``: the comparison counts the spare flops as added clock-tree cells although their clocks are tied
  low. ``eco/b0_frozen.py`` now lists them, and ``make b0-frozen`` wrote both exceptions again.

The first ``make b0-own-checks`` failed the floorplan check (``scan flops chained 11280 of 11410``), since the
spare flops are in no chain by design. The check now counts them apart and fails a spare flop in a chain (case
``chain_spare_flop`` in ``make check-cases``). Both own checks then passed: exceptions equal to the change
lists (80 new flops, 130 and 126 spare flops, 92 and 95 removed cells), no banned cell, outline, pins and
macros as the start's, scan shift through all 16 chains (839 shift cycles), floorplan (24 and 31 checks, spare
flops 130 and 126, none in a chain), SLVT 0% and 3.7% with no SLVT register, and the LEF equal to A0's. The own
checks now also run the spare check and the digest comparison, and passed again with them after the sign-off.

``make spares-cases`` saw six bad layouts fail the spare check (group 30 at the ring node removed, a flop clock
cut from its tie, a spare moved into the south band, a regular-threshold spare, a banned drive, a spare output
on the tie net). ``make b0-digest`` wrote the digests of both bases (211,528 and 203,377 instances, sha256
286e2578 and 9db5d756, 1.4 MB each gzipped), ``make b0-digest-compare`` and ``b0-digest-compare-1g`` found the
rebuilt layouts equal to them, and ``make digest-cases`` stopped at ``hold16454`` moved by one site.
``make b0-frozen-cases`` and ``make check-cases`` passed.

b0-so-4 and b0-1g-so-4 ran ``signoff run signoff/fennec_l2s_b0.toml --record -j 4`` and
``fennec_l2s_1g_b0.toml --record -j 4`` side by side on b0-8 and b0-1g-7 at e42cbc5 (56 and 57 minutes). Both
gave SIGNOFF PASS with 28 checks passed::

    PASS  frozen       7 of 7 items passed, 342 s
    PASS  goals        8 of 8 items passed
    figures: ... cell_area_um2=8014.8 ... power_mw=144.2 period_ns=1.25 setup_slack_ns=0.032521 hold_slack_ns=0.011375 ...
    SIGNOFF PASS fennec_l2s_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

    figures: ... cell_area_um2=7500.1 ... power_mw=179.61 period_ns=1 setup_slack_ns=0.029644 hold_slack_ns=0.009372 ...
    SIGNOFF PASS fennec_l2s_1g_b0: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The record check is not applicable in a run that records (``16 figures were written to runs/signoff.csv, not
compared``), and the lock check found no ``../shared/lock`` beside this checkout, so the project was not
compared with the lock in these runs. Both were counted among the 30 checks of b0-so-3.

===============================  ===============  ===============  ===============  ===============
figure                           b0-7 (b0-so-3)   b0-8 (b0-so-4)   b0-1g-6          b0-1g-7
                                                                   (b0-1g-so-3)     (b0-1g-so-4)
===============================  ===============  ===============  ===============  ===============
placed cells                     58,416           59,261           50,201           51,020
cell area (um2)                  7,915.3          8,014.8          7,403.7          7,500.1
utilization                      54.2%            54.4%            53.5%            53.6%
setup, worst path (ps)           +32.8            +32.5            +28.5            +29.6
hold at FF (ps)                  +11.4            +11.4            +9.4             +9.4
static IR drop VDD / VSS         1.61 / 1.66%     1.61 / 1.66%     1.20 / 1.16%     1.20 / 1.16%
power at SS (mW)                 144.20           144.20           179.60           179.61
leakage at SS (mW)               2.734            2.742            2.823            2.831
clock pin slew at TT (ps)        39               39               38               38
cells added / removed            599 / 92         1,444 / 92       603 / 95         1,422 / 95
cells moved / resized            0 / 0            0 / 0            0 / 0            0 / 0
nets rerouted, frozen check      1,046            1,213            1,167            1,306
===============================  ===============  ===============  ===============  ===============

The spares add 99.5 and 96.4 um2 of cells (1.3% of the cell area) and 7 to 8 uW of leakage, and no timed endpoint,
since their clocks and inputs are tied. The frozen check found no change beyond the exceptions, which now name
the spare flops, and the goals hold 1,444 and 1,422 added cells within 1,245 to 1,545 and 1,219 to 1,519 (the
marks' 400 to 700 plus 845 and 819 spares). Mutants read 26 of 30 at 800 MHz with mutant 0 undecided again, and
27 of 30 in the grade, which is the load-dependent verdict of the default draw's mutant 0 described above.
runs/signoff.csv holds the new figures of both levels.

Not run or open: the lock comparison (no lock beside the worktree), ``make b0-net-changes`` and the path classes
on b0-8 and b0-1g-7 (the ECO's own setup figures moved by at most 0.3 ps), the hand-off views' use by a chip
top, and any B1 step, which this revision only prepares.
