Revision C0
===========

Revision C0 mends two faults of revisions A0, B0 and B1. The return buffer let the lowest-numbered slot that may
leave go first, so a source that streams could hold another source's response back without bound, and the
configuration wake lasted one cycle, one short of an access that chose its way on the old mask. C0 serves the
slots in round robin from a 6-bit start register and holds the wake for a second cycle (Fennec-L2S specification,
sections Return buffer, Ordering, replay and locks, and Revision C0). Its RTL and bench changes are the patches in
``eco/c0``, applied after B0's and B1's to copies under ``build/c0/src``.

Bench
-----

C0's bench is B1's with ``eco/c0/tb.patch``, written from the interface and the specification by an author who
did not read the C0 RTL. The ``order`` run goes on with ``response_bound`` and the ``locked`` run with
``config_wake`` (Fennec-L2S specification, section Verification), so the bench stays at twelve runs. Each new
sequence also runs alone. The ring model now resets its copy of control as ``rst_ring_n`` falls, since the
shortest ring reset can fall between two ring edges, and without that the control read-back after the short pulse
failed. The sequences' own premises (a stream that had stopped, no credits from the crossbar model, a sweep that
stays on one side of the change, a read one cycle late) were each seen to fail on throwaway copies of the bench.

The bench was first run on B1's RTL (c0-b1rtl, Verilator, each run alone). The order run failed with 10 errors
and the locked run with 3, and the other ten runs passed:

======  ======  ===========================================================================================
run     errors  first failing lines
======  ======  ===========================================================================================
order   10      response bound, credits back 20 cycles after source 2's hit: 263 other responses left ahead
                of it, expected at most 63 (the same for 25 to 40 cycles, and from slot 0)
locked  3       rst_ring_n falling in cycle c+1, W on the port in cycle c: W unanswered after 0 memory reads,
                Z waiting; control write at ring phase 0, W on the port 8 to 11 cycles after the edge that
                samples it: 3 of 4 W answered (unanswered at 8); the same at phase 37, unanswered at 24
======  ======  ===========================================================================================

Only the reset in cycle c+1 failed among the eleven ring reset trials, as the reported case says. On C0's RTL all
twelve runs passed (c0-c0rtl), with these lines from the new sequences::

    response bound from slot 0, credits back 20 cycles after source 2's hit: 9 credits spent, 63 other responses ahead of it, the first response 4 cycles and source 2's 67 cycles after the first credit
    ring reset wake: 6 W woken at offsets 1 to 6, 5 allocated at once at offsets -4 to 0, read 6 cycles after the request
    control write wake, ring phase 0: 17 W woken at offsets -8 to 8, 127 allocated at once at offsets 9 to 135, read 6 cycles after the request
    control write wake, ring phase 37: 33 W woken at offsets -8 to 24, 111 allocated at once at offsets 25 to 135, read 6 cycles after the request

The slot-0 form reaches the bound exactly, and the reported form alone leaves source 2 first (0 others). The
locked run grew from 46,700 to 103,307 core cycles (0.74 s in Verilator), the longest of the twelve.

After the review (C-1 and C-3 in the design review), a second author who had not read the RTL added two more
sequences, ``response_bound_miss`` after ``response_bound`` in the order run and
``config_wake_reset_after_write`` after ``config_wake`` in the locked run (Fennec-L2S specification, section
Verification). ``response_bound_miss`` releases a held miss's fill after 0 to 62 responses of a stream and
counts the other responses sent after cycle *n* + 10, the latest in which a miss whose fill is taken in cycle *n*
can complete by the specification's pipeline. ``config_wake_reset_after_write`` places the ring reset's default 0
to 6 cycles after a control write's copy, with the mask widened or moved to a way that a second held miss holds,
so that only the wakes of both changes release W. On B1's RTL both fail (c0-b1rtl-2)::

    response bound of a miss in bank 0, fill released after 0 responses: 214 other responses sent after cycle n + 10, by which R had completed, expected at most 65
    a control write of 00000301 alone, W on the port 24 to 27 cycles after that edge: 3 of 4 W answered (unanswered at 24) after 3 memory reads while Z's fills were held, expected 4 and 4

and with the moved mask W was left waiting at every fall from 22 to 30 cycles after the write's sampling edge. On
C0's RTL all twelve runs passed (c0-c0rtl-2), the order run in 33,194 core cycles and the locked run in 127,563
(1.33 s in Verilator), with::

    at most 74 other responses after the fill was taken and 64 after cycle n + 10
    falls 24 to 30: the default arrived 0 to 6 cycles after the write's copy, every W answered in all 62 trials

c0-function-3 ran ``signoff run signoff/fennec_l2s_c0.toml --only design,bench,mutants,coverage -j 14`` on the
extended bench at the commit that adds it: design 14 of 14, bench 16 of 16 (every run BENCH PASS, 4.4 s of
simulation), coverage 685 of 685 lines and 230 of 230 branches, mutants 27 of 30 and 19 of 20 with the same four
survivors. The whole sign-offs c0-so-2 and c0-1g-so-2, and signoff-7, ran the bench before these two sequences.

