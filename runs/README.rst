Runs
====

Every layout run of the full design, with the stage it reached. Slacks are in ps at the SS corner for setup
and at SS and FF for hold, on the flow's own extraction unless the run is a sign-off run. TNS is the total
negative setup slack. Overflow counts gcell edges short of real tracks after global routing, and DRC counts the
router's markers. Cells are placed cells without fill, decap and taps. The core is 339.66 x 212.22 um in every
run up to signoff-3 (72,083 um2), and 340.04 x 212.49 um (72,255 um2) from route-7, whose RTL is larger.

==========  =======  ==============  ==============  ======  =============  ========  ===  ======  ===========
run         commit   stage reached   clk_core setup  TNS     hold SS / FF   overflow  DRC  cells   utilization
==========  =======  ==============  ==============  ======  =============  ========  ===  ======  ===========
place-1     cd815d6  placement       +231            -3,866  not timed                     44,086  52.8%
route-1     763d8d6  GDS             +73.8           -3,866  +39.1 / +13.2  0         4    53,410
route-2     d8fe6a5  GDS             +103.7          -3,866  +28.4 / +11.8  0         4    50,419
route-3     d6094f6  GDS             +98.2           -3,866  +30.2 / +10.2  0         4    49,599
route-4     40fea36  GDS             +94.4           0       +31.6 / +10.1  0         4    49,303
route-5     c28bb96  GDS             +97.9           0       +32.3 / +10.1  0         0    49,329
trunk-1     a418b82  GDS             +93.7           0       +34.6 / +10.6  0         0    52,281
signoff-1   49a4a71  whole sign-off  +101            0       +29.8 / +7.6             0    49,329  53.3%
route-6     b65ffa4  GDS             +74.7           0       +25.2 / +10.1  0         0    48,167  53.2%
signoff-2   b65ffa4  whole sign-off  +69.6           0       +23.1 / +7.5             0    48,167  53.2%
power-ss    b5ee6b2  power and IR                                                          48,167
signoff-3   7940770  make signoff    +69.6           0       +23.1 / +7.5             0    48,167  53.2%
route-7     f77b7b9  GDS             +102.5          0       +31.4 / +10.2  0         0    50,447
signoff-4   d37816a  whole sign-off  +94.0           0       +31.1 / +9.0             0    50,447  53.4%
route-8     dbebd64  GDS             +102.5          0       +31.4 / +10.2  0         0    50,447
route-9     f191b93  GDS             +102.5          0       +31.4 / +10.2  0         0    50,447
signoff-5   c2d5782  make signoff    +94.0           0       +31.1 / +9.0             0    50,447  53.4%
eco-1       8643bdd  late-kit ECO    +93.4           0       +34.2 / +10.3            0    50,447
eco-so-1    8643bdd  ECO sign-off    +84.4           0       +33.7 / +9.1             0    50,447  53.4%
eco-so-2    c2d5782  make eco-sign.  +84.4           0       +33.7 / +9.1             0    50,447  53.4%
outline-1   2c28af8  goals only                                                            50,447
outline-2   2c28af8  goals, bench                                                          50,447
cells-1     trial    GDS             +113.6          0       +32.9 / +10.1  0         0    52,576
cells-1-p   trial    power, slack    +114.5          0       FF +8.1                       52,576
hold-1      trial    GDS             +88.8           0       +31.8 / +10.4  0         0    47,546
hold-2      trial    GDS             +100.7          0       +30.4 / +10.5  0         0    47,666
fp-1..4     trial    global route    see record
route-10    4054871  GDS             +100.1          0       +36.5 / +13.1  0         0    51,126
depth7-1    trial    GDS             +128.1          0       +19.7 / +13.1  0         0    47,995
route-11    12e418a  GDS             +98.5           0       +36.5 / +13.0  0         0    51,144
signoff-6   12e418a  whole sign-off  +105.1          0       +36.3 / +10.0            0    51,144  53.4%
eco-2       trial    late-kit ECO    +49.9           0       +33.0 / +10.3            0    59,662
eco-trial   trial    ECO, partial    +76.0           0       +33.5 / +9.3             0    59,662
eco-3       e8976cc  late-kit ECO    +5.3            0       +36.7 / +13.0            0    57,909
eco-so-3    e8976cc  ECO sign-off    +32.8           0       +36.4 / +12.4            0    57,909  54.1%
release-0   6b760cd  stopped
release-1   5353872  release layout  +105.1          0       +36.3 / +10.0            0    51,144  53.4%
release-1   5353872  release ECO     +32.8           0       +36.4 / +12.4            0    57,909  54.1%
hb-1        trial    GDS             +75.7           0       +34.4 / +13.1  0         0    50,796
route-12    f7b3c05  GDS             +98.5           0       +36.5 / +13.0  0         0    51,144
route-13    38be394  GDS             +98.5           0       +36.5 / +13.0  0         0    51,144
route-14    3097eb1  GDS             +104.2          0       +36.3 / +10.7  0         0    51,144
eco-4       3097eb1  late-kit ECO    +32.8           0       +36.4 / +12.4            0    57,909
corr-1      3097eb1  ECO, slack      +32.8           0       +36.4 / +12.4                 57,909
corr-2      3097eb1  layout, slack   +105.1          0       +36.3 / +10.0                 51,144
route-15    5007cc8  GDS             +104.2          0       +36.3 / +10.7  0         0    51,144
eco-5       5007cc8  late-kit ECO    +32.8           0       +36.4 / +12.4            0    57,909
1g-1        0055e25  GDS, 1 GHz      +29.4           0       +30.0 / +13.0  0         0    49,913  53.4%
1g-so-1     0055e25  whole sign-off  +32.1           0       +29.5 / +10.7            0    49,913  53.4%
1g-2        5007cc8  GDS, 1 GHz      +31.4           0       +29.5 / +11.3  0         0    49,913  53.4%
grid-1      0055e25  power and IR                                                          49,913
grid-2      b572e61  power and IR                                                          49,672
route-16    dbd1950  GDS             +104.2          0       +36.3 / +10.7  0         0    51,144
1g-3        dbd1950  GDS, 1 GHz      +30.4           0       +10.6 / +8.4   0         0    49,672  53.4%
1g-4        trial    GDS, 1 GHz      +30.4           0       +31.3 / +9.3   0         0    49,693  53.4%
1g-5        trial    GDS, 1 GHz      -1.6            -1.6    +38.1 / +13.5  0         0    50,039  53.5%
1g-6        710ad70  GDS, 1 GHz      +30.4           0       +31.3 / +9.3   0         0    49,693  53.4%
route-17    710ad70  GDS             +104.2          0       +36.3 / +10.7  0         0    51,144
1g-so-2     710ad70  whole sign-off  +30.3           0       +31.3 / +9.3             0    49,693  53.4%
release-2   3582b4f  release layout  +105.1          0       +36.3 / +10.0            0    51,144  53.4%
release-2   3582b4f  release ECO     +32.8           0       +36.4 / +12.4            0    57,909  54.1%
release-2   3582b4f  release 1 GHz   +30.3           0       +31.3 / +9.3             0    49,693  53.4%
b0-1        3a65975  B0 ECO, eco-3   +32.3           0       - / +12.5                0    58,408
b0-1g-1     50b8058  B0 ECO, 1g-6    +29.5           0       - / +9.1                 0    50,198
b0-2a       dac0d3a  B0 ECO, eco-3   +32.1           0       +33.6 / +12.6            0    58,400
b0-2        trial    B0 ECO, eco-3   +32.1           0       +12.3 / +5.1             0    58,305
b0-3        aa31a95  B0 ECO, eco-3   +32.1           0       +33.1 / +12.6            0    58,306
b0-1g-2     aa31a95  B0 ECO, 1g-6    +29.5           0       +31.1 / +9.0             0    50,116
b0-so-1     0032b5f  B0 sign-off     see record                                            58,306
b0-1g-so-1  0032b5f  B0 sign-off     see record                                            50,116
b0-4        feaade8  B0 ECO, eco-3   +32.2           0       +33.0 / +12.5            0    58,305
b0-1g-3     feaade8  B0 ECO, 1g-6    +29.5           0       +31.1 / +9.1             0    50,107
b0-5        65e2cd8  B0 ECO, eco-3   +32.9           0       +31.2 / +12.6            0    58,308
b0-1g-4     65e2cd8  B0 ECO, 1g-6    +29.5           0       +31.1 / +9.1             0    50,105
b0-6        2918899  B0 ECO, eco-3   +32.8           0       +36.1 / +12.4            0    58,367
b0-1g-5     2918899  B0 ECO, 1g-6    +29.5           0       +30.8 / +9.1             0    50,164
b0-1g-x     9dbe39b  stopped
b0-7        2191af3  B0 ECO, eco-3   +32.8           0       +35.2 / +11.4            0    58,416
b0-1g-6     2191af3  B0 ECO, 1g-6    +29.5           0       +30.8 / +9.0             0    50,201
b0-so-2     2191af3  B0 sign-off     +32.8           0       +35.1 / +11.4            0    58,416  54.2%
b0-1g-so-2  2191af3  B0 sign-off     +28.5           0       +30.3 / +9.4             0    50,201  53.5%
release-3   4cd7940  release layout  +105.1          0       +36.3 / +10.0            0    51,144  53.4%
release-3   4cd7940  release ECO     +32.8           0       +36.4 / +12.4            0    57,909  54.1%
release-3   4cd7940  release 1 GHz   +30.3           0       +31.3 / +9.3             0    49,693  53.4%
release-3   4cd7940  release B0      +32.8           0       +35.1 / +11.4            0    58,416  54.2%
release-3   4cd7940  release B0 1g   +28.5           0       +30.3 / +9.4             0    50,201  53.5%
b0-so-3     3da598f  B0 sign-off     +32.8           0       +35.1 / +11.4            0    58,416  54.2%
b0-1g-so-3  3da598f  B0 sign-off     +28.5           0       +30.3 / +9.4             0    50,201  53.5%
b0-8        da0268d  B0 with spares  +32.5           0       +35.1 / +11.3            0    59,261
b0-1g-7     da0268d  B0 with spares  +29.5           0       +30.8 / +9.0             0    51,020
b0-so-4     e42cbc5  B0 sign-off     +32.5           0       +35.1 / +11.4            0    59,261  54.4%
b0-1g-so-4  e42cbc5  B0 sign-off     +29.6           0       +31.4 / +9.4             0    51,020  53.6%
b0-9        dfcc141  B0 with spares  +32.8           0       +35.1 / +11.3            0    59,300
b0-1g-8     dfcc141  B0 with spares  +29.5           0       +30.8 / +9.0             0    51,059
b0-so-5     dfcc141  B0 sign-off     +32.8           0       +35.1 / +11.4            0    59,300  54.4%
b0-1g-so-5  dfcc141  B0 sign-off     +26.5           0       +28.3 / +9.4             0    51,059  53.7%
b1-1        fbc3974  B1 metal ECO    +32.1           0       +35.1 / +11.3            0    59,300
b1-1g-1     fbc3974  B1 metal ECO    +29.2           0       +31.4 / +9.1             0    51,059
b1-so-1     48a2191  B1 sign-off     +32.2           0       +35.1 / +11.4            0    59,300  54.4%
b1-1g-so-1  48a2191  B1 sign-off     +29.6           0       +31.4 / +9.7             0    51,059  53.7%
b1-1g-2     563aed0  B1 hold round   +29.2           0       +31.4 / +10.1            0    51,059
b1-1g-so-2  563aed0  B1 sign-off     +28.9           0       +30.7 / +10.7            0    51,059  53.7%
b0-1g-t     4cd7940  b0-1g-6 timing  +28.5           0       +30.3 / +9.4                  50,201
rel-1.3     a4470ae  release layout  +105.1          0       +36.3 / +10.0            0    51,144  53.4%
rel-1.3     a4470ae  release ECO     +32.8           0       +36.4 / +12.4            0    57,909  54.1%
rel-1.3     a4470ae  release 1 GHz   +30.3           0       +31.3 / +9.3             0    49,693  53.4%
rel-1.3     a4470ae  release B0      +32.8           0       +35.1 / +11.4            0    59,300  54.4%
rel-1.3     a4470ae  release B0 1g   +26.5           0       +28.3 / +9.4             0    51,059  53.7%
rel-1.3     a4470ae  release B1      +32.2           0       +35.1 / +11.4            0    59,300  54.4%
rel-1.3     a4470ae  release B1 1g   +28.9           0       +30.7 / +10.7            0    51,059  53.7%
c0-eco-1    trial    C0 ECO of b1-1  -219.9          -18478  +35.1 / +11.3            0    59,858
c0-eco-2    trial    C0 ECO, cones   stopped                                 190%     (a)  59,300
c0-eco-3    trial    C0 ECO, cut     -124.3 placed   -5,967  +36.4 / +10.1   226%     (a)  59,300
c0-1        77eba65  GDS, C0         +96.4           0       +40.0 / +12.1   0        0    51,976
c0-1g-1     77eba65  GDS, C0 1 GHz   +15.6           0       +27.3 / +11.4   0        0    52,099
c0-so-1     trial    C0 sign-off     +96.0           0       +39.1 / +12.1            0    51,976  53.8%
c0-1g-so-1  trial    C0 sign-off     +17.3           0       +29.0 / +11.8            0    52,099  53.7%
c0-so-2     77eba65  C0 sign-off     +96.0           0       +39.1 / +12.1            0    51,976  53.8%
c0-1g-so-2  77eba65  C0 sign-off     +17.3           0       +29.0 / +11.8            0    52,099  53.7%
signoff-7   d79196b  make signoff    see record
==========  =======  ==============  ==============  ======  =============  ========  ===  ======  ===========

