Release 1.3
===========

Release 1.3 re-issues revision B0 with spare cells and adds revision B1, the error clear of control bit 3,
carried into both B0 layouts by a metal-only ECO. It is commit a4470ae. Rel-1.3 rebuilt and signed off all seven
levels of both grades and three revisions from a clean clone of that commit, with an empty home folder and an
empty ``build/`` (a link to an empty cache folder), beside the project's usual place, so that the lock check
compared the limits with the locked ones:

#. ``bash .ci/run``, which installs what CI uses and calls ``make ci``
#. ``make signoff-builds``: the seven layouts (route-11, eco-3, 1g-6, the B0 bases b0-9 and b0-1g-8, and the B1
   layouts b1-1 and b1-1g-2) and A0's hand-off LEF, at the committed thread counts
#. ``make b0-digest-compare b0-digest-compare-1g``
#. ``make signoff SIGNOFF_STREAMS=3 SIGNOFF_CORES=5 SIGNOFF_FLAGS=--release``: the seven levels three at a time,
   each with its whole sign-off as ``signoff run signoff/NAME.toml --release -j 5`` and its own checks, so that
   every one of the seven configurations ran with the release bars
#. ``make handoff eco-handoff handoff-1g lef-compare-1g b0-handoff b0-handoff-1g b0-lef-compare
   b0-lef-compare-1g b1-handoff b1-handoff-1g b1-lef-compare b1-lef-compare-1g``, which found the B0 and B1
   views already written by their own checks and wrote the rest

The whole run took 2 hours 56 minutes: CI 19 minutes, the layouts 15, the sign-off step 2 hours 20 minutes
(three rounds of about 47 minutes) and the hand-off step 3 minutes. An earlier attempt of the same steps (below)
peaked at about 39 GB of the machine's 47 in the sign-off step.

=========================================  ====================================================================
step                                       result
=========================================  ====================================================================
``make ci``                                ci: 10 passed, 0 failed (B0's and B1's benches, mutants, coverage
                                           and loop reset checks among them), 1,130 s
``make signoff-builds``                    all seven layouts rebuilt byte for byte (final DEF MD5 ee192b4f,
                                           d41ddc72, 71ae633b, 9a10da9d, 638fdbce, d7e708b1, c54c71ed), 913 s
B0 bases against their digests             PASS, 211,521 and 203,398 instances
``signoff-800``                            SIGNOFF PASS, 29 passed, record 17 of 17, setup +105.1 ps, hold
                                           +10.0 ps; check_floorplan (24), check_cells (9), scan shift (16
                                           chains, 799 cycles), xcheck PASS
``eco-signoff``                            check_kit PASS (23,224 checks); SIGNOFF PASS, 30 passed, record 19
                                           of 19, setup +32.8 ps, hold +12.4 ps; check_banned, check_unchanged
                                           and the moved list (437) PASS
``signoff-1g``                             SIGNOFF PASS, 30 passed, record 17 of 17, setup +30.3 ps, hold +9.3
                                           ps; check_banned, check_floorplan (31), check_cells (10), scan shift
                                           PASS
``b0-signoff``                             SIGNOFF PASS, 30 passed, record 18 of 18, setup +32.8 ps, hold
                                           +11.4 ps; frozen exceptions, banned cells, outline and pins, scan
                                           shift (16 chains, 839 cycles), floorplan, SLVT, LEF, spares (68
                                           groups, 884 cells, worst 24.0 um) and digest PASS
``b0-signoff-1g``                          SIGNOFF PASS, 30 passed, record 18 of 18, setup +26.5 ps, hold +9.4
                                           ps; the same own checks PASS (66 groups, 858 cells, worst 24.0 um)
``b1-signoff``                             SIGNOFF PASS, 30 passed, record 17 of 17, setup +32.2 ps, hold
                                           +11.4 ps; frozen exceptions, class budget (0 missed), banned cells,
                                           outline and pins, scan shift (16 chains, 840 cycles), floorplan,
                                           SLVT, LEF PASS
