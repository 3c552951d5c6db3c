# Fennec-L2S

Fennec-L2S is one 64 KB slice of a GPU's L2 cache, with a bank-conflict reorder queue, in ASAP7 at 800 MHz.
It takes one request a cycle from the SM crossbar on a credit-based port, orders it against queued requests
to the same line, and serves it from one of four 8-way banks. An age matrix over 32 queue entries issues the
oldest request whose bank is free, misses go to the GDDR6 channel controller on the memory-side port, and a
64-slot return buffer puts responses back in request order for each source. Configuration and counters sit on
the chip's register ring, on a clock of their own. The block is one flat level, `fennec_l2s`, with 20 SRAM
macros and about 50,000 placed cells.

![routed layout](doc/images/fennec_l2s.png)

The picture is the routed layout of run route-7 (commit f77b7b9), made by `make doc/images/fennec_l2s.png`.

## Targets and results

The design is signed off: the whole sign-off run signoff-4 (`signoff run signoff/fennec_l2s.toml --record`) gave
SIGNOFF PASS on the routed layout of route-7, built by `make layout` at commit f77b7b9 (the RTL of the second
review's fixes), and the project's own checks passed on the same layout. Every figure below names its run. The
runs are listed in [runs/README.rst](runs/README.rst), and runs/signoff.csv holds signoff-4's recorded figures.
`make signoff` in a fresh clone of commit c2d5782 (signoff-5) rebuilt the layout byte for byte from synthesis
and gave SIGNOFF PASS again, with all 17 recorded figures matched and every own check passing, and route-9
(`make layout` at f191b93, after the router's own commands and options moved into hooks under tools/) rebuilt it
byte for byte too. Timing is at SS, 0.63 V, 100 C for setup and at FF for hold, with 5% OCV and extracted
parasitics, and power and IR drop are judged at SS. The SRAM models have typical timing views only, so paths
that touch a macro, the macro power and the IR drop are estimates.

| target | specification | result | run |
|---|---|---|---|
| core clock | 1,250 ps (800 MHz), setup uncertainty 38 ps | setup slack +94.0 ps | signoff-4 |
| hold | uncertainty 10 ps, at SS, TT and FF | hold slack +9.0 ps (FF) | signoff-4 |
| ring clock | 10 ns, asynchronous to the core | met in every mode and corner | signoff-4 |
| scan shift | 10 ns on both clocks | setup slack +842 ps, hold +9.0 ps | signoff-4 |
| crossbar ports | 812 ps outside, from the mean clock arrival | met, port skew 21 ps | signoff-4 |
| memory-side ports | 500 ps | met | signoff-4 |
| ring ports | 5 ns | met | signoff-4 |
| crossings | bounded to 1.25 ns | 15 exceptions, longest bound 1.25 ns | signoff-4 |
| clock tree | skew and clock-pin slew as the sign-off bars | skew 35 ps, slew 34 ps at TT, latency 252 ps at SS | signoff-4 |
| outline | rectangle 1.6:1, 52% starting utilization | core 340.04 x 212.49 um (1.60), die 344.36 x 216.81 um, 53.4% routed | signoff-4 |
| pins | crossbar north, memory south, ring west | as specified, in the documented order | route-7, floorplan check |
| routing layers | signals on M1 to M7, M8 and M9 for power | no signal wire above M7, 0 router markers, 0 DRC violations | signoff-4 |
| SLVT share | at most 25% of cells | 0% | route-7, cell check |
| static IR drop | at most 2% per rail, at SS | 1.64% VDD, 1.56% VSS | signoff-4 |
| placed cells | about 50,000 | 50,447 (5,735 hold cells) | signoff-4, route-7 |
| SRAM macros | 20 | 20 | signoff-4 |
| hit latency | at most 12 cycles | 9 cycles | signoff-4, bench run test=latency |
| throughput | 0.9 hits per cycle at 8 entries a bank | 0.999 | signoff-4, bench run test=workload |
| power | not bounded | 143.9 mW at SS, 131.1 mW of it in the macros | signoff-4 |

The block is one flat level, so its flat timing is the timing above; no second analysis across a hierarchy
is needed.

## Late kit and ECO

The late kit is built from the installed one by `make kit` ([runs/eco.rst](runs/eco.rst)): it bans 126 cells
(every SLVT flop and latch, and the smallest drive of each AOI and OAI function) and raises wire capacitance by
10% on M1 to M4 and 6% on M5 to M7 in the layer RC and the extraction rules. The ECO (`make eco`) works on the
frozen routed database of route-7. Run eco-1 found no banned instance and every slack above the routed margins
at the new capacitance, so it changed no instance, and the ECO's sign-off on the late kit (eco-so-1, `signoff
run signoff/fennec_l2s_eco.toml`) passed every check that judges the layout. Its frozen check cannot compare a
layout that equals its start and stops with an error, so signoff/pending holds it open with a `tool:` reason,
and `make check-eco` stands in (outline, pins and macros as frozen, no banned instance). The ECO's verdict is
therefore SIGNOFF OPEN, not PASS: `make eco-signoff` in the fresh clone of c2d5782 (eco-so-2) gave SIGNOFF
OPEN with 29 checks passed, all 17 recorded figures matched and only the frozen check open, and `make check-eco`
passed.

| target at the new capacitance | specification | result | run |
|---|---|---|---|
| banned instances | none | 0 of 126 banned cells | eco-1, check-eco |
| core clock | 1,250 ps, setup uncertainty 38 ps | setup slack +84.4 ps | eco-so-1 |
| hold | uncertainty 10 ps | hold slack +9.1 ps (FF) | eco-so-1 |
| static IR drop | at most 2% per rail | 1.64% VDD, 1.56% VSS | eco-so-1 |
| DRC, LVS, routing | clean | 0 violations, LVS pass | eco-so-1 |
| macros, pins, outline | unmoved | unmoved: the ECO's DEF equals route-7's | eco-1, check-eco |
| instances changed | reported | 0 | eco-1 |

## Status

The RTL was frozen at commit 40fea36. A second review of the plan found four cases (DR-11 to DR-14), and two
of them hung a bank or lost a counter clear in the bench, so commit f77b7b9 changed the RTL for them
([runs/review_cases.rst](runs/review_cases.rst)). The RTL is frozen again at f77b7b9. From that commit on, an
RTL change needs a reason from a report, a review or a failing test, named in its commit message.

Closed:

- The RTL of every unit at full size, with the 20 macros behind wrappers and the project's own macro models.
- The specification, the interface and integration documents, and the design review table.
- The protocol models (`make model`) and the Python reference model with its throughput table.
- The bench: eleven runs pass in Verilator (signoff-4), mutants 26 of 30 and 19 of 20, and 100% of lines and
  branches ([runs/bench_mutants.rst](runs/bench_mutants.rst)).
- The second review's cases: slice-local addresses and the first response credit after a reset settled in the
  interface, in-order issue that never holds a replay and counter clear as a command fixed in the RTL, each
  with its bench sequence, and in-order issue in the pipeline model
  ([runs/review_cases.rst](runs/review_cases.rst)).
- The flow from RTL to GDS: scan swap and 16 chains, clock trees, hold repair at SS and FF, routing on M2 to
  M7, fill and decap, the GDS stream and the hand-off views (`make handoff`).
- The whole sign-off in both modes at SS, TT and FF (signoff-4, SIGNOFF PASS), and the project's own checks on
  the routed layout of route-7: floorplan and pin targets, cell count and SLVT share, scan shift through all 16
  chains of the final netlist, and the four-state check of the RTL.
- The queue depth, set at 8 by the first synthesis and the first routed count
  ([runs/sizing.rst](runs/sizing.rst)).
- Static IR drop, brought from 4.1% to 1.37% at TT and 1.69% at SS by the register files' own straps and a
  finer mesh ([runs/ir_drop.rst](runs/ir_drop.rst)), 1.64% at SS on route-7.

- The late kit, built by script and checked against the installed kit, and the ECO as a scripted stage on the
  frozen routed database with its own sign-off configuration ([runs/eco.rst](runs/eco.rst)).

Open:

- The ECO's sign-off is SIGNOFF OPEN: its frozen check stops on a layout equal to its start (eco-1 changed
  nothing), held open in signoff/pending with a `tool:` reason, with `make check-eco` standing in. The ECO's
  swap and repair steps did not run on this layout, which needed neither.
- The clock tree of clk_core is the tree builder's own, from the north-centre pin. A scripted trunk down the
  centre was built as the plan describes and needed 2,479 more hold cells for no gain in slack, so it was not
  kept ([runs/clock_trunk.rst](runs/clock_trunk.rst)).
- Fast-corner hold slack is +9.0 ps, a thin margin, and the mutant bar over all modules is met with one
  mutant to spare.
- Not checked for the second review's cases: a clear pending across a reset, in-order issue cleared in traffic
  in the pipeline model (the bench does it), and the clear sequence at clock periods other than 1,250 ps
  ([runs/review_cases.rst](runs/review_cases.rst)).
- The SRAM timing and power views are typical only, as the kit ships them.

## Building

| command | what it does |
|---|---|
| `make ci` | the test command: reference-model tests, bench, mutants and coverage on the RTL, synthesis and placement held to the constraints, macros and supplies, equivalence of the placed netlist, the early sign-off, the floorplan and scan checks, and the late kit's check |
| `make layout` | synthesis to the routed database, the final DEF and netlist, and the GDS, under `build/flow/` |
| `make signoff` | the layout, then the whole sign-off run and the project's own checks |
| `make handoff` | the hand-off views under `build/flow/handoff`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the resolved constraints |
| `make kit` | the late kit under `build/kit`, built from the installed one, which `make check-kit` compares it with |
| `make eco` | the ECO on the frozen routed database with the late kit, under `build/eco` |
| `make eco-signoff` | the ECO, the ECO's sign-off on the late kit and its own checks (`make check-eco`) |
| `make eco-handoff` | the hand-off views of the ECO's layout under `build/eco/handoff`, with Liberty on the late kit |
| `make model` | the protocol models (needs Debian's `rumur`; outside CI) |
| `make checks` | the floorplan, cell, scan-shift and four-state checks |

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