Place-1 is the first placement of the full RTL on the designed floorplan (its TNS is the reset path described
in `First routed layouts`_). Route-1 to route-4 are recorded in the first routed layouts. Route-5 adds the
0.1 um gap between the stacked register-file macros, which removed the router's four M4 spacing markers.
Trunk-1 is route-5 with a scripted trunk for clk_core, not kept because it needed 2,479 more hold cells.
Route-6 is the reworked power grid of the Static IR drop record, built in the flow's own build folder.
Signoff-2 is the whole sign-off on route-6, the first SIGNOFF PASS. Power-ss judged route-6's power and IR
drop again at SS (1.69% on VDD). Signoff-3 is ``make signoff`` in a fresh clone of commit 7940770: the
layout rebuilt from synthesis, the whole sign-off with power and IR drop at SS, and the project's own checks.
It gave SIGNOFF PASS with all 17 recorded figures within 2% of runs/signoff.csv, and every own check passed.
Signoff-1 is the whole sign-off command on route-5's database, recorded in `First sign-off`_.
Route-7 is ``make layout`` on the RTL of the second review's fixes (commit f77b7b9), and signoff-4 is the whole
sign-off command on it with ``--record``, run at commit d37816a (the same RTL and flow, with the bench's new
sequences), SIGNOFF PASS with 28 checks passed. Both are recorded in `Second
review cases`_.