``b1-signoff-1g``                          SIGNOFF PASS, 30 passed, record 17 of 17, setup +28.9 ps, hold
                                           +10.7 ps; the same own checks PASS, class budget 0 missed
``make signoff``                           "signoff: every level passed", exit status 0, 8,382 s
hand-off views                             all seven sets written (GDS, LEF, Liberty at SS, TT and FF one corner
                                           a session, netlist, SPEF, both modes' SDC); the grade's, both B0
                                           and both B1 LEFs equal the 800 MHz block's in size, class and all
                                           1,306 pins and 1,367 pin shapes
=========================================  ====================================================================

Every one of the seven sign-off runs wrote ``"release": true`` with nothing left unrun in its report.json. The
mutant draws read 27 of 30 and 19 of 20 on five configurations, and 26 of 30 and 19 of 20 on the grade's A0 and B1
levels, where the proof of the equivalent mutant 0 (a bit of the memory interface's room sum) did not finish within
its minute; the bar is 26 of 30. The other survivors are the A0 logic's own (8, 16, 30 and 111 or 112). Power, IR
drop and cells equal the recorded figures (143.7, 144.1, 179.5, 144.2, 179.6, 144.2 and 179.6 mW; 1.66% and 1.20%
worst drop; 51,144, 57,909, 49,693, 59,300, 51,059, 59,300 and 51,059 cells). The verdict of the grade's B1 release run::

    signoff run signoff/fennec_l2s_1g_b1.toml --release -j 5 --out build/signoff/fennec_l2s_1g_b1
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_hit_latency_cycles=9 bench_hits_per_cycle=0.999 synth_cells=38679 die_area_um2=73545
      core_area_um2=71157 cell_area_um2=7504.7 wire_length_um=9.7083e+05 power_mw=179.62 period_ns=1
      setup_slack_ns=0.028867 hold_slack_ns=0.01074 timed_endpoints=54086 exceptions=15 excepted_endpoints=556
      max_delays_ns=1
    SIGNOFF PASS fennec_l2s_1g_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

A first run of the same steps from a clean clone of cf49406 (the same code; the commits after it change only
runs/ and the README) passed CI, rebuilt all seven layouts byte for byte with both digests, and passed the
``signoff-800``, ``eco-signoff`` and ``signoff-1g`` levels with the release bars. The machine was then shut
down during its next three levels, and its cache folder, with every result, was lost with it, so rel-1.3 ran
every step again from the start.

After the release steps, in the same clean clone and on its build folder, ``make check-cases check-kit-cases
check-placed-cases check-eco-cases check-1g-cases hold-classes-cases b0-cases b0-frozen-cases spares-cases
digest-cases net-changes-cases b1-cases``, each target alone, saw every bad input fail its check (14 minutes in
all); CI had run the benches' loop reset cases. ``make model``, which needs Debian's ``rumur``, was not run.

The commits after a4470ae change only runs/ and the README: the trace of the grade's B0 setup loss with the
spares (b0-1g-t, in the B1 run record), this record, and the README's release section and run rows.

Rel-1.3a, a partial run before the release
------------------------------------------

Rel-1.3a ran the first steps of release 1.3 from a clean clone of 2d114c6, before the grade's hold round, with
an empty home folder and an empty ``build/`` (a link to an empty cache folder), beside the project's usual
place:

#. ``bash .ci/run``, which installs what CI uses and calls ``make ci``
#. ``make layout eco layout-1g``, then ``make b0-eco b0-eco-1g b0-digest-compare b0-digest-compare-1g b1-synth
   b1-synth-1g b1-eco b1-eco-1g``, at the committed thread counts
#. ``signoff run signoff/NAME.toml --release -j 7`` on ``fennec_l2s_b1`` and ``fennec_l2s_1g_b1``, side by side,
   then on ``fennec_l2s_b0`` and ``fennec_l2s_1g_b0``

=========================================  ====================================================================
step                                       result
=========================================  ====================================================================
``make ci``                                ci: 10 passed, 0 failed (B0's and B1's benches, mutants and
                                           coverage among them), 18.4 minutes
A0's layouts                               route-11, eco-3 and 1g-6 rebuilt byte for byte (final DEF MD5
                                           ee192b4f, d41ddc72, 71ae633b), 6.9 minutes
B0 bases                                   b0-9 and b0-1g-8 rebuilt byte for byte (9a10da9d, 638fdbce), and
                                           both equal to their committed digests
B1 layouts                                 b1-1 and b1-1g-1 rebuilt byte for byte (d7e708b1, fe784464), the
                                           B1 ECO at 4 threads where b1-1 and b1-1g-1 were built at 2
``--release`` on ``fennec_l2s_b1``         SIGNOFF PASS, 30 passed, record 17 of 17, mutants 27 of 30 and 19
                                           of 20, 36 minutes
``--release`` on ``fennec_l2s_1g_b1``      SIGNOFF PASS, 30 passed, record 17 of 17, mutants 27 of 30 and 19
                                           of 20, 37 minutes
``--release`` on ``fennec_l2s_b0``         SIGNOFF PASS, 30 passed, record 18 of 18, mutants 26 of 30 and 19
                                           of 20 (mutant 0's proof did not finish, as in B0's record), 34
                                           minutes, after the two B1 runs
``--release`` on ``fennec_l2s_1g_b0``      SIGNOFF PASS, 30 passed, record 18 of 18, mutants 27 of 30 and 19
                                           of 20, 34 minutes
=========================================  ====================================================================

Not run in rel-1.3a, and run in rel-1.3 above: ``make signoff`` over all seven levels with the own checks in
the clean clone (at 2d114c6 ``make b1-own-checks-1g`` would have failed on the class budget, which the hold round
of b1-1g-2 closed, see the B1 run record), the hand-off views of every layout, and ``signoff run --release`` on
``fennec_l2s``, ``fennec_l2s_eco`` and ``fennec_l2s_1g``.

Release 1.2
===========

Release 1.2 adds revision B0, the queue demand marks of ring register 5, as a functional ECO of both released
layouts. It is commit 4cd7940. Release-3 rebuilt and signed off every level of both grades and both revisions
from a clean clone of that commit, with an empty home folder and an empty ``build/`` (a link to an empty cache
folder), at 8 threads for the layouts and the ECOs:

#. ``bash .ci/run``, which installs what CI uses and calls ``make ci``
#. ``make layout eco layout-1g b0-eco b0-eco-1g``, so that the sign-off runs below could start side by side
#. ``make signoff SIGNOFF_CORES=7``: the 800 MHz layout, its whole sign-off and own checks, the late kit and its
   check, the ECO, its sign-off and ``make check-eco``, ``make signoff-1g``, then ``make b0-signoff`` and ``make
   b0-signoff-1g``: each B0 level's sign-off and ``make b0-own-checks`` or ``b0-own-checks-1g``
#. beside it, ``signoff run signoff/NAME.toml --release -j 7`` on ``fennec_l2s``, ``fennec_l2s_eco``,
   ``fennec_l2s_1g``, ``fennec_l2s_b0`` and ``fennec_l2s_1g_b0`` in turn, each with an output folder of its own
#. ``make handoff eco-handoff handoff-1g lef-compare-1g b0-handoff b0-handoff-1g b0-lef-compare
   b0-lef-compare-1g``

The clone sat beside the project's usual place, so the lock check compared the limits with the locked ones. The
whole run took 3 hours 7 minutes.

=========================================  ====================================================================
step                                       result
=========================================  ====================================================================
``make ci``                                ci: 9 passed, 0 failed (B0's bench, mutants and coverage among
                                           them), 11.7 minutes
layouts                                    route-11, eco-3, 1g-6, b0-7 and b0-1g-6 rebuilt byte for byte (final
                                           DEF MD5 ee192b4f, d41ddc72, 71ae633b, 17f47dc0, bfd91e09)
800 MHz sign-off and own checks            SIGNOFF PASS, 29 passed, record 17 of 17; check_floorplan PASS
                                           (23), check_cells PASS (9), scan shift PASS (16 chains), xcheck PASS
late kit, ECO sign-off, ``check-eco``      check_kit PASS (23,224 checks); SIGNOFF PASS, 30 passed, record 19
                                           of 19; check_banned, check_unchanged and the moved list PASS
grade's sign-off, ``make checks-1g``       SIGNOFF PASS, 30 passed, record 17 of 17; check_banned,
                                           check_floorplan (30), check_cells (10), scan shift PASS
B0 at 800 MHz, ``make b0-own-checks``      SIGNOFF PASS, 30 passed, record 18 of 18; frozen exceptions,
                                           check_banned, check_unchanged, scan shift (16 chains, 839 cycles),
                                           check_floorplan (23), check_cells (10), compare_lef PASS
B0 of the grade, ``b0-own-checks-1g``      SIGNOFF PASS, 30 passed, record 18 of 18; the same own checks PASS,
                                           check_floorplan (30), check_cells (10)
``make signoff``                           "signoff: every level passed", exit status 0
``--release``, five configurations         SIGNOFF PASS for each (29, 30, 30, 30 and 30 passed), release bars
                                           applied, nothing unrun
hand-off views                             all five sets written (GDS, LEF, Liberty at SS, TT and FF one corner
                                           a session, netlist, SPEF, both modes' SDC); the grade's and both B0
                                           LEFs equal the 800 MHz block's in size, class and all 1,306 pins
=========================================  ====================================================================

The verdict of the B0 800 MHz release run (report.json gives ``"release": true`` and nothing left unrun)::

    signoff run signoff/fennec_l2s_b0.toml --release -j 7 --out build/signoff/release-fennec_l2s_b0
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_hit_latency_cycles=9 bench_hits_per_cycle=0.999 synth_cells=38700 die_area_um2=73545
      core_area_um2=71157 cell_area_um2=7915.3 wire_length_um=9.5796e+05 power_mw=144.2 period_ns=1.25
      setup_slack_ns=0.032796 hold_slack_ns=0.011384 timed_endpoints=54074 exceptions=15 excepted_endpoints=552
      max_delays_ns=1.25 b0_nets_rerouted=1046
    SIGNOFF PASS fennec_l2s_b0: 30 passed; not applicable: antenna, rebuilt, levels, faults

In the working copy at the release's code, ``make check-eco-cases``, ``make check-1g-cases``, ``make
hold-classes-cases``, ``make b0-cases`` and ``make b0-frozen-cases`` saw every bad input fail. The release did
not run these, nor ``make check-cases``, ``make check-kit-cases`` or ``make model``, in the clean clone. After
4cd7940 only the documents, runs/ and tools/README.rst changed.


Release 1.1
===========

Release 1.1 adds the 1 GHz grade. It is commit 3582b4f. Release-2 rebuilt and signed off every level of both
grades from a clean clone of that commit, with an empty home folder and an empty ``build/`` (a link to an empty
cache folder), at 8 threads for the layouts and the ECO:

#. ``bash .ci/run``, which installs what CI uses and calls ``make ci``
#. ``make layout eco layout-1g``, so that the sign-off runs below could start side by side
#. ``make signoff SIGNOFF_CORES=7``: the 800 MHz layout, its whole sign-off and the project's own checks, the
   late kit and its check, the ECO, its whole sign-off and ``make check-eco``, then ``make signoff-1g``: the
   grade's layout, its whole sign-off and ``make checks-1g``
#. beside it, ``signoff run signoff/NAME.toml --release -j 7`` on ``fennec_l2s``, ``fennec_l2s_eco`` and
   ``fennec_l2s_1g`` in turn, each with an output folder of its own
#. ``make handoff eco-handoff handoff-1g lef-compare-1g``

The clone sat beside the project's usual place, so the lock check compared the limits with the locked ones. The
whole run took 1 hour 53 minutes.

=========================================  ====================================================================
step                                       result
=========================================  ====================================================================
``make ci``                                ci: 8 passed, 0 failed (bench 15/15, coverage 3/3, the grade's lock,
                                           placed check and early sign-off among them), 11 minutes
layouts                                    route-11, eco-3 and 1g-6 rebuilt byte for byte (final DEF MD5
                                           ee192b4f, ECO DEF d41ddc72, grade's final DEF 71ae633b)
800 MHz sign-off                           SIGNOFF PASS, 29 passed, record 17 of 17
own checks                                 check_floorplan PASS (23), check_cells PASS (9), scan shift PASS
                                           (16 chains, 799 shift cycles), xcheck PASS
late kit, ECO sign-off, ``check-eco``      check_kit PASS (23,224 checks); SIGNOFF PASS, 30 passed, record 19
                                           of 19; check_banned, check_unchanged and the moved list PASS
grade's sign-off                           SIGNOFF PASS, 30 passed, record 17 of 17
``make checks-1g``                         check_banned PASS, check_floorplan PASS (30), check_cells PASS (10),
                                           scan shift PASS (16 chains)
``make signoff``                           "signoff: every level passed", exit status 0
``--release``, three configurations        SIGNOFF PASS for each (29, 30 and 30 passed), release bars applied,
                                           nothing unrun
hand-off views                             all three sets written (GDS, LEF, Liberty at SS, TT and FF one
                                           corner a session, netlist, SPEF, both modes' SDC); the grade's LEF
                                           equals the 800 MHz block's in size, class and all 1,306 pins
=========================================  ====================================================================

The verdict of the grade's release run (report.json gives ``"release": true`` and nothing left unrun; the other
two runs repeat release-1's figures exactly)::

    signoff run signoff/fennec_l2s_1g.toml --release -j 7 --out build/signoff/release-fennec_l2s_1g
    PASS  frozen       4 of 4 items passed
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_hit_latency_cycles=9 bench_hits_per_cycle=0.999 synth_cells=38369 die_area_um2=73545
      core_area_um2=71157 cell_area_um2=7341.1 wire_length_um=9.5723e+05 power_mw=179.49 period_ns=1
      setup_slack_ns=0.030334 hold_slack_ns=0.009323 timed_endpoints=53754 exceptions=15 excepted_endpoints=472
      max_delays_ns=1
    SIGNOFF PASS fennec_l2s_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

In the working copy at the release's layouts, ``make check-cases``, ``make check-eco-cases``, ``make
hold-classes-cases`` and ``make check-1g-cases`` saw every bad input fail, and ``make model`` passed its four
runs (646k to 3.5M states). The release did not run these, nor ``make check-kit-cases``, in the clean clone.


Release 1.0
===========

Release 1.0 is commit 5353872. Release-1 rebuilt and signed off every level from a clean clone of that commit,
with an empty home folder and no ``build/`` folder, at 8 threads for the layout and the ECO:

#. ``bash .ci/run``, which installs what CI uses and calls ``make ci``
#. ``make signoff``: the layout, its whole sign-off, the project's own checks, then the late kit and its check,
   the ECO, the ECO's whole sign-off and ``make check-eco``
#. ``make handoff eco-handoff``
#. ``signoff run signoff/fennec_l2s.toml --release`` and ``signoff run signoff/fennec_l2s_eco.toml --release``,
   side by side at 7 jobs each, each with an output folder of its own

The clone sat beside the project's usual place, so the lock check compared the limits with the locked ones.

Results
-------

=========================================  ====================================================================
step                                       result
=========================================  ====================================================================
``make ci``                                ci: 7 passed, 0 failed (bench 15/15, coverage 3/3, mutants 2/2,
                                           placed check, EQUIVALENT, early sign-off, floorplan and cell
                                           checks, check_kit 23,224 checks), 6 minutes
layout                                     route-11 rebuilt byte for byte (final DEF MD5 ee192b4f)
layout sign-off                            SIGNOFF PASS, 29 passed, record 17 of 17
own checks                                 check_floorplan PASS (23), check_cells PASS (9), scan shift PASS
                                           (16 chains, 799 shift cycles), xcheck PASS
late kit                                   126 banned cells, check_kit PASS (23,224 checks)
ECO                                        eco-3 rebuilt byte for byte (ECO DEF MD5 d41ddc72): 12,048 banned
                                           instances at the start, 0 at the end
ECO sign-off                               SIGNOFF PASS, 30 passed, record 19 of 19
``make check-eco``                         check_banned PASS, check_unchanged PASS, moved cells as committed
``make signoff``                           "signoff: every level passed", exit status 0, 46 minutes
hand-off views                             both sets written, Liberty at SS, TT and FF one corner a session
``--release``, layout                      SIGNOFF PASS, 29 passed, release bars applied, 28 minutes
``--release``, ECO                         SIGNOFF PASS, 30 passed, release bars applied, 24 minutes
=========================================  ====================================================================

The verdicts of the two release runs (report.json gives ``"release": true`` and nothing left unrun for both)::

    signoff run signoff/fennec_l2s.toml --release -j 7 --out build/signoff/release-fennec_l2s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_hit_latency_cycles=9 bench_hits_per_cycle=0.999 synth_cells=37685 die_area_um2=73545
      core_area_um2=71157 cell_area_um2=7309.8 wire_length_um=9.3569e+05 power_mw=143.73 period_ns=1.25
      setup_slack_ns=0.10505 hold_slack_ns=0.010039 timed_endpoints=53754 exceptions=15 excepted_endpoints=472
      max_delays_ns=1.25
    SIGNOFF PASS fennec_l2s: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/fennec_l2s_eco.toml --release -j 7 --out build/signoff/release-fennec_l2s_eco
    PASS  frozen       7 of 7 items passed
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    figures: bench_hit_latency_cycles=9 bench_hits_per_cycle=0.999 synth_cells=37685 die_area_um2=73545
      core_area_um2=71157 cell_area_um2=7854.8 wire_length_um=9.4355e+05 power_mw=144.11 period_ns=1.25
      setup_slack_ns=0.032839 hold_slack_ns=0.012432 timed_endpoints=53754 exceptions=15 excepted_endpoints=472
      max_delays_ns=1.25 eco_cells_changed=19252 eco_nets_rerouted=32082
    SIGNOFF PASS fennec_l2s_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals signoff-6's and eco-so-3's, as the record check confirms.

Release-0
---------

The first release run, on commit 6b760cd, stopped in ``make signoff`` after the layout's sign-off (SIGNOFF PASS,
29 passed) and the own checks had passed and the ECO had run: the rule that writes the removed cells' views
redirected its output into a folder that only the script itself makes, so the shell stopped first. In the
working copy that folder had been made by an earlier run by hand, which hid the fault. Commit 5353872 makes the
folder first, and release-1 ran on it from the start. The ``--release`` runs of release-0 were stopped.

Not run
-------

The release did not repeat the trials of the closure on the cell list or the floorplan trials, and did not
run the model check (``make model``) or the bad-input cases in the clean clone. At commit 5353872 in the
working copy, on the same layouts, ``make check-eco-cases`` and ``make hold-classes-cases`` saw every bad input
fail. ``make check-cases`` and ``make check-kit-cases`` were last run as their own records give.
