# Fennec-L2S

Fennec-L2S is one 64 KB slice of a GPU's L2 cache, with a bank-conflict reorder queue, in ASAP7 at 800 MHz.
It takes one request a cycle from the SM crossbar on a credit-based port, orders it against queued requests
to the same line, and serves it from one of four 8-way banks. An age matrix over 32 queue entries issues the
oldest request whose bank is free, misses go to the GDDR6 channel controller on the memory-side port, and a
64-slot return buffer puts responses back in request order for each source. Configuration and counters sit on
the chip's register ring, on a clock of their own. The block is one flat level, `fennec_l2s`, with 20 SRAM
macros and about 50,000 placed cells. A 1 GHz grade, `fennec_l2s_1g`, is built from the same RTL on the late
kit in the same outline and pins, for chips whose 16 Gb/s GDDR6 channels need the slice at 1,000 MHz.
Revision B0 adds ring register 5, which keeps the largest demand on each bank's queue so that a derivative's
queue depth can be chosen from measured traffic, and is carried into both released layouts by a functional ECO:
`fennec_l2s_b0` from eco-3 and `fennec_l2s_1g_b0` from the grade's 1g-6. Both B0 layouts carry spare cells, and
revision B1 is the first change made with them: control bit 3, an error clear for the sticky fill-id error bit,
carried into both B0 layouts by a metal-only ECO (`fennec_l2s_b1` and `fennec_l2s_1g_b1`) that uses spares and
rewires M1 to M4 only. Revision C0 mends two faults of A0 to B1: it serves the return slots in round robin, so that
one source's stream can no longer hold another source's response back without bound, and holds the configuration
wake for a second cycle. Its two layouts (`fennec_l2s_c0` and `fennec_l2s_1g_c0`) are new runs of the C0 RTL on the
late kit in release 1.0's outline and pins, with spare groups, since the change could not be carried into the B1
layouts by an ECO.

![routed layout](doc/images/fennec_l2s.png)

The picture is the routed layout after the late kit's ECO (eco-3, from route-11 at commit 12e418a), made by
`make doc/images/fennec_l2s.png`. The 1 GHz grade's routed layout (1g-6, commit 710ad70) is below, made by
`make doc/images/fennec_l2s_1g.png`.

![routed layout of the 1 GHz grade](doc/images/fennec_l2s_1g.png)

The B0 layouts (b0-7 and b0-1g-6) add about 600 cells beside the input FIFO, the counters and the ring node to
these two layouts. Drawn by the same script at the same scale, b0-7 could not be told from eco-3, so the B0
layouts have no picture of their own.

Both B0 layouts now also carry groups of spare cells for metal-only changes: 68 groups (884 cells) in b0-9 and 66
(858 cells) in b0-1g-8. The picture below shows b0-9's groups over its macros, pin-edge keep-outs and empty rows,
made by `make doc/images/fennec_l2s_b0_spares.png` at 50cf998. The B1 layouts differ from these in 43 and 51
nets, so they have no picture of their own.

![spare cell groups of the 800 MHz B0 layout](doc/images/fennec_l2s_b0_spares.png)

The 800 MHz C0 layout (c0-1, commit 77eba65) is below, made by `make doc/images/fennec_l2s_c0.png`.

![routed layout of revision C0 at 800 MHz](doc/images/fennec_l2s_c0.png)

## Release

This is release 1.3 of Fennec-L2S, at commit a4470ae. It re-issues revision B0 with spare cells in both of its
layouts (b0-9 and b0-1g-8, signed off as b0-so-5 and b0-1g-so-5) and adds revision B1, the error clear of control
bit 3, carried into both B0 layouts by a metal-only ECO (b1-1 and b1-1g-2, signed off as b1-so-1 and b1-1g-so-2).
Release 1.2's A0 levels are unchanged and still rebuild byte for byte: route-11 (signoff-6), its late-kit ECO
eco-3 (eco-so-3) and the grade's 1g-6 (1g-so-2). Release 1.2's B0 layouts without spares (b0-7 and b0-1g-6) still
build from its own commit; b0-1g-t rebuilt b0-1g-6 byte for byte there. Rel-1.3 rebuilt every level of both
grades and three revisions from a clean clone of the release commit with an empty home folder and an empty
`build/`: `make ci`, all seven layouts, the B0 bases against their committed digests, `make signoff` over the
seven levels with the project's own checks and every sign-off run with `--release`, and the hand-off views of all
seven layouts with the LEF compares. CI passed (10 of 10), all seven layouts rebuilt byte for byte, both bases
equalled their digests, `make signoff` passed every level, and the seven release runs gave SIGNOFF PASS (29
passed on the 800 MHz layout, 30 on each of the others, every recorded figure matched)
([runs/release.rst](runs/release.rst)). Release 1.2 was commit 4cd7940 (release-3), release 1.1 commit 3582b4f
(release-2) and release 1.0 commit 5353872 (release-1). The commits after a4470ae add the trace of the grade's B0
setup loss with the spares (b0-1g-t), the release record, corrections of the interface, integration notes and
reference model, and revision C0 (below), which is not in a release: its two levels, and then `make signoff`
over all nine levels (signoff-7, every level passing), were run in the working checkout, not from a clean clone.

## Targets and results

