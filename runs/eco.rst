Late kit and ECO
================

The late kit was built from the installed ASAP7 platform by ``make kit`` and compared with it by ``make
check-kit`` (check_kit: PASS, 23,224 checks). ``make check-kit-cases`` made 17 bad kits, and the check failed on
each with the expected message. The release removes 378 cell groups from 72 Liberty files:

=================================================  ===  ===  ===
banned cells                                       R    L    SL
=================================================  ===  ===  ===
flops, latches, scan flops and clock gates         0    0    42
smallest drive of an AOI or OAI function           8    8    8
only drive of an AOI or OAI function               20   20   20
=================================================  ===  ===  ===

The frozen layout is route-7, the layout of signoff-4. Its netlist holds none of the 126 banned cells: the
flow has set every ``xp`` and ``x1p`` drive not to use since the first synthesis, which keeps out every banned
AOI and OAI drive, and it uses no SL cell. eco-1 is ``make eco`` on route-7 at commit 8643bdd. It found no
banned instance, and at the new capacitance its own extraction gave a setup slack of +93.4 ps and a fast-corner
hold slack of +10.3 ps, above the routed margins of 0 and 10 ps, so it left the layout as it was. It changed no
instance, and its DEF and netlist equal route-7's byte for byte.

Eco-so-1 is ``signoff run signoff/fennec_l2s_eco.toml --record`` on eco-1, with the late kit's Liberty and
extraction rules at SS, TT and FF. Every check that judges the layout passed, and the one fault is the frozen
check, which stopped without comparing:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 23 s
           error run: frozen.start is the final layout itself
   SIGNOFF FAIL fennec_l2s_eco (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record

The check takes a layout that equals its start as a configuration fault, whereas here it is the ECO's result.
A trial with a copy of the start under another name stopped the same way, so the check compares content. The
row ``fennec_l2s_eco:frozen`` in signoff/pending holds it open with a ``tool:`` reason, and ``make check-eco``
stands in: it compares the ECO's DEF with the frozen one (outline, 1,306 pins, 20 macros, PASS, with 0 cells
added, removed, resized or moved) and counts banned instances in the netlist and the DEF (0 of 126 cells,
PASS). ``make check-eco-cases`` shows both checks failing on a moved macro, a moved pin, a wider die, a planted
banned cell and a missing netlist. With the row in place, the frozen check alone reads OPEN.

===========================  =====================  =====================
figure                       signoff-4, route-7     eco-so-1, eco-1
===========================  =====================  =====================
kit                          installed              late release
wire capacitance             156.2 pF               168.5 pF
setup slack, SS              +94.0 ps               +84.4 ps
hold slack, FF               +9.0 ps                +9.1 ps
hold slack, SS               +31.1 ps               +33.7 ps
scan shift setup, SS         +842 ps                +837 ps
clock skew                   35 ps                  37 ps
IR drop at SS, VDD / VSS     1.64% / 1.56%          1.64% / 1.56%
power at SS                  143.9 mW               144.1 mW
DRC, LVS, routing            pass                   pass
placed cells                 50,447                 50,447
instances changed                                   0
===========================  =====================  =====================

The higher capacitance costs 9.6 ps of setup slack on the worst path and leaves hold as it was, because the
slower wires delay the data and the clock alike. The setup slack of the frozen layout covers the added
capacitance, as the plan asks, so the ECO has nothing to repair.

Eco-so-2 repeated the whole chain in a fresh clone of commit c2d5782 (``make eco-signoff`` after ``make
signoff``): the kit check passed, the ECO again changed nothing, and the sign-off gave SIGNOFF OPEN with 29
checks passed, all 17 recorded figures matched, and only the frozen check open on its ``tool:`` row. ``make
check-eco`` passed.

Eco-1 did not exercise the ECO's swap of a banned cell or its repair branch, since route-7 had neither a banned
cell nor a slack under the margins. The runs below did.

ECO on a layout with banned cells
---------------------------------

The closure on the cell list allowed fractional drives, so the frozen layout now holds banned AOI and OAI
cells. The ECO was rewritten to resize each one whose function keeps an allowed drive, to rebuild the 20
functions that the release bans in every drive from allowed cells, and to place and route only what it edits
(Fennec-L2S specification, section Late kit and ECO).

Eco-2 was the first run, on cells-1 (the trial layout with fractional drives, 52,576 cells): it found 11,175
banned instances and left none, with no router marker, after one round that gave four edited cells a site of
space at the router's markers. It removed each rebuilt instance and named all its gates anew, so the frozen
check needed placement left out. A trial sign-off of it (eco-trial, ``--only frozen,equiv,slack,drc,lvs,
antenna,routing``) passed every check it ran, with setup +76.0 ps and hold +9.3 ps at FF, once the installed
views of the banned cells were read for the frozen netlist in the equivalence check.

Eco-3 is ``make eco`` on route-11, the frozen layout, at commit e8976cc. A rebuilt function's last gate is
never wider than the banned cell, so it now keeps the instance's name and place, and cells that keep their
width stay locked. Only the new cells and the 570 cells resized to a wider drive were placed.

