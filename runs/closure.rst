Closure on the cell list
========================

These runs took the signed-off layout of route-7 to the layout that is frozen for the late kit's ECO. They
decided the cell list, traced the hold cells to their causes, judged a wider centre in the floorplan and
checked the queue depth again. The RTL is that of route-7 (commit f77b7b9) in every run. Unless a run names
its own commit, it is a trial built in a scratch copy of the project at 4 threads, and its figures are the
flow's own at SS for setup and FF for hold.

Outline goal
------------

The locked limits now hold the outline at RTL freeze as a goal, ``die_area_um2`` at most 75,500 um2. Run
outline-2 (``signoff run signoff/fennec_l2s.toml --only lock,placement,goals,bench`` on route-7, rebuilt
byte for byte at commit 2c28af8) passed all three goals. Outline-1 ran the narrower ``--only
lock,placement,goals`` that the goal asks for, and its goals check stopped on the two bench figures that the
bench was not run to make, while the die area passed.

::

    PASS  placement    4 of 4 items passed, 32 s
    PASS  bench        15 of 15 items passed, 87 s
    PASS  goals        3 of 3 items passed, 0 s
    figures: bench_hit_latency_cycles=9 bench_hits_per_cycle=0.999 die_area_um2=74660 core_area_um2=72255

Cell list
---------

Synthesis and the layout barred every fractional drive (``*xp*`` and ``*x1p*``), the installed platform's
stock list. Cells-1 is route-7's commit with only those two bars taken out of the synthesis script and the
layout settings, built to GDS. Cells-1-power is ``signoff run ... --only power,slack`` on it.

============================================  ==============  ===============
figure                                        route-7         cells-1
============================================  ==============  ===============
synthesized cells                             37,034          37,933
synthesized cell area without macros (um2)    5,442           4,897
placed cells after placement                  44,483          47,380
placed cells, routed                          50,447          52,576
repair buffers and inverters, routed          12,448          14,149
hold cells                                    5,735           5,001
standard-cell area, routed (um2)              7,890           7,381
die area at 52% (um2)                         74,660          73,568
setup at SS, flow / sign-off (ps)             +102.5 / +94.0  +113.6 / +114.5
hold at FF, flow / sign-off (ps)              +10.2 / +9.0    +10.1 / +8.1
overflow after repair, centre / all (tracks)  66 / 87         79 / 82
router markers                                0               0
power at SS, workload run (mW)                143.9           143.6
============================================  ==============  ===============

Route-7's sign-off figures are signoff-4's. The overflow counts gcell edges over their capacity after the
repair on global routes, binned by the x of each report entry. No edge was short of real tracks in either
run, and the register-file pin channels had none. The router left no marker at the macros' pin edges or
elsewhere.

The bar cost 6% of cell area and 20 ps of setup slack, and bought nothing that a run showed. The fractional
drives were allowed (commits 8f60938 and 4054871). The bars that stay have causes of their own:
``DFFHQx4``, the negative-edge flops and the latches have no scan twin, scan flops come only from the layout's
swap, and delay cells are kept for hold repair. SLVT stays unused, since setup is met by over 100 ps at SS
with LVT and RVT.

The bar on delay cells outside hold repair was judged by hb-1, route-11's commit (b110df2) with the delay cells
allowed in synthesis and in every repair, built with ``make layout`` at 8 threads. The repairs placed 2,290
delay cells that are not hold cells, against 585 in route-11, and setup at SS fell from +98.5 to +75.7 ps on
the flow's own extraction (+68.9 against +104.5 ps after the clock tree), for 348 fewer cells. The bar stays,
with that cause written beside it.

=================================  ===========  ===========
figure                             route-11     hb-1
=================================  ===========  ===========
placed cells                       51,144       50,796
hold cells                         2,781        2,830
delay cells outside hold repair    585          2,290
setup at SS, flow (ps)             +98.5        +75.7
hold at FF, flow (ps)              +13.0        +13.1
=================================  ===========  ===========

Hold cells by cause
-------------------

``make hold-classes`` (scripts/hold_classes.py) follows each chain of hold cells to the endpoints at its end
and counts the cells by the class of endpoint, with the stage that placed them. It fails on a missing or
cut-short DEF and on a hold cell whose fan-out cannot be traced (``make hold-classes-cases``).

=================  =======  ===============  ========
class              route-7  hold-1           route-11
=================  =======  ===============  ========
scan input         3,293    500              660
flop D             1,178    812              1,044
macro data         1,127    1,138            1,011
macro address      39       not separated    46
other and mixed    98       54               20
total              5,735    2,504            2,781
=================  =======  ===============  ========

Scan inputs were the largest class. Across route-7's 11,184 scan links, the 5,060 links between flops on one
clock-tree leaf needed no hold cell, while 1,679 of the 3,179 links between different gated branches and 689
of the 1,159 links between a gated and an ungated branch did. The serpentine stitch ignored the clock gates.
Hold-1 keeps the flops of each clock gate together inside each chain, and the scan hold cells fell from 3,293
to 500 with the chain lengths unchanged. Total scan wire grew from 24.8 to 36.7 mm.

Of the 1,044 hold cells on flop data inputs in route-11, 983 sit behind input ports, mainly ``req_data`` and
``mem_fill_data``. Their cause is the interface's minimum input delay of 0 at the mean clock arrival, which
the specification sets. Clocking those port registers earlier would cost the ``req_data`` setup path, so
they are left. The macro data inputs have a 50 ps hold check in the macros' typical-only views, and the
macros are already clocked one buffer level ahead of the flops that launch into them. Hold-2 hung the macro
clocks one level higher still: it took 170 cells off the macro inputs and added 527 on flop data inputs, so
it was not kept.