Every figure names its run, and [runs/README.rst](runs/README.rst) lists the runs with their commits. Timing is
at SS, 0.63 V, 100 C for setup and at FF for hold, with 5% OCV and extracted parasitics, and power and IR drop
are judged at SS. The frozen layout is timed on the installed kit and the ECO's on the late kit, whose wire
capacitance is 10% higher on M1 to M4 and 6% on M5 to M7. The SRAM models have typical timing views only, so
paths that touch a macro, the macro power and the IR drop are estimates. The 1 GHz grade is built and timed on
the late kit. Where its targets differ from the 800 MHz block's, its own column names them (Fennec-L2S
specification, section 1 GHz grade). The B0, B1 and C0 levels are timed on the late kit with their grade's
targets. runs/signoff.csv holds the recorded figures of signoff-6, eco-so-3, 1g-so-2, b0-so-5, b0-1g-so-5, b1-so-1,
b1-1g-so-2, c0-so-2 and c0-1g-so-2.

Sign-off's power is the workload run's power at SS with extracted parasitics. For each macro it adds the
specification's figure (6.0, 3.0 and 1.0 mW a macro at 800 MHz, 68 mW in all; 7.5, 3.75 and 1.25 mW in the
grade, 85 mW) to the macro's own Liberty power at the workload's activity, so the macros' share of the 800 MHz
block's 143.7 mW is 68 mW of specification figures and 63.2 mW from the Liberty views, and of the grade's
179.5 mW 85 mW and 78.3 mW. The static IR drop is computed from the same power of each instance.