What the bench leaves out, from its authors' notes and the review (C-1 to C-6 in the design review):

- Completion is not visible at the ports, so source 2's hit is taken as complete when the credits return, 20 or
  more cycles after it, and the bound is checked as 63 with no response chosen in between. For a miss,
  ``response_bound_miss`` counts from cycle *n* + 10, the latest completion, which is a necessary condition for
  the 65 at the port: a miss that completed in *n* + 8 could see up to 67 after its completion and still pass. The
  latest completion itself was not produced from the ports; the worst trial reached 64 after *n* + 10.
- The bound is checked in these directed trials only, not by a monitor over all traffic.
- The control-write sweep assumes that the copy lands at the same edge for a fixed ring phase, which holds at the
  bench's exact 8:1 clock ratio; the single change seen in every sweep is the evidence. Its end of 135 cycles
  covers the copy at 1,250 ps only.
- In the control-write form the four W share the slice, so three of them do not meet "the slice otherwise idle".
  The ring reset form uses one W on an idle slice, at one point 0.4 of a cycle into the cycle, with the shortest
  pulse only, and the only mask change tried is from way 0 to ways 0 and 1.
- ``config_wake_reset_after_write`` finds its sweep's place from the write alone, and assumes that a ring reset
  released at a fixed ring phase lands the write's copy at the same edge in every trial; its coverage checks
  would fail if it did not. The widened mask alone cannot show a lost second wake of the write, which the
  default's wake would hide; the moved mask can.
- Verilator 5.046 stored the entries of an array of queues in an automatic task (``int x [2][9][$]``) in the wrong
  queue, which first failed the new coverage check on C0 while Poppy passed; the sequence uses flat queues.
  ``config_wake`` keeps an array of queues (``offsets_by_phase``), whose counts came out right.
- The new sequences were tried as bad inputs on B1's RTL only, not on altered copies of C0's RTL.

ECO trials
----------

The two mends were first tried as an ECO of the routed B1 layout at 800 MHz (``build/b1_eco/final.odb``), with
B0's ECO script taught to take macro pins as endpoints, a name prefix and no spare stage. None of the three trials
was kept, and their scripts are not in the repository.

