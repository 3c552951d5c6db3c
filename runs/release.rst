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