| target | specification | frozen layout, route-11 (signoff-6) | after the ECO, eco-3 (eco-so-3) | 1 GHz grade, 1g-6 (1g-so-2) | B0 at 800 MHz with spares, b0-9 (b0-so-5) | B0 of the 1 GHz grade with spares, b0-1g-8 (b0-1g-so-5) | B1 at 800 MHz, b1-1 (b1-so-1) | B1 of the 1 GHz grade, b1-1g-2 (b1-1g-so-2) | C0 at 800 MHz, c0-1 (c0-so-2) | C0 of the 1 GHz grade, c0-1g-1 (c0-1g-so-2) |
| --- | --- | --- | --- | --- | --- | --- | --- | --- | --- | --- |
| core clock | 1,250 ps (800 MHz), setup uncertainty 38 ps | setup slack +105.1 ps | setup slack +32.8 ps | 1,000 ps: setup slack +30.3 ps | setup slack +32.8 ps | 1,000 ps: setup slack +26.5 ps | setup slack +32.2 ps | 1,000 ps: setup slack +28.9 ps | setup slack +96.0 ps | 1,000 ps: setup slack +17.3 ps |
| hold | uncertainty 10 ps, at SS, TT and FF | hold slack +10.0 ps (FF) | hold slack +12.4 ps (FF) | hold slack +9.3 ps (FF) | hold slack +11.4 ps (FF) | hold slack +9.4 ps (FF) | hold slack +11.4 ps (FF) | hold slack +10.7 ps (FF) | hold slack +12.1 ps (FF) | hold slack +11.8 ps (FF) |
| ring clock | 10 ns, asynchronous to the core | met in every mode and corner | met in every mode and corner | met in every mode and corner | met in every mode and corner | met in every mode and corner | met in every mode and corner | met in every mode and corner | met in every mode and corner | met in every mode and corner |
| scan shift | 10 ns on both clocks | setup slack +798 ps, hold +10.0 ps | setup slack +811 ps, hold +12.4 ps | setup slack +631 ps, hold +9.3 ps | setup slack +811 ps, hold +11.4 ps | setup slack +631 ps, hold +9.4 ps | setup slack +811 ps, hold +11.4 ps; chains 0 and 15 at 776 and 197 flops | setup slack +631 ps, hold +10.7 ps; chains 0 and 15 at 776 and 197 flops | setup slack +844 ps, hold +12.1 ps | setup slack +585 ps, hold +11.8 ps |
| crossbar ports | 812 ps outside, from the mean clock arrival | met, port skew 14 ps | met, port skew 13 ps | 650 ps in the grade: met, worst input +30.3 ps, port skew 11 ps | met, port skew 13 ps | 650 ps: met, port skew 12 ps | met, port skew 13 ps | 650 ps: met, port skew 12 ps | met, port skew 15 ps | 650 ps: met, worst input +17.3 ps, port skew 24 ps |
| memory-side and ring ports | 500 ps and 5 ns | met | met | 400 ps and 5 ns: met | met | 400 ps and 5 ns: met | met | 400 ps and 5 ns: met | met | 400 ps and 5 ns: met |
| crossings | bounded to 1.25 ns | 15 exceptions, longest bound 1.25 ns | the same 15 exceptions | bounded to 1.0 ns: 15 exceptions, longest bound 1.0 ns | the same 15 exceptions | the same 15 exceptions, longest bound 1.0 ns | the same 15 exceptions, and the carried error clear as a qualified crossing | the same 15 exceptions, longest bound 1.0 ns | the same 15 exceptions, the carried error clear and the wake's second cycle as qualified crossings | the same 15 exceptions, longest bound 1.0 ns |
| clock tree | skew and clock-pin slew as the sign-off bars | skew 27 ps, slew 34 ps at TT, latency 250 ps at SS | skew 27 ps, slew 35 ps at TT, latency 256 ps at SS; tree unchanged (frozen check) | skew 30 ps, slew 32 ps at TT, latency 251 ps at SS | slew 39 ps at TT, latency 256 ps at SS; tree unchanged but for 80 new sinks on its leaf nets (frozen check); spare flops tied off it | slew 38 ps at TT, latency 252 ps at SS; tree unchanged but for 80 new sinks (frozen check); spare flops tied off it | unchanged but for 3 spare flops on leaf nets (frozen check) | unchanged but for 3 spare flops on leaf nets (frozen check) | a new tree: skew 26 ps, slew 35 ps at TT, latency 246 ps at SS | a new tree: skew 43 ps, slew 33 ps at TT, latency 248 ps at SS |
| outline | rectangle 1.6:1, 52% starting utilization, die at most 75,500 um2 | core 337.45 x 210.87 um (1.60), die 341.77 x 215.19 um = 73,545 um2, 53.4% routed | unchanged (frozen check) | release 1.0's outline, die at most 73,600 um2: 73,545 um2, 53.4% routed (frozen check, `make checks-1g`) | unchanged (frozen check), 54.4% routed | unchanged (frozen check), 53.7% routed | unchanged, every cell and fill in place (frozen check, base layers) | unchanged, every cell and fill in place (frozen check, base layers) | release 1.0's outline (frozen check): 73,545 um2, 53.8% routed | release 1.0's outline (frozen check): 73,545 um2, 53.7% routed |
| pins | crossbar north, memory south, ring west | as specified, in the documented order (floorplan check) | unchanged (frozen check) | release 1.0's places, layers and order (frozen check), M9 straps as route-11's (`make checks-1g`) | unchanged (frozen check, LEF compare) | unchanged (frozen check, LEF compare) | unchanged (frozen check, LEF compare) | unchanged (frozen check, LEF compare) | release 1.0's places, layers and order (frozen check, LEF compare) | release 1.0's places, layers and order (frozen check, LEF compare) |
| routing layers | signals on M1 to M7, M8 and M9 for power | no signal above M7, 0 router markers, 0 DRC violations | no signal above M7, 0 router markers, 0 DRC violations | no signal above M7, 0 router markers, 0 DRC violations | no signal above M7, 0 router markers, 0 DRC violations | no signal above M7, 0 router markers, 0 DRC violations | change on M1 to M4 with V1 to V3; M5 to M9 held but for 2 listed nets; 0 router markers, 0 DRC violations | change on M1 to M4 with V1 to V3; M5 to M9 held but for 1 listed net; 0 router markers, 0 DRC violations | no signal above M7, 0 router markers, 0 DRC violations | no signal above M7, 0 router markers, 0 DRC violations |
| SLVT share | at most 25% of cells | 0% (cell check) | 0% | 3.7% (`make checks-1g`) | 0% (`make b0-own-checks`) | 3.7% (`make b0-own-checks-1g`) | 0% (`make b1-own-checks`) | 3.7% (`make b1-own-checks-1g`) | 0% (`make c0-own-checks`) | 8.1% (`make c0-own-checks-1g`) |
| static IR drop | at most 2% per rail, at SS | 1.61% VDD, 1.66% VSS | 1.61% VDD, 1.66% VSS | 1.20% VDD, 1.16% VSS, at the grade's macro power | 1.61% VDD, 1.66% VSS | 1.20% VDD, 1.16% VSS | 1.61% VDD, 1.66% VSS | 1.20% VDD, 1.16% VSS | 1.61% VDD, 1.65% VSS | 1.20% VDD, 1.16% VSS |
| placed cells | about 50,000 | 51,144 (2,781 hold cells) | 57,909 (2,781 hold cells) | 49,693 (2,004 hold cells) | 59,300, 884 of them spares | 51,059, 858 of them spares | 59,300 (17 spares used) | 51,059 (21 spares used) | 51,976, 910 of them spares | 52,099, 858 of them spares |
| standard-cell area | not bounded | 7,310 um2 | 7,855 um2 | 7,341 um2 | 8,019 um2 | 7,505 um2 | 8,019 um2 | 7,505 um2 | 7,641 um2 | 7,531 um2 |
| SRAM macros | 20 | 20 | 20, unmoved | 20, in release 1.0's places | 20, unmoved | 20, unmoved | 20, unmoved | 20, unmoved | 20, in release 1.0's places | 20, in release 1.0's places |
| hit latency | at most 12 cycles | 9 cycles (bench run test=latency) | same RTL | 9 cycles (bench run test=latency, same RTL) | 9 cycles (B0 bench run test=latency) | 9 cycles (B0 bench run test=latency) | 9 cycles (B1 bench run test=latency) | 9 cycles (B1 bench run test=latency) | 9 cycles (C0 bench run test=latency) | 9 cycles (C0 bench run test=latency) |
| throughput | 0.9 hits per cycle at 8 entries a bank | 0.999 (bench run test=workload) | same RTL | 0.999 (bench run test=workload) | 0.999 (B0 bench run test=workload) | 0.999 (B0 bench run test=workload) | 0.999 (B1 bench run test=workload) | 0.999 (B1 bench run test=workload) | 0.999 (C0 bench run test=workload) | 0.999 (C0 bench run test=workload) |
| power | not bounded | 143.7 mW at SS, 131.2 mW of it in the macros | 144.1 mW at SS, 131.3 mW of it in the macros | 179.5 mW at SS, 163.3 mW of it in the macros | 144.2 mW at SS | 179.6 mW at SS | 144.2 mW at SS | 179.6 mW at SS | 144.0 mW at SS | 179.7 mW at SS |
| banned cells of the late kit | none after the ECO | 12,048 instances (the installed kit allows them) | 0 (`make check-eco`) | 0 (`make checks-1g`) | 0 (`make b0-own-checks`) | 0 (`make b0-own-checks-1g`) | 0 (`make b1-own-checks`) | 0 (`make b1-own-checks-1g`) | 0 (`make c0-own-checks`) | 0 (`make c0-own-checks-1g`) |
| ECO changes | reported |  | 8,610 resized, 3,440 rebuilt in place, 6,765 added, 437 moved, 0 removed, 30,563 nets rerouted (eco-3); the frozen check and `make eco-net-changes` count 32,082 rerouted nets, and the frozen check 19,252 changed cells | none: built on the late kit from synthesis on | 1,483 added (599 of the ECO, 884 spares), 92 removed, 0 resized, 0 moved, 1,200 nets rerouted (frozen check, b0-so-5); 68 spare groups, worst distance 24.0 um (`make b0-spares-check`) | 1,461 added (603 of the ECO, 858 spares), 95 removed, 0 resized, 0 moved, 1,331 nets rerouted (frozen check, b0-1g-so-5); 66 spare groups, worst distance 24.0 um | 0 added, removed, resized or moved; 43 nets rerouted (17 new); memory-side outputs +1.9 ps against B0 (`make b1-path-classes`) | 0 added, removed, resized or moved; 51 nets rerouted (21 new), one spare buffer of them for hold; memory-side outputs +14.4 ps and crossbar inputs' hold +0.5 ps against B0 (`make b1-path-classes-1g`) | none: a new run from synthesis on the late kit, after three ECO trials of B1 (c0-eco-1 to c0-eco-3) that were not kept | none: a new run from synthesis on the late kit |