c0-eco-1 put a synthesized patch module in series in front of B1's release encoder: the start register and the
round-robin choice between the slots' ready nets and the encoder, whose loads moved to the patch's outputs (240
cells, 557 after the ECO's repair, the start cells held). The layout routed with 0 markers, but setup fell to
-219.9 ps. The worst path runs from ``u_return_buffer.free[38]`` through the patch (230 ps, from 584.5 to 812.3
ps) into B1's release encoder, a chain of about 20 gates that synthesis had left slow because it met timing, and
on to ``u_return_buffer.release_bit[1]``, arriving at 1,675.4 ps against 1,455.5 ps required. The path has no
slack in B1 to carry a choice in series.

c0-eco-2 copied the whole fan-in cones of the 140 changed registers and the 24 register-file address pins from the
C0 netlist into the layout, the way B0's ECO adds its cones: 4,283 cells added and 2,481 removed, 7,314 after the
placement repair. Global routing overflowed by up to 190% near (242.8, 108.3) um, beside the return buffer, and
detailed routing still had 174,042 markers after its second pass, so the trial was stopped.

c0-eco-3 cut those cones at every net whose simulated value equals a net of the B1 layout or its complement
(16,384 random samples, as the B1 ECO matches its nets), which left 2,952 cells to add and 1,321 to remove. At
the ECO's placement setup was -124.3 ps, global routing overflowed by up to 226% near (241.7, 101.5) um, and
detailed routing ended its second pass with 129,657 markers. The trial was stopped there.

The mends therefore go into a new layout of each grade, synthesized from the C0 RTL on the late kit in release
1.0's outline, pins and supply straps, as the 1 GHz grade is built.

Layouts
-------

``make layout-c0`` and ``make layout-c0-1g`` run the flow's stages up to the routed database, the spare stage and
the finishing stage. Both routed at the first attempt, with the flow's settings unchanged:

==========  ==================  ==================  ===============  =========  ======  ===========
run         setup at global     setup, final        hold, final      cells      spare   SLVT
            route (ps)          (ps)                SS / FF (ps)                groups
==========  ==================  ==================  ===============  =========  ======  ===========
c0-1        +61.1               +96.4               +40.0 / +12.1    51,976     70      0%
c0-1g-1     +51.0               +15.6               +27.3 / +11.4    52,099     66      8.1%
==========  ==================  ==================  ===============  =========  ======  ===========

Each had 0 wiring faults, 0 antenna violations and 0 router markers. The spare stage placed 70 groups (910 cells)
at 800 MHz and 66 (858) in the grade, at most 23.3 and 23.2 um from any sampled point of the rows and 16.0 and 15.9
um in the doubled regions, by its own 2 um sampling.

The grade's worst path is a crossbar input, ``req_data[214]`` to ``u_req_in.port_data[214]``, as in 1g-6: its
input buffer is a delay cell (``HB1xp67``) that drives 11.9 fF at 276 ps of slew into the port register, whose
setup time is then 71.9 ps. The input has +15.6 ps at 650 ps outside, 14.7 ps less than 1g-6's. The delay cell
is the hold repair's answer to the minimum input delay of 0, and the cause was not repaired here either.

Own checks
----------

``make c0-own-checks`` and ``c0-own-checks-1g`` (the levels' own checks in ``make c0-signoff`` and
``c0-signoff-1g``, run again with c0-so-2 and c0-1g-so-2) passed on both layouts:

=====================  ========================================  ====================================
check                  c0-1 (800 MHz)                            c0-1g-1 (1 GHz grade)
=====================  ========================================  ====================================
banned cells           0 of 203,889 instances                    0
outline, pins, macros  route-11's (``check_unchanged.py``)       route-11's
scan shift             16 chains, 804 shift cycles               16 chains, 804 shift cycles
floorplan              31 checks                                 31 checks
cells                  51,976 placed, SLVT 0%                    52,099 placed, SLVT 8.1%, no SLVT
                                                                 flop
LEF                    A0's footprint and pins                   A0's footprint and pins
spare groups           70 (910 cells), worst 24.9 um of 25.0,    66 (858), worst 24.0 um of 25.0,
                       16.8 of 17.7 in the doubled regions       16.9 of 17.7
copy loop resets       stray_fill 30/180, core_reset 48/45,      (an RTL check, run once)
                       ring 6/75 checks
=====================  ========================================  ====================================

The spare check samples the rows on a 1 um grid, so its worst distances lie above the stage's own figures on a
2 um grid.

Sign-off
--------

The first whole sign-off of each layout (c0-so-1, c0-1g-so-1, at the working checkout before 77eba65, ``-j 6``)
passed 28 checks and failed two. ``crossings`` found 10 crossings with no entry, from ``u_ring_node.cfg_hold`` to
the new ``u_counters.config_changed``, which samples the same comparison of the configuration word as
``config_wake`` does; each C0 configuration now lists it as a qualified crossing. ``record`` had no row for the
new levels.

c0-so-2 and c0-1g-so-2 ran ``make c0-signoff`` and ``c0-signoff-1g`` at 77eba65 with ``SIGNOFF_FLAGS=--record``
and ``SIGNOFF_CORES=6``, and both gave SIGNOFF PASS with 29 checks passed, their own checks passing too::

    SIGNOFF PASS fennec_l2s_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS fennec_l2s_1g_c0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========================  ===========================  ===========================
figure                      c0-so-2 (800 MHz)            c0-1g-so-2 (1 GHz grade)
==========================  ===========================  ===========================
setup slack, SS             +96.0 ps, req_data[70]       +17.3 ps, req_data[214]
hold slack, FF / SS         +12.1 / +39.1 ps             +11.8 / +29.0 ps
scan shift setup, SS        +844 ps                      +585 ps
clock skew, port skew       26 ps, 15 ps                 43 ps, 24 ps
IR drop VDD / VSS           1.61% / 1.65%                1.20% / 1.16%
power at SS                 144.0 mW                     179.7 mW
cell area, utilization      7,640.5 um2, 53.8%           7,530.9 um2, 53.7%
lines, branches             685 of 685, 230 of 230       685 of 685, 230 of 230
mutants                     27 of 30, 19 of 20           27 of 30, 19 of 20
==========================  ===========================  ===========================

The mutant survivors are the same in both: 8 (``u_counters.snap_data[23]`` stuck at 0), 16 (a tag macro's clock
inverted at the memory interface's gate), 31 (write buffer slot 61 never allocated), all A0 logic as before, and
95 (``alloc`` stuck at 1 in ``alloc & tail_match[i]``, the write of ``next_slot``). Mutant 95 is equivalent by
reading: a link is used only where ``has_next`` is set, which only an admission does, and the slot is no longer a
tail after it, so the extra writes land in links that nothing reads. That was not proved. No survivor lies in
C0's new logic.

A CI dry run on a clean clone of 3ef2b66 beside the project, with an empty home folder and an empty ``build/``,
ran ``bash .ci/run`` and passed 11 of 11 steps in 1,158 s, ``revision_c0`` among them (C0's bench 16 of 16,
coverage 3 of 3, mutants 2 of 2, and both early sign-offs SIGNOFF PARTIAL with every check that they run
passing).

Then ``make signoff SIGNOFF_STREAMS=3 SIGNOFF_CORES=5`` ran over all nine levels in the working checkout at
d79196b (signoff-7, about two hours), with the layouts of the seven earlier levels rebuilt in this work (the B0
bases equal to their digests, both B1 layouts byte for byte, d7e708b1 and c54c71ed). It printed "signoff: every
level passed" and exited 0. Every level gave SIGNOFF PASS with its own checks passing: 29 checks on route-11 and
30 on each of the other eight, where the record check now compares the recorded figures, 17 of 17 for both C0
levels. The C0 mutant draws left the same four survivors. No release was made.