Route-8 and route-9 are ``make layout`` after the router's own commands and options moved from the layout
scripts into hooks under tools/ (commits dbebd64 and f191b93). Both rebuilt route-7 byte for byte: the final
DEF and netlist have the same MD5 sums (14b7784a for the DEF), so signoff-4 holds for them.

Signoff-5 is ``make signoff`` in a fresh clone of commit c2d5782 with an empty home folder: the layout
rebuilt from synthesis byte for byte (the same MD5 sum), the whole sign-off and the project's own checks. It
gave SIGNOFF PASS, 29 passed, with all 17 recorded figures matched, and every own check passed.

B0-1 to b0-7 and b0-1g-1 to b0-1g-6 are ``make b0-eco`` and ``make b0-eco-1g``, revision B0's functional ECO
on eco-3 and 1g-6, and b0-so-1, b0-1g-so-1, b0-so-2 and b0-1g-so-2 their sign-offs (`Revision B0`_). Their
slacks are the ECO's own final figures on OpenROAD's extraction of the DEF, and the sign-off runs' are
sign-off's. B0-so-2 and b0-1g-so-2 ran with ``--record`` and gave SIGNOFF PASS, 29 passed each. B0-so-3 and b0-1g-so-3 are ``make b0-signoff`` and ``b0-signoff-1g`` on the same layouts after the bench's five new
sequences: SIGNOFF PASS, 30 passed each, every figure as before.

