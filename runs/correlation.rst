Correlation with sign-off
=========================

The flow and the ECO print their own setup and hold figures at the end of each run, and the 1 GHz grade takes
its margins from them. On the late kit these figures read setup 27.5 ps below sign-off. Eco-3 printed setup
+5.3 ps at SS and hold +13.0 ps at FF, while eco-so-3 read +32.8 ps and +12.4 ps on the same DEF. On the
installed kit the gap was 6.6 ps (route-11 +98.5 ps against signoff-6 +105.1 ps).

Cause
-----

Both sides report the same worst path, from ``u_queue3.valid[5]`` to ``u_mem_if.mem_room``. Stage by stage, the
ECO's reading of its 29 cell stages is 27.9 ps longer than sign-off's (1,170.3 against 1,142.4 ps from clock
pin to D), with every stage 0.3 to 3.1 ps slower and every load 2% to 9% heavier. Launch and capture clocks
each arrive about 2 ps earlier in the ECO's reading, which nearly cancels, and clock reconvergence pessimism and
the setup time differ by 0.3 ps each::

    flow, eco-3      rebuffer1423/Y (BUFx4_ASAP7_75t_L)   26.5 fF  66.1 ps    slack 5.3
    sign-off         rebuffer1423/Y (BUFx4_ASAP7_75t_L)   25.6 fF  64.8 ps    slack 32.8

The path was then timed in standalone sessions that changed one input at a time. A session set up as sign-off
sets up its SS corner (OpenROAD, one corner, sign-off's Liberty list with the removed views, the SPEF read
before and after the SDC) reproduced eco-so-3, and a session set up as the ECO's last step (two corners, the
flow's Liberty, the SDC read first) reproduced eco-3. Exchanging the SPEF alone moves each to the other's
figures:

=========================================  ======================  =========  ===========  ===========
session                                    parasitics              setup SS   hold SS      hold FF
=========================================  ======================  =========  ===========  ===========
eco-so-3, sign-off                         sign-off's extraction   +32.8      +36.4        +12.4
as sign-off, SS only                       sign-off's extraction   +32.84     +36.45
as sign-off, SS only                       the ECO's eco.spef      +5.36      +36.64
as the ECO's last step                     sign-off's extraction   +32.8      +36.4        +12.4
as the ECO's last step                     the ECO's eco.spef      +5.3       +36.7        +13.0
=========================================  ======================  =========  ===========  ===========

Liberty, the SDC's derates and the macros' own derate, clock reconvergence pessimism and the reading of one
SPEF into both corners therefore account for nothing at one decimal. Sign-off extracts once with OpenROAD and
reads the same file at SS, TT and FF (the three files are equal), which is what the ECO does with its own file.
The ECO's figure is taken after its final extraction, on the layout with fill, and that extraction equals
what the router extracts from eco.odb in a fresh session.

The two extractions differ on the same DEF and the same rules file:

=========================================  ============  ===========  ===========  ==============
extraction of eco-3                        total         grounded     coupling     resistance
=========================================  ============  ===========  ===========  ==============
OpenROAD, as sign-off (late rules)         170.89 pF     75.52 pF     95.37 pF     29.43 MOhm
router's own (late rules)                  183.05 pF     111.00 pF    72.05 pF     29.03 MOhm
OpenROAD (installed rules)                 158.49 pF
router's own (installed rules)             169.69 pF
=========================================  ============  ===========  ===========  ==============

The router's extraction reads 7.1% more wire capacitance with either kit's rules, 12.7% more on the median
net, 16% on two-pin nets and 4.5% on nets above 20 fF. A fit over all nets gives about 0.019 fF a pin and
4.6% of the wire, so it is not one cause, and it was not traced further inside the router. The layer RC of
the late kit (``setRC.tcl``) changes neither extraction's capacitance. Its via resistances are the ones that
sign-off sets, and OpenROAD's extraction with them gives sign-off's SPEF byte for byte below its header.

The late kit did not widen the gap. The register path above reads 124.0 ps on route-11's own SPEF and
151.0 ps on signoff-6's, 27.0 ps apart. On route-11 the worst path is the input port ``req_addr[22]``, with
three cells and little wire, so the same excess cost 6.6 ps there. The ECO's rebuilds made a long register
path the worst one, and there the excess costs 27.5 ps.