Hold-1 was signed off for timing alone: setup +98.3 ps, but hold at FF +7.5 ps, 2.9 ps under the flow's own
figure, and 52 pins of the scan_en tree over the slew limit at SS. The flow had repaired that tree only at
placement, and its own limit reports are empty for a net held by case analysis. Route-10 and route-11 fixed
both (DR-17 and DR-18 in the design review).

Floorplan
---------

The first placement left the outer halves of the bank channels nearly empty while the logic crowded the
centre. Four floorplans with narrower bank channels were placed and globally routed on cells-1's netlist,
each against the unchanged floorplan, which the same settings rebuilt exactly (the control).

=====================================  =========  ==========  ==========  ==========  ==========
figure at global route                 control    fp-1        fp-2        fp-3        fp-4
=====================================  =========  ==========  ==========  ==========  ==========
bank channel (um)                      69.28      60          60          60          60
centre (um)                            66.00      84.55       84.55       66.00       84.55
register-file pin channels (um)        16.28      25.56       16.30       16.28       25.56
wire length, first route               1,069 mm   +2.2%       +3.7%       -2.5%       +0.6%
overflow, first / after repair         103 / 82   93 / 77     151 / 136   155 / 144   62 / 58
setup after repair (ps)                +93.0      +110.9      +117.8      +95.0       +81.7
hold cells                             4,950      5,962       4,897       5,419       6,104
=====================================  =========  ==========  ==========  ==========  ==========

Fp-1 widens the centre, fp-2 also splits the register-file groups apart, fp-3 packs the banks against an
unchanged centre with a strip at each die edge, and fp-4 is fp-1 with 18 um kept between the tag and inner
data macros. In every placed picture the cells gather around the age matrix and in the gap between the bank
rows, and the south half of the centre stays partly empty, so a wider centre did not spread the logic. Moving
the inner data macros outward lengthened their wires, gaps of 13.4 um between a tag and a data macro became
new hot spots, and splitting the register-file groups moved the congestion to their openings. Fp-4 had the
least overflow but gave up 11 ps of setup and added 1,154 hold cells, and the unchanged floorplan already
routes with no marker. The floorplan was kept as it was.

Queue depth
-----------

Route-11 placed 51,144 cells at depth 8. Depth7-1 is route-11's commit with ``QUEUE_DEPTH`` at 7, built
with ``make layout`` at 8 threads: 36,024 synthesized cells, 47,995 placed, 2,483 hold cells, setup +128.1 ps.
By the rule of Queue depth sizing, depth 8 (1,144 above 50,000) is nearer than depth 7 (2,005 below), so the
depth stays 8. A cells-1 build at depth 7, before the scan order, placed 51,369 cells against cells-1's 52,576
at depth 8. Its bench, mutants and coverage passed, with 0.998 hits per cycle.

Frozen layout
-------------

Route-10 (commit 4054871) combined the fractional drives, the scan order by clock gate and hold margins of
13 ps. Sign-off's slack check passed on it, and its electrical check failed on 57 pins of the scan_en tree.
Route-11 (commit 12e418a) repairs that tree on the global routes with its case analysis lifted and a 20%
slew margin, which added 18 cells. It is the layout frozen for the ECO.

=================================  ===========  ===========  ===========
figure                             route-7      route-10     route-11
=================================  ===========  ===========  ===========
placed cells                       50,447       51,126       51,144
hold cells                         5,735        2,777        2,781
setup at SS, flow (ps)             +102.5       +100.1       +98.5
hold at FF, flow (ps)              +10.2        +13.1        +13.0
pins over slew limit, sign-off     0            57           0
router markers                     0            0            0
=================================  ===========  ===========  ===========

Signoff-6 is the whole sign-off command with ``--record`` on route-11 at commit 12e418a: SIGNOFF PASS with
28 checks passed, and the recorded figures in runs/signoff.csv. The project's own checks passed on the same
layout (floorplan, cells, scan shift through all 16 chains of the final netlist, four-state check).

::

    PASS  electrical   13 of 13 items passed, 238 s
    PASS  slack        39 of 39 items passed, 244 s
    PASS  ir           2 of 2 items passed, 888 s
    PASS  drc          3 of 3 items passed, 1338 s
    figures: ... die_area_um2=73545 core_area_um2=71157 cell_area_um2=7309.8 wire_length_um=9.3569e+05
      power_mw=143.73 period_ns=1.25 setup_slack_ns=0.10505 hold_slack_ns=0.010039
    SIGNOFF PASS fennec_l2s: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=====================================  ===============  ===============
figure, sign-off                       signoff-4        signoff-6
=====================================  ===============  ===============
layout                                 route-7          route-11
setup at SS (ps)                       +94.0            +105.1
hold at FF (ps)                        +9.0             +10.0
placed cells, hold cells               50,447, 5,735    51,144, 2,781
standard-cell area (um2)               7,890            7,310
die area (um2)                         74,660           73,545
IR drop at SS, VDD / VSS               1.64% / 1.56%    1.61% / 1.66%
power at SS (mW)                       143.9            143.7
=====================================  ===============  ===============

Not run
-------

Each trial is one run. The spread of hold counts and slack between runs of nearby settings was not measured,
and the floorplan trials were not carried past global route. Hold-1 and hold-2 were not run through the scan
shift simulation or the equivalence check, which route-11 passed in signoff-6 and its own checks.
