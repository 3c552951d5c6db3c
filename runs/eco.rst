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

Not checked: the ECO's swap of a banned cell and its repair branch did not run on this layout, since it had
neither a banned cell nor a slack under the margins. The swap's choice of cell is written for ASAP7's names and
stops on a function with no allowed cell.