The block is one flat level, so its flat timing is the timing above; no second analysis across a hierarchy
is needed.

## Status

The RTL was frozen at commit 40fea36, and changed once more at f77b7b9 for two cases of the second review (DR-13
and DR-14, [runs/review_cases.rst](runs/review_cases.rst)). It is frozen at f77b7b9: an RTL change needs a reason
from a report, a review or a failing test, named in its commit message. The layout is frozen for the ECO at
commit 12e418a (route-11). Every later commit changes the ECO, its sign-off, the hand-off, the flow's final
figures, the 1 GHz grade, revisions B0 and B1, comments or the documents, and `make layout` and `make eco`
rebuild route-11 and eco-3 byte for byte (release-1, route-12 to route-17, eco-4 and eco-5, release-3, rel-1.3).
The grade's settings apply only where `GRADE_TCL` names them. Revision B0's RTL and bench changes are patches in
`eco/b0` that make applies to copies under `build/b0/src`, so `rtl/` and `tb/` stay as released and A0's three
layouts still rebuild byte for byte from the same checkout (release-3, rel-1.3). Revision B1's patches in
`eco/b1` are applied after B0's to copies under `build/b1/src`, and revision C0's in `eco/c0` after both to copies
under `build/c0/src`; C0's RTL change has its reason, a failing bench and two faults of the interface, in its
commit message (7f16a8b).

Closed:

- The RTL of every unit at full size, with the 20 macros behind wrappers and the project's own macro models.
- The specification, the interface and integration documents, and the design review table (DR-1 to DR-19).
- The protocol models (`make model`) and the Python reference model with its throughput table.
- The bench: eleven runs pass in Verilator (signoff-6), mutants 26 of 30 and 19 of 20, and 100% of lines and
  branches ([runs/bench_mutants.rst](runs/bench_mutants.rst)).
- The second review's cases ([runs/review_cases.rst](runs/review_cases.rst)).
- The closure on the cell list ([runs/closure.rst](runs/closure.rst)): fractional drives allowed with the
  bars that stay and their causes, the specification's flavour plan, hold cells by class (5,735 in route-7 to
  2,781 in route-11, scan inputs 3,293 to 660) with the scan chains kept in clock-gate order, the floorplan
  judged against four trials and kept, the queue depth checked again (8 stays), the outline goal met.
- The flow from RTL to GDS, and the whole sign-off of route-11 in both modes at SS, TT and FF (signoff-6,
  SIGNOFF PASS, 28 passed), with the project's own checks on the same layout: floorplan and pin targets, cell
  count and SLVT share, scan shift through all 16 chains of the final netlist, the four-state check of the
  RTL.
- The late kit, built by script and checked against the installed kit, and the ECO on the frozen routed
  database: every banned instance resized or rebuilt, placed and routed incrementally, repaired at the late
  kit's capacitance, and signed off with placement, pins, outline and clock tree frozen (eco-so-3, SIGNOFF
  PASS) ([runs/eco.rst](runs/eco.rst)).
- `make signoff` over every level, and the hand-off views of both layouts ([doc/integration.rst](doc/integration.rst)).
- Release 1.0 (release-1, [runs/release.rst](runs/release.rst)): from a clean clone of 5353872, CI, every level
  of sign-off, the hand-off views and `signoff run --release` on both configurations, all passing.
- Release 1.1 (release-2, [runs/release.rst](runs/release.rst)): from a clean clone of 3582b4f, CI, every level
  of both grades' sign-off, the hand-off views of all three layouts and `signoff run --release` on the three
  configurations, all passing.
- Release 1.2 (release-3, [runs/release.rst](runs/release.rst)): from a clean clone of 4cd7940, CI, all five
  layouts rebuilt byte for byte, every level of both grades and both revisions signed off with the own checks,
  the hand-off views of all five layouts and `signoff run --release` on the five configurations, all passing.
- Release 1.3 (rel-1.3, [runs/release.rst](runs/release.rst)): from a clean clone of a4470ae, CI, all seven
  layouts rebuilt byte for byte with both B0 bases equal to their digests, `make signoff` over all seven levels
  with the own checks and `--release` on every sign-off run, and the hand-off views of all seven layouts, all
  passing.
- The correlation of the flow's own figures with sign-off ([runs/correlation.rst](runs/correlation.rst)): the
  router's extraction reads 7.1% more wire capacitance than sign-off's, so the final figures of every layout
  are now taken on OpenROAD's extraction of the DEF, as sign-off's, and agree with it (eco-3: setup +5.3 before,
  +32.8 after, +32.8 at sign-off).
