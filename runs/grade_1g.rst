The 1 GHz grade
===============

These runs built the 1 GHz grade (``make layout-1g``, 8 threads, into ``build/flow_1g``) on the late kit from
synthesis on, in release 1.0's outline, and signed it off with ``signoff/fennec_l2s_1g.toml``. The RTL is
f77b7b9 in every run. Figures are the flow's own at SS for setup and FF for hold unless a sign-off run is named.
From 1g-2 on, the flow's final figures are taken on OpenROAD's extraction of the final DEF, as sign-off extracts
it (Correlation with sign-off), so they agree with sign-off's.

Trial netlist
-------------

1g-1 (commit 0055e25) is the first build: synthesis at 1,000 ps with LVT and RVT of the late kit and its banned
cells barred, release 1.0's core, the released grid, and setup repair free to use the late kit's SLVT cells.
Synthesis gave 38,369 cells and estimated the period missed by 84 ps before any repair. The layout reached GDS
with 49,913 placed cells, setup +29.4 ps on the router's extraction and hold +13.0 ps, 0 router markers and no
gcell edge short of tracks. Its whole sign-off, 1g-so-1, passed every check but two::

    FAIL  ir           1 of 2 items passed
            fail drop/VSS: 2.0611 % (at most 2), 13 mV at u_return_buffer.u_rf0.u_macro (175.063, 171.072)
    ERROR record       0 of 1 items passed
    SIGNOFF FAIL fennec_l2s_1g (not signed off): 28 passed; failed: ir, record

Setup was +32.1 ps at SS and hold +10.7 ps at FF. The record check had no rows of the grade yet. The drop is
the subject of Power grid of the 1 GHz grade.

Path classes
------------

``make path-classes-1g`` prints the worst setup path of each class at placement and on the final layout, and
``CLASS_SPEF`` times the final layout on sign-off's extraction. The budget of a class is the slack that it must
keep at placement: 10 ps for a class between registers or macros, whose slack the built tree gave back, and for
a port class the most that it lost from placement to the final layout in these runs, plus 10 ps.

==================================  ========  =================  =========  ==========  ===========
class                               budget    1g-1 placement     1g-1 on    1g-6        1g-6 final
                                                                 sign-off   placement
==================================  ========  =================  =========  ==========  ===========
room flag                           +10       +83.9              +116.7     +67.2       +105.4
select loop                         +10       +112.1             +108.7     +71.6       +92.9
crossbar inputs                     +105      +120.7             +27.9      +123.7      +30.3
crossbar outputs                    +26       +82.0              +66.3      +56.9       +45.8
memory-side inputs                  +70       +141.2             +83.3      +141.3      +118.9
memory-side outputs                 +90       +164.7             +191.9     +165.8      +85.5
bank data into the return buffer    +10       +218.6             +167.8     +146.0      +169.4
from and to the macros              +10       +80.0              +97.0      +54.5       +93.7
==================================  ========  =================  =========  ==========  ===========

1g-1's final figures were read on sign-off's extraction with the constraints read before the parasitics, which
moves the port classes by a few ps, because the constraints pick each port delay's reference register when they
are read. From 1g-6 on the report reads them after the parasitics, as sign-off does, and its worst class, the
crossbar inputs at +30.3 ps, equals sign-off's worst setup slack on 1g-so-2. Every class met its budget at
placement on 1g-6.

The room flag's path, route-11's worst with 26 cells and -152 ps at 1,000 ps on the installed kit, now runs
20 to 22 cells from a queue's valid bits to ``u_mem_if.mem_room`` and keeps over 100 ps. Synthesis maps it for
the shorter period, and setup repair put 9 of its 19 gates on SLVT. No class needed a second attempt, and the
RTL change that the plan kept in reserve is not needed.

The crossbar inputs lose the most from placement to the final layout. The worst one, from ``req_data[215]``
(``req_data[247]`` on 1g-1), runs through two hold cells and the port's input cell, which hold repair turned
into a delay cell (HB1xp67) driving 7.7 fF at 180 ps of slew. That slew costs 62 ps of setup time at the port
register, whose clock arrives 38 ps before the mean arrival that the port delay counts from::

    258 ps  clock network delay (mean arrival)      650 ps  input external delay
     28 ps  hold23475 (HB1xp67_ASAP7_75t_R)          44 ps  hold22769 (HB2xp67_ASAP7_75t_R)
    103 ps  input14365 (HB1xp67_ASAP7_75t_R)         220 ps  capture clock    -38 ps  uncertainty
    -62 ps  library setup time                       +31.4 ps  slack (1g-2)

The block's own floor on these inputs is therefore about 650 ps plus the slack in the table, 680 ps on 1g-6,
against the design review's estimate of 663 ps (G-4). The memory-side outputs' worst path on 1g-6 starts at
the core reset synchronizer and crosses its tree, which placement does not see.

Flavours
--------