::

    eco banned instances at the start 12048
    eco resized 8608 rebuilt 3440 with 6765 new cells
    eco cells to place 7335
    eco edits routed setup -5.3 hold 13.0
    eco wiring faults 0 antenna violations 0 router markers 0
    eco banned instances at the end 0
    eco instances changed 18815: resized 8610 replaced 3440 added 6765 moved 437 removed 0
    eco nets rerouted 30563
    eco end setup 5.3 hold 13.0

==========================================  ======  =============================================
change                                      count   mostly
==========================================  ======  =============================================
resized, same width                         8,038   OAI22, AOI22, OAI21 and AOI21 ``xp33`` to ``xp5``
resized to a wider drive                    570     AOI221, AOI211, AOI31 and OAI31 to the next drive
resized by the routed repair                2
replaced, last gate keeps name and place    3,440   OAI221 (2,282), OAI32, OAI322, AOI322, OAI211
added, gates before the last one            6,765   OR2, OR3 and AND cells
moved start cells                           437     all of them resized to a wider drive
removed                                     0
nets rerouted                               30,563
==========================================  ======  =============================================

A layout with banned cells cannot be timed on the late kit, so the ECO times it once its edits are routed.
From +98.5 ps on the installed kit (route-11), the late kit's capacitance and the edits took the worst setup
path to -5.3 ps on the ECO's own extraction, since each rebuilt OAI221 puts two OR gates ahead of a NAND3, and
the routed repair brought it back to +5.3 ps. Hold at FF
stayed at +13.0 ps. ``make check-eco`` passed: 0 of 126 banned cells in 210,666 instances of the netlist and
the DEF, the outline, 1,306 pins and 20 macros as frozen, and the committed list of moved cells equal to the
ECO's. ``make check-eco-cases`` shows each of those checks failing on a bad input: a planted banned cell, a
missing netlist, a moved macro, a moved pin, a wider die, a moved cell that the ECO did not edit, an unreadable
change list, a stale list of moved cells, and a banned cell that the kit lacks.

Eco-so-3 is ``signoff run signoff/fennec_l2s_eco.toml --record`` on eco-3. The frozen check keeps ports, pins,
pin order, outline, placement and the clock tree, with the 437 moved cells excepted by name, and leaves logic
out, which the equivalence check against the frozen netlist covers. The pending row of the frozen check was
removed, since nothing fails under it.

::

    PASS  frozen       7 of 7 items passed, 244 s
            note: placement: frozen.except allows 437 changes
    PASS  equiv        6 of 6 items passed, 202 s
    PASS  slack        39 of 39 items passed, 217 s
    PASS  drc          3 of 3 items passed, 1296 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: ... cell_area_um2=7854.8 power_mw=144.11 setup_slack_ns=0.032839 hold_slack_ns=0.012432
      eco_cells_changed=19252 eco_nets_rerouted=32082
    SIGNOFF PASS fennec_l2s_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

===========================  =====================  =====================
figure                       signoff-6, route-11    eco-so-3, eco-3
===========================  =====================  =====================
kit                          installed              late release
wire capacitance, SS         157.1 pF               170.9 pF
setup slack, SS              +105.1 ps              +32.8 ps
hold slack, FF               +10.0 ps               +12.4 ps
hold slack, SS               +36.3 ps               +36.4 ps
scan shift setup, SS         +798 ps                +811 ps
clock skew                   27 ps                  27 ps
IR drop at SS, VDD / VSS     1.61% / 1.66%          1.61% / 1.66%
power at SS                  143.7 mW               144.1 mW
placed cells                 51,144                 57,909
standard-cell area           7,310 um2              7,855 um2
banned instances             12,048                 0
cells_added                                         6,765
cells_removed                                       0
cells_resized                                       12,050
cells_moved                                         437
nets_rerouted                                       32,082
===========================  =====================  =====================

The frozen check counts a rebuilt instance, which keeps its name with another cell, as resized, so its
cells_resized is the ECO's 8,610 resizes and 3,440 rebuilds together. Its nets_rerouted (32,082) is larger than
the ECO's own 30,563, which compares only each net's wire length, segment count and bounding box.
``make eco-net-changes`` (scripts/net_changes.py) compares every net's routed shapes and vias in route-11's DEF
and eco-3's, and counts 6,765 new nets and 25,317 rewired ones, 32,082 in all, the frozen check's figure. The
1,519 rewired nets that the ECO's list leaves out kept their length, segment count and bounding box: the router
moved a jog of theirs by a track or two while it routed a neighbour. The ECO's setup slack at sign-off is 27.5 ps above its own extraction's, also not
traced. Setup fell by 72 ps from the frozen layout, by the added capacitance and the gate levels of the
rebuilds, and hold at FF rose to +12.4 ps.

Not checked: the SL-to-L swap of flops, latches and clock gates, since no layout of this flow holds an SL cell;
a second ECO on a layout other than cells-1 and route-11.