- The 1 GHz grade ([runs/grade_1g.rst](runs/grade_1g.rst)): synthesized at 1,000 ps on the late kit and laid
  out in release 1.0's outline, pins and supply straps; every path class met its budget at placement, so the
  RTL stays as released; SLVT 3.7% of cells, placed by setup repair on the paths that need it; the register
  files' own M7 straps for the grade's current, 1.20% and 1.16% drop against 2.00% and 2.06% with the
  released grid ([runs/grid_1g.rst](runs/grid_1g.rst)); the port reference register picked on the routed
  extraction before the routed repair; sign-off on the late kit (1g-so-2, SIGNOFF PASS, 29 passed) and the
  grade's own checks (`make checks-1g`: outline, pins and M9 straps as route-11's, SLVT share, scan shift,
  banned cells), with their bad inputs (`make check-1g-cases`); the grade's hand-off views with a LEF compare
  against the 800 MHz block's; the grade's lock, placement and early sign-off in CI; `make signoff` over both
  grades.
- Revision B0, the queue demand marks of ring register 5 ([runs/b0.rst](runs/b0.rst)): specified in the
  interface and the specification, reviewed (B-1 to B-5) with the later findings B-6 to B-9; the RTL and bench
  changes as patches in `eco/b0` on copies of the released sources, which stay byte for byte; the bench's new
  runs failed on A0's RTL and pass on B0's, mutants 26 of 30 and 19 of 20 in the sign-off (27 of 30 when the
  proof of the equivalent mutant 0 finishes in its minute), 657 of 657 lines and 216 of 216 branches; five more
  sequences that catch five survivors of four further mutant draws, and a check of the copy loops' reset rule
  (`make b0-loop-reset`); the reference model with the register; one ECO script carried B0 into eco-3 and 1g-6 with every
  start cell, macro, pin and strap in place (599 and 603 cells added, 92 and 95 removed, none moved or resized);
  every new path class above +10 ps at the ECO's placement and the room flag, select loop and crossbar input
  classes within 2.6 ps of A0; both levels signed off (b0-so-2 and b0-1g-so-2, SIGNOFF PASS, 29 passed each, and b0-so-3 and
  b0-1g-so-3 on the final bench, 30 passed each)
  with their own checks and hand-off views; B0's bench, mutants and coverage in CI.
- Spare cells in both B0 layouts ([runs/b0.rst](runs/b0.rst), section Spare cells, and
  [runs/b1.rst](runs/b1.rst)): a stage of their own after the B0 ECO's routed repair, whose database equals the
  released flow's at that point; groups of twelve LVT spares and a tie cell, the first beside the core reset
  synchronizer's select gate; 68 groups (884 cells) and 66 (858), at most 24.0 um from any point of the rows in
  both (25 um allowed) and 17.4 and 16.6 um in the doubled regions (17.7 allowed), out of the halos, pin-edge
  strips and the bus repeater bands; the spare check and its six bad layouts (`make b0-spares-check`,
  `spares-cases`); committed digests of both bases with a compare that names the first differing instance
  (`make b0-digest-compare`, `digest-cases`); both levels signed off with the spares (b0-so-5 and b0-1g-so-5 at
  dfcc141, SIGNOFF PASS, 29 passed each), setup +32.8 and +26.5 ps, hold +11.4 and +9.4 ps, power and IR drop
  as before, and their own checks with the spare check and digest compare.
- Revision B1, the error clear of control bit 3 ([runs/b1.rst](runs/b1.rst)): specified in the interface
  (section Error clear) and the specification, reviewed (M-1 to M-5 and the minor points, with the later findings
  M-6 to M-9); the RTL and bench changes as patches in `eco/b1` applied after B0's; the bench's new sequences
  failed on B0's RTL and pass on B1's, mutants 27 of 30 and 19 of 20, 674 of 674 lines and 225 of 225 branches,
  two more sequences for survivors of further draws, and the copy loops' reset check over B1's bench (`make
  b1-loop-reset`); the reference model with the command; the metal-only ECO of both B0 bases (`make b1-eco`,
  `b1-eco-1g`), which checks the base's digest, finds the three new registers and the changed error bit, maps
  the patch onto spares (17 and 20 used), and routes 43 and 48 nets on M1 to M4 in a session of their own,
  then a hold round that puts a spare buffer in front of each endpoint below the base's worst hold (one in the
  grade, none at 800 MHz), so that every path class keeps its budget in both grades; both levels signed off
  (b1-so-1 at 48a2191 and b1-1g-so-2 at 563aed0, SIGNOFF PASS, 29 passed each) with 0 cells added, removed,
  moved or resized and M5 to M9 held but for the listed nets; setup +32.2 and +28.9 ps, hold +11.4 and +10.7
  ps; own checks with the class budgets, scan shift at the new chain lengths and the LEF equal to A0's, and the B1
  netlists proved against the B1 RTL (`make b1-equivalence`); hand-off views of both B1 layouts; B1's bench,
  mutants, coverage and loop reset check in CI.
- Revision C0, the round-robin release and the wake held for two cycles ([runs/c0.rst](runs/c0.rst)): specified
  in the interface (Responses, with the bound of 65 other responses at the port and 63 at the release choice) and
  the specification (Return buffer, Ordering, replay and locks, Revision C0), reviewed after it was written (C-1
  to C-6, no design fault); the bench's two new sequences (`response_bound` in the order run, `config_wake` in
  the locked run) written from the documents, failing on B1's RTL (order run 10 errors, locked run 3) and passing
  on C0's; both layouts laid out anew on the late kit in release 1.0's outline, pins and straps with 70 and 66
  spare groups, and signed off at 77eba65 (c0-so-2 and c0-1g-so-2, SIGNOFF PASS, 29 passed each, `--record`):
  setup +96.0 and +17.3 ps, hold +12.1 and +11.8 ps at FF, IR drop 1.65% and 1.20%, mutants 27 of 30 and 19 of
  20, 685 of 685 lines and 230 of 230 branches; own checks with the LEF equal to A0's, the spare groups and the
  copy loops' reset rule; C0's bench, mutants, coverage and early sign-off in CI; `make signoff` over all nine
  levels at d79196b (signoff-7), every level SIGNOFF PASS with its own checks and the recorded figures matched.