Synthesis maps to LVT and RVT. Setup repair changes a cell to SLVT on the paths that miss, at placement and
after, and the late kit has no SLVT flop, latch or clock gate. ``make checks-1g`` (cell check) counts:

=========  ================  ================
flavour    1g-1              1g-6
=========  ================  ================
LVT        5,825 (11.7%)     5,734 (11.5%)
RVT        41,446 (83.0%)    42,104 (84.7%)
SLVT       2,642 (5.3%)      1,855 (3.7%)
=========  ================  ================

Of the cells on the worst path to each of a class's 200 worst endpoints on 1g-6, SLVT takes 9 of 19 in the
room flag's cone, 84 of 624 in the select loop, 232 of 412 on the crossbar outputs and 95 of 681 on paths from
the macros, and none of the 424 on the crossbar inputs, whose delay is the hold cells'. Leakage at SS is 2.82 mW on 1g-so-2 against 2.72 mW
on signoff-6 (route-11, no SLVT), and hold at FF is +9.3 ps against +10.0 ps.

Floorplan
---------

The macros stand where release 1.0 placed them, since every class from or to a macro met its budget at
placement with that arrangement and the bank and register-file groups follow the data flow as they did at
800 MHz. Die, core rows, pins and M9 straps equal route-11's (``make checks-1g``, 30 of 30 floorplan items),
and utilization is 53.4%.

Hold cells by class
-------------------

``make hold-classes HOLD_BUILD=build/flow_1g``:

==================  ==========  ==========  ==========
class               route-11    1g-1        1g-6
==================  ==========  ==========  ==========
flop D              1,044       863         674
macro data          1,011       682         668
scan input          660         481         586
macro address       (in total)  50          62
total               2,781       2,100       2,004
==================  ==========  ==========  ==========

The grade has fewer hold cells than route-11 in every class but macro address. The fall was not traced class by
class. Most of the flop-D class still protects the port inputs, whose minimum input delay is 0.

Port reference register
-----------------------

The port delays count from the register nearest the mean clock arrival, which the constraints pick when they
are read. On 1g-3 (the grid of Power grid of the 1 GHz grade) the routed repair read the port inputs' hold at
13.1 ps at FF, and the final extraction, with the constraints read again on it, read 8.4 ps at FF and 10.6 ps
at SS: the repair had counted from another register. With ``routed_reference`` set in the grade, the routed
layout is extracted as sign-off extracts it and the constraints are read again before the routed repair. 1g-4
then ended at hold +31.3 ps at SS and +9.3 ps at FF, with setup +30.4 ps. The remaining 3.8 ps at FF is the
router's heavier extraction, on which the repair works. 1g-5 raised the grade's routed hold margin to 17 ps to
cover it, and the hold cells on the crossbar inputs took setup to -1.6 ps, so it was not kept. 1g-6 is 1g-4
rebuilt from the commit (the same DEF).

Sign-off
--------

1g-so-2 is ``signoff run signoff/fennec_l2s_1g.toml --record`` on 1g-6 at commit 710ad70, which wrote the
grade's rows of runs/signoff.csv::

    PASS  ir           2 of 2 items passed
            drop/VDD 1.1951 % (at most 2), 7.53 mV at u_write_buffer.u_rf1.u_macro
            drop/VSS 1.1595 % (at most 2), 7.3 mV at u_write_buffer.u_rf2.u_macro
    PASS  frozen       4 of 4 items passed          ports, pins, pin_order, outline: 0 changes
    PASS  goals        3 of 3 items passed          die_area_um2 73545 (at most 73600)
    SIGNOFF PASS fennec_l2s_1g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=====================================  =====================
figure                                 1g-so-2
=====================================  =====================
setup slack, func, SS                  +30.3 ps
hold slack, func, FF / TT / SS         +9.3 / +21.0 / +31.3 ps
setup slack, shift, SS                 +630.6 ps
static drop, VDD / VSS, SS             1.195% / 1.160%
placed cells, cell area                49,693, 7,341 um2
die, utilization                       73,545 um2, 53.4%
clock latency SS, skew, port skew      251 ps, 30 ps, 11 ps
power at SS, macros, leakage           179.5 mW, 163.3 mW, 2.82 mW
router markers, DRC violations         0, 0
=====================================  =====================

``make checks-1g`` on 1g-6 passed: 0 banned instances in netlist and DEF, 30 of 30 floorplan items (die,
core rows, 1,304 pins and the M9 straps as route-11's), 49,693 cells with 3.7% SLVT and no SLVT register, and
scan shift through all 16 chains.

Not checked
-----------

- Each configuration of the grade is one run; the spread between runs was not measured.
- The crossbar-input floor is one layout's figure, and its slew-driven setup time was not repaired at its cause
  (a real buffer at the port ahead of the hold cells).
- TT and the shift mode's path classes were not read by class; sign-off judges them whole.