Eco-1 is ``make eco`` on route-7 with the late kit, and eco-so-1 is the ECO's
sign-off on the late kit. Both are recorded in `Late kit and ECO`_. Eco-1 changed no instance, and eco-so-1
passed every check but the frozen one, which cannot compare a layout with an equal start and is held open
with a ``tool:`` reason. Eco-so-2 is ``make eco-signoff`` in the fresh clone of signoff-5: the late kit, the ECO
and its sign-off, SIGNOFF OPEN with 29 passed, all 17 recorded figures matched and only the frozen check open,
then ``make check-eco`` (PASS).

Outline-1 and outline-2 judged route-7 against the locked outline goal. Cells-1, hold-1, hold-2, the floorplan
trials fp-1 to fp-4 and depth7-1 are trials of the cell list, the scan order, the macro clock, the floorplan and
the queue depth, each built in a scratch copy of the project from the commit it changes, and route-10 and
route-11 are ``make layout`` at their commits. Route-11 is the layout frozen for the ECO, and signoff-6 is the
whole sign-off on it. All are recorded in `Closure on the cell list`_. Eco-2 and eco-trial are the rewritten
ECO and a partial sign-off of it on cells-1, eco-3 is ``make eco`` on route-11 and eco-so-3 the ECO's whole
sign-off on the late kit, SIGNOFF PASS, all recorded in `Late kit and ECO`_. Release-1 is release 1.0, every
level from a clean clone of commit 5353872 to ``signoff run --release`` on the layout (first row) and the ECO
(second row), and release-0 an earlier attempt that stopped on a fault of the make rules, both in `Release
1.0`_. Hb-1 is a trial of route-11's commit with the delay cells allowed in every repair (`Closure on
the cell list`_). Route-12 is ``make layout`` after the comments beside the bars in the synthesis script and
the layout settings gave hb-1's figures: it rebuilt route-11 byte for byte (the final DEF and netlist have the
same MD5 sums), and ``make eco`` on it rebuilt eco-3 byte for byte. Overflow in those rows counts gcell
edges short of real tracks, as above; the record also gives the edges over capacity.

Route-14 and eco-4 are ``make layout`` and ``make eco`` after the final figures moved to OpenROAD's extraction
of the DEF, which sign-off runs. Both rebuilt route-11 and eco-3 byte for byte, and their figures differ from
route-12's and eco-3's by the reading alone. Corr-1 and corr-2 are ``signoff run --only slack`` on the ECO and
the layout of that checkout. All four are recorded in `Correlation with sign-off`_.

Route-15, route-16 and route-17 are ``make layout`` after the 1 GHz grade's changes to the shared flow, and
eco-5 is ``make eco`` after the correlation's merge. Each rebuilt route-11 or eco-3 byte for byte (route-15 reads
as route-14). 1g-1 to 1g-6 are ``make layout-1g``, the 1 GHz grade, in the main build folder at the commit
named, or as a trial of the next commit's settings. 1g-so-1 and 1g-so-2 are the grade's whole sign-off, the
second with ``--record``. Grid-1 and grid-2 are ``signoff run signoff/fennec_l2s_1g.toml --only power,ir`` on the
grade with the released grid and with the register files' own M7 straps, in a scratch copy of the project. The
grade's runs are recorded in `The 1 GHz grade`_ and `Power grid of the 1 GHz grade`_. Release-2 is release 1.1,
every level of both grades from a clean clone of commit 3582b4f to ``signoff run --release`` on the three
configurations, recorded in `Releases`_.

B1-1 and b1-1g-1 are ``make b1-eco`` and ``b1-eco-1g`` at fbc3974, the metal-only ECO's first round, and b1-so-1
and b1-1g-so-1 their sign-offs with ``--record``. B1-1g-2 is ``make b1-eco-1g`` at 563aed0 with the hold round,
which put one spare buffer in front of the grade's worst crossbar input; ``make b1-eco`` at that commit rebuilt
b1-1 byte for byte, since no 800 MHz endpoint lay below its floor. B1-1g-so-2 is b1-1g-2's sign-off with
``--record``, whose figures replaced b1-1g-so-1's in signoff.csv. The hold figures of the ECO rows are the flow's
final reading with both corners loaded; the path classes, one corner at a time, read +10.7 ps on b1-1g-2. All
are recorded in `Revision B1`_. B0-1g-t is ``make layout-1g b0-eco-1g`` in a clean clone of 4cd7940, which rebuilt
b0-1g-6, the grade's B0 layout without spares, byte for byte, and ``signoff run signoff/fennec_l2s_1g_b0.toml
--only timing -j 4`` on it, which traced the grade's B0 setup loss with the spares (`Revision B1`_). Rel-1.3 is
release 1.3, all seven levels from a clean clone of a4470ae to ``signoff run --release`` on the seven
configurations, recorded in `Releases`_.

C0-eco-1 to c0-eco-3 are ECO trials of revision C0 on b1-1's routed database, by scripts that were not kept:
a patch in series in front of B1's release encoder (setup and TNS after the ECO's routed repair), B0's cone copy
of every changed register and address pin, and the same cones cut at the nets that b1-1 carries (setup at the
ECO's placement). The overflow of these two is the worst gcell's use of its tracks at global route, and (a)
marks detailed routes stopped after their second pass with 174,042 and 129,657 markers; their cell counts are the
start's. C0-1 and c0-1g-1 are ``make layout-c0`` and ``layout-c0-1g``, new runs of the C0 RTL on the late kit with
the spare stage, and c0-so-1 and c0-1g-so-1 their first sign-offs, on the working checkout before 77eba65, which
failed only on the crossing into the new ``config_changed`` flop and the missing record. C0-so-2 and c0-1g-so-2
are ``make c0-signoff`` and ``c0-signoff-1g`` at 77eba65 with ``--record``. Signoff-7 is ``make signoff`` over all
nine levels at d79196b, every level passing with the same figures as its recorded run. All are recorded in
`Revision C0`_.

Records
-------

- First placement (first_placement.rst): the worst paths after the first placement at 1,250 ps.
- First routed layouts (first_routed_layouts.rst): clocking of the macros, hold margins, the reset path.
- Queue depth sizing (sizing.rst): the depth chosen at the first synthesis and its correction by the routed count.
- First sign-off (first_signoff.rst): the first whole sign-off run and what it left open.
- Bench, mutants and coverage (bench_mutants.rst): the mutant survivors and the tests added for them.
- Clock trunk (clock_trunk.rst): a scripted trunk for clk_core, tried and not kept.
- Static IR drop (ir_drop.rst): the register files' own straps and a finer mesh.
- Second review cases (review_cases.rst): the four cases run on the RTL before and after the fixes, route-7 and
  signoff-4.
- Late kit and ECO (eco.rst): the late kit, the ECO on route-7 and its sign-off.
- Releases (release.rst): the release runs of releases 1.0 to 1.3 and their verdicts.
- Closure on the cell list (closure.rst): the outline goal, the cell list, hold cells by cause, the floorplan
  trials, the queue depth checked again, and the layout frozen for the ECO.
- Correlation with sign-off (correlation.rst): why the flow's own figures read setup below sign-off, and the
  final figures taken on sign-off's extraction.
- The 1 GHz grade (grade_1g.rst): the trial netlist, path classes and their budgets, flavours, floorplan, hold
  cells by class, the port reference register and the grade's sign-off.
- Power grid of the 1 GHz grade (grid_1g.rst): where the drop was and the register files' own M7 straps.
- Revision B0 (b0.rst): the bench run on A0's RTL that justified the RTL patch, the B0 bench, mutants and
  coverage, the ECO's runs on eco-3 and 1g-6 with their causes and fixes, the path classes and both sign-offs,
  and the spare cell groups of both B0 layouts with their sign-off.
- Revision B1 (b1.rst): the bench run on B0's RTL that justified the RTL patch, the B1 bench, mutants and
  coverage, the spare group beside the reset select gate with B0's sign-off again, the metal-only ECO of both B0
  bases with its path classes, the grade's hold round, and the B1 sign-offs.
- Revision C0 (c0.rst): the bench run on B1's RTL that justified the RTL patch, the C0 bench and what it leaves
  out, the three ECO trials and why C0 is a new layout, both layouts with their spare groups, their own checks
  and the C0 sign-offs.

.. _First routed layouts: first_routed_layouts.rst
.. _First sign-off: first_signoff.rst
.. _Second review cases: review_cases.rst
.. _Late kit and ECO: eco.rst
.. _Closure on the cell list: closure.rst
.. _Release 1.0: release.rst
.. _Correlation with sign-off: correlation.rst
.. _The 1 GHz grade: grade_1g.rst
.. _Power grid of the 1 GHz grade: grid_1g.rst
.. _Releases: release.rst
.. _Revision B0: b0.rst
.. _Revision B1: b1.rst
.. _Revision C0: c0.rst