- The interface, integration notes and reference model corrected in eight places (97a4df1): the error clear's
  kept drop is the one of the cycle before the clear's edge, ring reads during a core reset return the last copy,
  a ring reset drops a held counter clear (also in the reference model), the conflict count's definition and
  restart, the hit latency of every hit, the fill ready's three or four cycles, ignored ring reads, and what a
  mark above 8 shows.
- The ECOs' rerouted nets, counted from the DEFs (`make eco-net-changes`, `b0-net-changes`,
  `b0-net-changes-1g`): 32,082 in eco-3, 1,046 in b0-7 and 1,167 in b0-1g-6, the frozen check's figures. The
  ECOs' own lists leave out removed nets and nets whose jogs the router moved without changing their length,
  segment count or bounding box ([runs/eco.rst](runs/eco.rst), [runs/b0.rst](runs/b0.rst)).

Open:

- Hold at FF is thin: +10.0 ps on the frozen layout, +12.4 ps after the ECO and +9.3 ps in the 1 GHz grade,
  whose port inputs share their padding with setup (a routed hold margin of 17 ps took setup to -1.6 ps,
  1g-5). The ECO's setup slack is
  +32.8 ps at sign-off, down from +105.1 ps, because each rebuilt function adds a gate level and the late
  kit's wires are slower.
- The ECO's branch that moves an SL flop, latch or clock gate to the L flavour has not run, since no layout of
  this flow holds an SL cell.
- The routed repairs still act on the router's own extraction, which reads 7.1% more wire capacitance than
  sign-off's, because moving them would change both released layouts; in the grade this leaves the worst port
  inputs' hold 3.8 ps below the repair's own reading ([runs/correlation.rst](runs/correlation.rst),
  [runs/grade_1g.rst](runs/grade_1g.rst)). Why the router's extraction reads high was not traced.
- The 1 GHz grade's crossbar inputs keep +30.3 ps at 650 ps, so the grade takes up to about 680 ps outside;
  650 ps is the grade's requirement on chip integration. Their port register is driven by a delay cell at 180
  ps of slew, which costs about 60 ps of setup time and was not repaired at its cause. Each grade
  configuration is one run; the spread between runs was not measured.
- Of the 2,781 hold cells, 983 protect flops behind input ports, whose minimum input delay of 0 at the mean
  clock arrival the specification sets, and 1,011 protect macro data inputs with their 50 ps hold check.
  Neither was fixed at its cause: the port budget is the specification's, and clocking the macros one level
  earlier (hold-2) added more hold cells than it saved ([runs/closure.rst](runs/closure.rst)).
- The clock tree of clk_core is the tree builder's own, from the north-centre pin. A scripted trunk needed
  2,479 more hold cells for no gain in slack ([runs/clock_trunk.rst](runs/clock_trunk.rst)).
- The mutant bar over all modules is met with one mutant to spare.
- Not checked for the second review's cases: a clear pending across a reset, in-order issue cleared in traffic
  in the pipeline model (the bench does it), and the clear sequence at clock periods other than 1,250 ps.
- The SRAM timing and power views are typical only, as the kit ships them, and the hand-off Liberty views
  carry that into every corner.
- Revision B0: the default mutant draw meets the bar of 26 of 30 exactly when the proof of its equivalent mutant 0
  does not finish in time, as in both whole sign-offs. Of the further draws' survivors in A0 logic, six are
  judged by reading the RTL to show at no port (listed with reasons in [runs/b0.rst](runs/b0.rst)), which was not
  proved, and the ring node's core reset level is caught only by `make b0-loop-reset`, outside the mutant
  count. The short-burst check reads a range (4 to 8), and marks in random traffic are checked against an
  upper bound only; the bench is at sign-off's limit of twelve runs. The
  grade's memory-side outputs lost 21.6 ps in the ECO (+63.9 ps left) to the reset tap's load on the core reset
  synchronizer, which B1 buffers off the gate (+14.4 ps back in b1-1g-1). The
  leaf clock nets that took new sinks were not balanced again. Each B0 level is one run.
- Revision B1: the ports do not show the edge at which an error clear acts, so the bench checks only one change
  of outcome inside the window; two clears before the first is carried, a ring reset after the core took the
  clear, and the held clear's action after a core reset are not checked ([runs/b1.rst](runs/b1.rst)). The
  three new registers are compared by rtl's random runs, listed as retimed, since rtl reads the output nets
  that name them as true outputs of inverting flops; equiv and `make b1-equivalence` prove them. The grade's
  B0 setup at sign-off fell 2.0 ps with the spares (+26.5 ps) and the grade's B1 setup 0.7 ps with the hold
  round (+28.9 ps, still above B0), both on the same input path with the same delays, because the port
  reference register at SS changed (b0-1g-t, [runs/b1.rst](runs/b1.rst)); which leaf clock net moved the mean
  arrival was not measured. Each B1 level is one run, and one check_wiring loop on a
  rerouted tie net in each grade (`spare_g45_tie_net`, `spare_g36_tie_net`) was left in place. The grade's hold
  round shows that a metal-only change that adds a clock sink can move every port class by the port reference
  register's early arrival (0.58 ps here); the round repairs the endpoints that fall below the floor, not the
  shift itself.