A second, smaller difference showed once the parasitics agreed. The SDC refers each port delay to the
register nearest the mean clock arrival, which it measures when it is read. The final step read the SDC
before any parasitics and sign-off reads it after them, so route-11's port path counted from a register at
265.3 ps in the flow and 268.4 ps at sign-off (setup +108.3 against +105.1 ps).

Fix
---

The figures of a finished layout are taken on OpenROAD's extraction of its DEF, as sign-off extracts it
(``flow/extract.tcl``, run by ``read_extraction`` in ``flow/report.tcl``), and the SDC is read again on these
parasitics. ``flow/finish.tcl`` uses it for the final figures, and ``eco/eco.tcl`` for the ECO's last figures
after its DEF is written. ``final.spef`` and ``eco.spef`` are now this extraction. The ECO's reading after its
edits are routed, its start-of-run check and both routed repairs still act on the router's own extraction,
because a change there changes what is built. The final step and the ECO each take about 45 s longer, which
OpenROAD's extraction spends mostly on one thread.

Route-14 (``make layout``, THREADS=8) and eco-4 (``make eco``, THREADS=8) ran with the fix at commit 3097eb1.
Both rebuilt the released layouts byte for byte, ``final.def`` with MD5 ee192b4f80e7f38d60ff7b9209cf91db and
``eco.def`` with d41ddc727be822454c64170b52e0f1d9, and ``final.odb``, ``final.v`` and ``eco.v`` are
unchanged as well. The stream rewrote ``eco.gds``, which differs from eco-3's in its time stamps alone, and
``make check-eco`` passed on eco-4. Corr-1 and corr-2 are ``signoff run --only slack`` on the ECO and the
layout of this checkout::

    eco edits routed setup -5.3 hold 13.0
    eco setup slack clk_core 32.8
    eco hold slack slow 36.4
    eco hold slack fast 12.4
    eco end setup 32.8 hold 12.4

    corr-1  PASS  slack  39 of 39 items passed  setup_slack_ns=0.032839 hold_slack_ns=0.012432
    corr-2  PASS  slack  39 of 39 items passed  setup_slack_ns=0.10505 hold_slack_ns=0.010039

=====================  =============  =============  ============  ============  =================
layout                 figure         before         after         sign-off      after - sign-off
=====================  =============  =============  ============  ============  =================
eco-3, late kit        setup, SS      +5.3           +32.8         +32.8         0.0
eco-3, late kit        hold, FF       +13.0          +12.4         +12.4         0.0
eco-3, late kit        hold, SS       +36.7          +36.4         +36.4         0.0
route-11, installed    setup, SS      +98.5          +104.2        +105.1        -0.9
route-11, installed    hold, FF       +13.0          +10.7         +10.0         +0.7
route-11, installed    hold, SS       +36.5          +36.3         +36.3         0.0
=====================  =============  =============  ============  ============  =================

The worst setup path at SS and the worst hold path at FF are the same on both sides for both layouts. The
0.9 ps left on route-11's setup comes from the reference register, which the flow chooses over both corners at
once and sign-off at SS alone (269.4 against 268.4 ps). The 0.7 ps left on its hold at FF is the clock buffer
of macro ``u_bank3.u_data0``, which the router's timer reads at 56.6 ps and sign-off's at 57.3 ps on the same
SPEF.

What would change
-----------------

The routed repairs were not moved to sign-off's extraction, since both layouts would change. With the eco-3
edits routed, sign-off's extraction reads setup +22.1 ps and hold +12.4 ps at FF, where the router's read
-5.3 ps and +13.0 ps. A repair on it would not make the two setup resizes of eco-3, and would add hold cells at
the 8 endpoints that eco-so-3 reads between +12.43 and +12.99 ps at FF, under the routed margin of 13 ps. On
route-11 sign-off reads 25 such endpoints, which the layout's own repair would pad in the same way. The hold
margin of 13 ps was set because sign-off read FF hold up to 2.9 ps below the flow, a gap that the readings no
longer show. The hand-off SPEF and the Liberty timing views written from it (``make handoff``, ``make
eco-handoff``) will now carry this extraction.

Not checked
-----------

The hand-off views were not rebuilt. The TT corner and the shift mode were not compared, since the flow reads
neither. The detailed-route stage still prints its figures on the repair's working parasitics, and the clock
tree and global-route stages on estimates. Why the router's extraction reads more capacitance was not found.
No whole sign-off and no ``make ci`` was run on this change.