- Revision C0: the faults stay in the released revisions A0, B0 and B1, whose layouts are unchanged (the
  integration notes list them). C0 is not in a release, and each C0 layout is one run, signed off twice on the
  same layout. The two sequences added after the review (`response_bound_miss`, `config_wake_reset_after_write`)
  ran in the C0 bench's function checks (c0-function-3: bench 16 of 16, coverage 100%, mutants 27 of 30 and 19 of
  20), not in a whole sign-off. The bench checks the bound of 63 at the release choice with no response chosen in
  between, and for a miss only a necessary condition of the 65 at the port, counted from the miss's latest
  completion (C-1), and `config_wake`'s sweep is sized for the bench's period of 1,250 ps. The mutant survivors are A0 logic: 8, 16 and
  31 as before, and 95 (`alloc` stuck at 1 in the link write of `next_slot`), which is equivalent by reading,
  since a link is used only with `has_next`, which only an admission sets, and no proof was run. The grade's
  crossbar inputs keep +17.3 ps at 650 ps (c0-1g-so-2), 13 ps less than 1g-6, through the same delay cell as
  input buffer (276 ps of slew), and its port skew is 24 ps against 12 ps in B1. The ECO trials' scripts were not
  kept.

## Building

| command | what it does |
|---|---|
| `make ci` | the test command: reference-model tests, bench, mutants and coverage on the RTL, synthesis and placement held to the constraints, macros and supplies, equivalence of the placed netlist, the early sign-off, the floorplan and scan checks, the late kit's check, the 1 GHz grade's lock, placed-design check and early sign-off, revisions B0's and B1's benches, mutants and coverage on their patched copies with the copy loops' reset checks, and revision C0's bench, mutants, coverage and the early sign-off of both its levels on their synthesized netlists. It first reads the free space under `build/` and stops below 4 GiB (a clean run writes about 1 GiB) |
| `make layout` | synthesis to the routed database, the final DEF and netlist, and the GDS, under `build/flow/` |
| `make signoff` | all nine levels of both grades and four revisions: first every layout and A0's hand-off LEF (`make signoff-builds`), then the levels `signoff-800` (the layout's whole sign-off and the project's own checks), `eco-signoff` (the late kit's check, the ECO's sign-off and `make check-eco`), `signoff-1g`, `b0-signoff`, `b0-signoff-1g`, `b1-signoff`, `b1-signoff-1g`, `c0-signoff` and `c0-signoff-1g`, `SIGNOFF_STREAMS` at a time (default 1), each logged in `build/signoff/levels/`, with `SIGNOFF_CORES` threads each and `SIGNOFF_FLAGS` given to every sign-off run (`--release` for a release); the exit status covers them all |
| `make layout-1g` | the 1 GHz grade from synthesis to GDS on the late kit, under `build/flow_1g/` |
| `make signoff-1g` | the 1 GHz grade's layout, its whole sign-off on the late kit and `make checks-1g` |
| `make path-classes` | setup slack by path class at placement and on the final layout (`path-classes-1g` for the grade; `CLASS_SPEF` reads another extraction) |
| `make handoff` | the hand-off views of the frozen layout under `build/flow/handoff`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the constraints of both modes |
| `make handoff-1g` | the same views of the 1 GHz grade under `build/flow_1g/handoff`, with its own constraints and the late kit's Liberty. `make lef-compare-1g` compares its LEF with the 800 MHz block's |
| `make kit` | the late kit under `build/kit`, built from the installed one, which `make check-kit` compares it with |
| `make eco` | the ECO on the frozen routed database with the late kit, under `build/eco` |
| `make eco-moved` | rewrites `signoff/fennec_l2s_eco.moved.toml`, the frozen check's list of cells that the ECO moved, from the ECO's change list |
| `make eco-signoff` | the ECO, the ECO's sign-off on the late kit and its own checks (`make check-eco`) |
| `make eco-handoff` | the hand-off views of the ECO's layout under `build/eco/handoff`, with Liberty on the late kit |
| `make model` | the protocol models (needs Debian's `rumur`; outside CI) |
| `make checks` | the floorplan, cell, scan-shift and four-state checks |
| `make checks-1g` | the 1 GHz grade's checks on its routed layout under `build/flow_1g`. Die, core, signal pins and M9 supply straps must be those of route-11, the other floorplan and scan rules still apply, SLVT stays within the specification's 25% of cells with no SLVT flop, latch or clock gate, every chain shifts, and no cell that the late kit bans is used. `make check-1g-cases` feeds each rule a bad input |
| `make hold-classes` | the routed layout's hold cells by the endpoint they protect |
| `make b0-sources` | revision B0's RTL and bench: copies of `rtl/` and `tb/` under `build/b0/src` with the patches of `eco/b0` applied |
| `make b0-eco`, `make b0-eco-1g` | B0's synthesis on the late kit at each grade's period and the functional ECO of eco-3 and of 1g-6, under `build/b0_eco` and `build/b0_eco_1g` |
| `make b0-signoff`, `make b0-signoff-1g` | each B0 level's ECO, its whole sign-off and its own checks (`make b0-own-checks`, `b0-own-checks-1g`: frozen exceptions, banned cells, outline, pins and macros against the start, scan shift, floorplan, SLVT share, the LEF against A0's, the spare groups and the base's digest) |
| `make b0-handoff`, `make b0-handoff-1g` | the hand-off views of each B0 layout in its `handoff` folder |
| `make b0-path-classes`, `b0-path-classes-1g` | setup slack by path class at the ECO's placement and on its final layout, with B0's own classes, and A0's start by the same script; the log holds the whole worst memory-side output path |
| `make eco-net-changes`, `b0-net-changes`, `b0-net-changes-1g` | the nets that each ECO added, removed and rewired, from the start's DEF and the final one, beside the ECO's own list; `make net-changes-cases` feeds the script its bad inputs |
| `make b0-frozen` | rewrites the frozen check's exceptions of both B0 layouts from their change lists |
| `make b0-spares-check`, `make b0-spares-check-1g` | the spare groups of each B0 layout: every sampled point of the rows within 25 um of a group (17.7 um in the doubled regions), whole groups of the listed LVT types, no banned drive, every input on its group's tie net, outputs open, no spare in a halo, pin-edge strip or bus repeater band; `make spares-cases` feeds it six bad layouts |
| `make b0-digest`, `make b0-digest-compare`, `make b0-digest-compare-1g` | writes the committed digests of both B0 bases (`eco/b0/base_800.digest.gz`, `eco/b0/base_1g.digest.gz`), and compares a rebuilt base with its digest, stopping at the first differing instance; `make digest-cases` moves one cell |
| `make doc/images/fennec_l2s_b0_spares.png` | the 800 MHz B0 layout with its spare groups highlighted |
| `make b0-cases`, `make b0-frozen-cases` | the bad inputs of B0's own scripts and checks |
| `make b1-sources`, `make b1-synth`, `make b1-synth-1g`, `make b1-equivalence`, `make b1-equivalence-1g` | revision B1's RTL and bench under `build/b1/src` (B0's patches, then those of `eco/b1`), its synthesis on the late kit at each grade's period, and the proof of each netlist against the B1 RTL |
| `make b1-eco`, `make b1-eco-1g` | the metal-only ECO of each B0 base with spares: the digest compare, the register comparison and the patch, its mapping onto spare types, the spares' connections, the touched nets' routing in a session of their own and the final layout, then the hold round (a spare buffer in front of each endpoint below the base's worst hold, routed the same way), under `build/b1_eco` and `build/b1_eco_1g` |
| `make b1-signoff`, `make b1-signoff-1g` | each B1 level's ECO, its whole sign-off and its own checks (`make b1-own-checks`, `b1-own-checks-1g`: frozen exceptions, path class budgets, banned cells, the base's outline, pins and macros, scan shift at the new chain lengths, floorplan with the used spare flops chained, SLVT share, the LEF against A0's) |
| `make b1-path-classes`, `b1-path-classes-1g` | setup and hold by path class on the B0 base and the B1 layout, and the ECO's budgets on them |
| `make b1-frozen`, `make b1-net-changes`, `b1-net-changes-1g` | rewrites the generated frozen exceptions of both B1 layouts from the ECO's reports; counts the nets that B1 added and rewired against its base, with the layers whose shapes changed |
| `make b1-handoff`, `make b1-handoff-1g` | the hand-off views of each B1 layout in its `handoff` folder |
| `make b1-cases` | the bad inputs of B1's own checks: a class past its setup allowance, a stale exception list, a touched net that no DEF holds and a patch of a netlist against itself |
| `make b1-loop-reset`, `make b1-bench-cases` | the copy loops' reset rule over three runs of B1's bench, and its failure on copies of B1's RTL that break it |
| `make c0-sources`, `make c0-synth`, `make c0-synth-1g`, `make c0-equivalence`, `make c0-equivalence-1g` | revision C0's RTL and bench under `build/c0/src` (B0's and B1's patches, then those of `eco/c0`), its synthesis on the late kit at each grade's period, and the proof of each netlist against the C0 RTL |
| `make layout-c0`, `make layout-c0-1g` | C0's new layout of each grade: the flow's stages to the routed database under `build/c0_route` and `build/c0_route_1g` (settings `flow/c0_800.tcl` and `flow/grade_1g.tcl`), the spare stage (`flow/spares.tcl`) and the finishing stage under `build/flow_c0` and `build/flow_c0_1g` |
| `make c0-signoff`, `make c0-signoff-1g` | each C0 level's layout, its whole sign-off and its own checks (`make c0-own-checks`, `c0-own-checks-1g`: banned cells, route-11's outline, pins and macro places, scan shift, floorplan and cell rules with the SLVT share, the LEF against A0's, the spare groups, and at 800 MHz the copy loops' reset rule over C0's bench, `make c0-loop-reset`) |
| `make handoff-c0`, `make handoff-c0-1g` | the hand-off views of each C0 layout in its `handoff` folder |
| `make doc/images/fennec_l2s_c0.png` | the README's picture of the 800 MHz C0 layout |
| `make b0-loop-reset`, `make b0-bench-cases` | the rule that each domain's reset also resets the other domain's half of the copy loops, read inside the slice over three runs of B0's bench, and the same runs on copies of the RTL that break it |

`build/` holds every output and is never committed; it may be a link to a cache folder. CI runs `.ci/run`,
which installs what it uses and calls `make ci`.

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, layout,
simulation and equivalence tools that [tools/README.rst](tools/README.rst) lists with their versions and the
steps that each runs. Everything that names those tools stands in `tools/`. OpenROAD and KLayout draw the
pictures and stream the GDS, Verilator builds the bench for sign-off, and the ASAP7 platform comes from the
installed flow (`$FLOW_HOME/platforms/asap7`).

## Documents

| document | contents |
|---|---|
| [doc/plan.rst](doc/plan.rst) | the specification: units, pipeline, ordering and replay rules, resets, floorplan, clocking, sizes |
| [doc/interface.rst](doc/interface.rst) | ports, ring registers and transfer rules, enough to verify from |
| [doc/integration.rst](doc/integration.rst) | what chip integration must provide and can expect |
| [doc/design_review.rst](doc/design_review.rst) | the review of the plan, with the test or run that covers each finding |
| [doc/protocol_models.rst](doc/protocol_models.rst) | the Murphi models of the messages and the bank pipeline |
| [doc/reference_model.rst](doc/reference_model.rst) | the Python reference model and its throughput table |
| [runs/](runs/) | the table of layout and sign-off runs, and a record of each run that decided something |
