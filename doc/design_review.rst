========================
Fennec-L2S design review
========================

The plan of the slice was reviewed before any design work. The review worked
concrete cases through the plan step by step (area and pin counts against the
floorplan, timing budgets across boundaries and corners, the clock and power
plans, and the design's own hazards) and kept only faults that it could show
with a failing case. The plan was then fixed as the table states, and
Fennec-L2S specification describes the fixed design. Later work that changes
the architecture is reviewed the same way.

DR-11 to DR-14 come from a second reading of the plan and the requirements
after the first full layout. Each was run as a directed testbench case on the
design as it then stood, before any fix.

DR-15 to DR-19 come from a reading of the implementation after the first
sign-off. They change the flow and its cell list, not the RTL, and each was
shown by a layout or sign-off run before the fix.

G-1 to G-5 come from a review of the budgets of the 1 GHz grade, recomputed at
1,000 ps from the released layout's figures before the grade was built.
DR-20 to DR-22 were found while the grade was built. They change the flow,
not the RTL.

B-1 to B-5 come from a review of revision B0, the queue demand marks, worked
through against the released specification and RTL before the change was
written. B-5 is a risk that the review could not confirm. B-6 to B-9 were
found while the B0 ECO was built, each shown by an ECO or sign-off run before
its fix.

M-1 to M-5 and the minor points after them come from a review of revision
B1, the error clear made as a metal-only ECO with spare cells, worked through
against the rest of the plan before the change was written. M-6 to M-10 were
found while the spares and the B1 ECO were built, each shown by a run before
its fix.

C-1 to C-6 come from a review of revision C0, the round-robin release and the
configuration wake held for two cycles, worked through against the
specification and the interface after the change was written. No design
fault was shown. C-1 corrected a figure of the interface, and the others
complete the specification or name what the bench leaves out.

Each row names the testbench run or layout run that checks the fix. Results
are kept with the runs and in the sign-off reports. The same-line case of DR-2
and the release case of DR-3 are also states of the bank pipeline model,
whose results are listed in Protocol models.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 31 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A read hit granted in cycle 2 is still valid, independent and waiting
       for nothing in cycle 4, with its bank free, so it is granted again and
       writes a released return slot or sends a second read.
     - serious
     - An entry is in flight from its grant until its outcome is applied at
       the end of T3 and is not ready in that time. The conflict counter skips
       entries in flight.
     - bench runs test=hazard and test=workload
   * - DR-2
     - Entry 0 completes a read of line L at the edge at which a second read
       of L is admitted with entry 0 in its dependency vector. A write of L
       then takes entry 0 behind the second read, and each waits for the
       other.
     - serious
     - An entry whose completion is applied at the admission edge is left out
       of the new dependency vector.
     - bench run test=hazard
   * - DR-3
     - The tail slot of a source leaves in the cycle in which the source's
       next request is admitted. Its release bit goes to the stale link, and
       the source's later responses never leave.
     - serious
     - The new slot gets its release bit directly when its source's tail
       leaves in the admission cycle.
     - bench run test=order
   * - DR-4
     - After a core reset alone the slice returns 8 credits to a crossbar that
       still holds 8, and its response credit count is zero while an idle
       crossbar returns none.
     - serious
     - ``rst_core_n`` also resets the crossbar's port logic and the memory
       controller's port, stated as an integration requirement, so both credit
       counts restart from zero.
     - bench run test=core_reset
   * - DR-5
     - A fill for a read sent before a core reset reaches a new miss in the
       same entry and is written into that miss's way.
     - serious
     - No read is outstanding after a core reset (DR-4). A fill for an entry
       that does not wait for one is dropped and sets the sticky fill-id error
       bit.
     - bench runs test=core_reset and test=stray_fill
   * - DR-6
     - Two control writes return the copy toggle to its old level and a ring
       reset leaves it there, so the core keeps the old way mask while the
       ring reads the default. A core reset alone leaves the core on the
       default while the ring holds the written value.
     - serious
     - Each half of both copy loops is also reset by the other domain's
       reset, and the loops run continuously, so a full copy follows either
       reset.
     - bench run test=ring
   * - DR-7
     - A way mask of 0 leaves every miss waiting for a lock clear that never
       comes, and a core reset copies the 0 in again.
     - serious
     - A mask of 0 allows every way, and a change of configuration wakes the
       entries that wait for a way.
     - bench run test=locked
   * - DR-8
     - Four register-file macros side by side are 67 um wide in the 66 um
       centre, with three of their pin edges blocked.
     - serious
     - Each group is two by two, with mirrored pairs facing one shared pin
       channel.
     - the first floorplan run (runs/), legal and without global-routing
       overflow at these pin edges
   * - DR-9
     - About 3,800 timed macro inputs each need three to five hold cells at
       FF, 11,000 to 19,000 cells outside the cell and area budgets.
     - minor
     - The 50,000 counts placed cells, the depth is chosen on synthesized
       cells plus three hold cells a timed macro input, and room is kept
       beside each macro pin edge.
     - the first routed run's cell and hold-cell counts (runs/)
   * - DR-10
     - The port flops reset synchronously, so after ``rst_core_n`` falls in
       mid-cycle ``mem_fill_ready`` or ``req_credit`` stays high until the next
       edge and a transfer is accepted in reset.
     - serious
     - The handshake outputs are gated by their domain's synchronized reset
       after their flop, so they fall with the reset pin.
     - bench run test=core_reset
   * - DR-11
     - The crossbar's port leaves core reset a cycle before the slice and
       sends its response credits at once. The slice, still in reset, ignores
       them, they are never sent again, and with as many cycles of skew as
       credits no response ever leaves.
     - serious
     - The crossbar sends its first response credit only after it has seen
       the first request credit, which follows the 64-cycle tag sweep, and
       its port leaves reset within 64 cycles of the slice. The integration
       notes asked for this already, and the interface now states it too.
     - bench run test=core_reset
   * - DR-12
     - A crossbar that forwards the chip's address unchanged, with 24 slices
       interleaved by line, gives a slice lines whose bits [7:5] never
       change: one bank, half its sets, 8 KB of 64 KB, at most 0.5 hits a
       cycle.
     - serious
     - ``req_addr`` and ``mem_req_addr`` are slice-local: the crossbar
       divides the slice selection out. The mapping is in the interface and
       in the reference model.
     - bench run test=basic, reference-model tests
   * - DR-13
     - In-order issue is set while an entry waits for a way whose lock is
       held by a younger entry's miss. The younger entry's replay waits
       behind the older one, only that replay clears the lock, and the bank
       hangs. The plan allowed the bit to change only while idle.
     - serious
     - In-order issue holds back only entries that have not been issued yet,
       and never a replay. The bit may change at any time.
     - bench run test=locked
   * - DR-14
     - Counter clear is written 1 and then 0 in the next ring cycle. The copy
       loop samples the register before the first write and after the
       second, so the core never sees the 1 and the counters are not
       cleared, although both writes succeeded.
     - serious
     - Counter clear is a command: the node holds it pending until a copy
       carries it, a write of 0 does not cancel it, and the core clears the
       counters once for that copy. The bit reads as 0.
     - bench run test=ring
   * - DR-15
     - The synthesis script and the layout barred every fractional drive, the
       installed platform's stock list, with no run of this block showing a
       cost. The bar removed most complex AOI and OAI gates and the small
       NAND, NOR and inverter drives.
     - minor
     - Fractional drives are allowed. Only flops and latches without a scan
       twin stay barred, and delay cells are left to hold repair. Cell area
       fell by 6% and setup slack rose by about 10 ps at the same power.
     - route-11, signoff-6
   * - DR-16
     - The scan chains were stitched in serpentine order without regard to
       clock gates. Of route-7's 5,735 hold cells, 3,293 were on scan
       inputs, mostly on links between different gated branches.
     - minor
     - Each chain keeps the flops of one clock gate together, in serpentine
       order inside each group.
     - route-11, ``make hold-classes``
   * - DR-17
     - scan_en is held constant by case analysis, so its tree was repaired
       only at placement and the flow's own limit reports were empty for it.
       Once the chains followed the clock gates, sign-off found 57 pins of
       the tree over the slew limit at SS.
     - serious
     - The tree is repaired again on the global routes with the case
       analysis lifted and a 20% slew margin.
     - signoff-6, check electrical
   * - DR-18
     - Sign-off read fast-corner hold up to 2.9 ps below the flow's own
       figure, which took a layout repaired with a 10 ps margin to +7.5 ps
       against the +9 ps of the signed-off layout.
     - minor
     - The global-route and routed hold margins are 13 ps.
     - signoff-6, check slack
   * - DR-19
     - ``make signoff`` rebuilt and signed off the layout only. The late kit,
       the ECO and the ECO's sign-off had targets of their own, so a clean
       run of the sign-off target said nothing about the ECO.
     - minor
     - ``make signoff`` runs every level to the ECO's sign-off and
       ``make check-eco``, and its exit status covers them all.
     - release-1
   * - G-1
     - The released grid drops 1.61% on VDD and 1.66% on VSS at SS on
       route-11. At the grade's 1.25 times larger current it would drop
       about 2.1%, over the 2% limit, before any cell is added.
     - serious
     - The grade's register files get M7 straps of their own, two pairs across
       each file, which replace the core M7 straps over them. M5, M6, M8 and
       M9 and the supply pins are unchanged.
     - grid-1, grid-2, 1g-so-2, check ir
   * - G-2
     - The 800 MHz block's worst path, from the queue valid bits to the
       memory interface's room flag (26 cells, mostly at the smallest
       drives), has -152 ps at 1,000 ps on the installed kit, and the plan
       gave it no budget. Its fallback of an RTL change contradicted the
       released block staying frozen.
     - serious
     - Every path class has a budget at placement. The grade is synthesized
       at its own period on the late kit and setup repair may use SLVT. The
       RTL stays as released, and a class that three attempts leave failing
       stays open with the RTL change proposed. No class failed.
     - 1g-1 (``make path-classes-1g``), 1g-so-2, check slack
   * - G-3
     - The grade's limits bounded the die at 75,500 um2, 2.7% above the
       released die, and held no pin, so a larger outline that no longer fits
       the chip's slot would sign off.
     - serious
     - The die-area goal is 73,600 um2 (released 73,545 um2), and the frozen
       check holds outline, pins and pin order to route-11. The flow fixes
       release 1.0's core, and ``make checks-1g`` holds die, core, pins and
       M9 straps to route-11's DEF.
     - 1g-so-2, checks goals and frozen; ``make checks-1g``
   * - G-4
     - At 1 GHz the 65% share on the crossbar ports (650 ps) assumes the
       crossbar arrives 162 ps earlier than at 800 MHz, although its wire does
       not shrink, and the block's own floor on those inputs is about 663 ps.
     - serious
     - 650 ps is stated as the grade's requirement on chip integration, with
       the block's floor as measured on the grade's layout.
     - 1g-so-2, check slack; integration notes
   * - G-5
     - At the fixed outline the 52% starting utilization cannot hold for a
       larger late-kit netlist. The plan's count of about 3,300 timed macro
       inputs was below the specification's 3,808.
     - minor
     - The specification names the outline, not 52%, as the grade's target,
       and keeps its own count of macro inputs.
     - ``make checks-1g`` (floorplan)
   * - DR-20
     - The flow's own final figures read setup 27.5 ps below sign-off on the
       ECO of the late kit, because the router's extraction reads about 7%
       more wire capacitance than sign-off's on the same DEF and rules. The
       grade's margins were to be taken from these figures.
     - minor
     - The final figures of the layout and the ECO are taken on OpenROAD's
       extraction of the written DEF, as sign-off extracts it, with the SDC
       read again on it. The routed repairs keep the router's extraction.
     - route-14, eco-4, corr-1 and corr-2 (Correlation with sign-off)
   * - DR-21
     - ``make handoff`` in the grade's build wrote only the shift mode's
       constraints and exited 0, because the shift constraints' name reached
       every hand-off session's environment. No LEF, Liberty or netlist was
       written.
     - serious
     - Only the shift session sees that name, and the hand-off fails on a
       missing or empty view or on a Liberty file of another corner.
     - ``make handoff``, ``make handoff-1g``
   * - DR-22
     - The constraints pick each port delay's reference register when they
       are read, and the routed repair counted from another register than
       sign-off. On 1g-3 the repair read the port inputs' hold at 13.1 ps
       and the final extraction at 8.4 ps at FF and 10.6 ps at SS.
     - minor
     - In the grade the routed layout is extracted as sign-off extracts it
       and the constraints are read again before the routed repair. The
       800 MHz flow keeps its order, so its layout is unchanged.
     - 1g-4, 1g-6, 1g-so-2, check slack
   * - B-1
     - The released testbench's ring run reads register 5 and expects 0, and
       its ring model expects 0 from every address above 4. Eight misses to
       one bank with fills 8 to 30 cycles away leave eight valid entries, so
       B0 returns a nonzero mark and the bench fails on both B0 levels.
     - serious
     - B0's testbench change is a patch that make applies to a copy, written
       from the B0 specification by another author than the RTL patch. A0
       keeps the released bench.
     - B0 bench runs, first run on A0's RTL and seen to fail
   * - B-2
     - A first draft put B0's RTL in place of the released RTL. CI would then
       run A0's bench on B0's RTL and fail on register 5, ``make layout``
       would no longer give route-11, and a checkout without history could
       not build the ECO's starts.
     - serious
     - ``rtl/``, ``tb/`` and A0's scripts stay as released. B0's RTL and
       testbench changes are patches in ``eco/b0`` applied to copies under
       ``build/b0/src``, named by B0's own design files.
     - ``make layout``, ``make eco``, ``make layout-1g`` byte for byte after
       the change; A0's sign-off
   * - B-3
     - A mark of valid entries stops at ``QUEUE_DEPTH``, because a full
       queue stalls the input FIFO's head. At depth 8 a burst to one bank
       reads 8 whether 9 or 12 entries would have been used.
     - serious
     - The mark records demand, the valid entries plus the bank's requests
       in the input FIFO, at most ``QUEUE_DEPTH`` + 8, in 5-bit fields.
     - B0 bench: a burst to each bank with fills held back
   * - B-4
     - The flop count left out the snapshot register, and named a clock gate
       of the counters that does not exist. Marks on the snapshot's gate
       would load once a copy, about 32 core cycles, and miss a short burst.
     - minor
     - About 80 flops (demand, marks, snapshot, shadow). The new snapshot
       bits use the snapshot gate, and the demand counters and marks are
       ungated flops with an enable.
     - B0 bench: a burst shorter than one copy's period
   * - B-5
     - Risk, not confirmed: the valid flop that starts eco-3's worst path
       cannot be upsized in place, so a tap on the valid bits could cost
       about 6 ps against the 5 ps budget of the room flag class.
     - minor
     - Demand is taken from FIFO entry and entry completion, so the valid
       bits get no new load.
     - B0 ECO path classes against A0's (``make b0-path-classes``)
   * - B-6
     - The copied cones took the ring input ports straight from their pins,
       beside A0's input buffers, so sign-off's port buffer check failed on 22
       ports at 800 MHz and 31 in the grade (b0-so-1, b0-1g-so-1).
     - serious
     - A new gate takes the output of the port's input buffer, as A0's logic
       does.
     - b0-4, b0-1g-3, B0 sign-off (electrical)
   * - B-7
     - The cones were traced back to registers and pins only, so they copied
       the reset bypass cells that ``l2s_reset_sync`` instantiates and tapped
       ``rst_core_n``, ``rst_ring_n`` and ``test_mode``, giving the new flops
       a second synchronized reset net.
     - minor
     - The cones stop at cells that the RTL names, so the new flops share the
       start's reset nets.
     - b0-2 onward (``b0_cones``: 397 to 389 gates)
   * - B-8
     - The routed repair also buffered the tie nets of register files that
       B0 does not touch, 85 cells at 800 MHz (b0-1).
     - minor
     - The start's nets that no edit touched are held out of the repair.
     - b0-2 onward (600 to 497 cells added)
   * - B-9
     - With the start's nets held, all 20 new snapshot flops went to one leaf
       of the snapshot gate's tree, which came 28 ps later, and start scan
       paths into that leaf kept 5.1 ps of hold at FF (b0-2).
     - minor
     - A leaf takes at most a fifth more sinks, four at least, and the data
       and scan inputs of start flops on leaves with new sinks are left to
       the repair.
     - b0-3 onward (12.6 ps at FF)
   * - M-1
     - A first draft let the counter clear also clear the sticky fill-id
       error bit. An error dropped at edge E is first sampled by a snapshot
       23 to 34 ns later, and a counter clear written for profiling reaches
       the core at about E + 20 ns, so the error is erased before any read
       returns it. A driver that writes the counter clear after a ring reset
       erases a kept error the same way, and an error clear in mid-measurement
       would zero the counters and marks.
     - serious
     - The error has its own command, control [3], held in the ring node until
       a copy carries it and acting at one core edge, at which a dropped fill
       is kept. The counter clear and a ring reset leave the bit.
     - B1 bench sequences ``error_clear``, ``error_edge`` and
       ``error_resets`` in run test=stray_fill, first run on B0's RTL and
       seen to fail
   * - M-2
     - A spare keep-out of every channel between macros left the horizontal
       gap and the centre column, where the counters, ring node and return
       buffer's control sit, without groups, so their doubled density could
       not be met and the ring node's nearest group stood about 36 um away.
     - serious
     - Only the macros' halos, the pin-edge keep-outs and the bus repeater
       bands are kept out, the count follows from a covering of the placed
       rows, and the 25 um bound (17.7 um in the doubled regions) is checked
       by script on each B0 layout.
     - ``make b0-spares-check``, ``b0-spares-check-1g`` (worst 23.2 and
       23.3 um), ``make spares-cases``
   * - M-3
     - A plain incremental detailed route also moves neighbouring nets and
       clock trunks, wire type FIXED does not stop it, and lowering the top
       layer on a routed database stops at old guides, so M5 to M9 would
       change.
     - serious
     - The touched nets are routed in a session of their own, opened from
       the patched DEF with every other net's wiring held as special wiring,
       and spliced into the patched DEF. A touched net that had been wired
       above M4 is a listed exception.
     - each B1 sign-off's frozen check with M5 to M9 and V4 to V8 held
   * - M-4
     - B1's base-layer check compares only with a rebuilt B0 start, so a
       tool or kit update that moved one repair cell or spare would pass
       while B1's masks no longer fit the released base.
     - serious
     - A committed digest of each B0 base (masters, places, orientations,
       fill), compared with the rebuilt start before the ECO, which stops on
       any difference.
     - ``make b1-eco`` and ``b1-eco-1g`` (first step), ``make digest-cases``
   * - M-5
     - A spare flop used with its scan enable and scan input left tied is
       outside every chain, which nothing would notice, since sign-off does
       not trace chains.
     - serious
     - A used spare flop's scan enable joins ``scan_en`` and it is spliced
       into the nearest chain of its domain and clock-gate group, in metal.
       The floorplan check counts a spare flop with a live clock among the
       scan flops that must be chained.
     - ``make b1-checks``, ``b1-checks-1g`` (scan shift through all 16
       chains, chain 0 at 776 and chain 15 at 197 flops);
       ``make check-cases``
   * - minor
     - The error clear acts at one core edge, so an error at the next edge is
       kept; the wait before a status read shows the clear; every spare is
       LVT, so the grade's SLVT share cannot rise; the 5 ps allowance applies
       to setup only.
     - minor
     - All stated in the interface's Error clear section and the plan's
       budgets; hold keeps B0's sign-off margin.
     - B1 bench run test=stray_fill, ``make b1-own-checks``,
       ``b1-path-classes``
   * - M-6
     - The nearest spare buffer stood 16 um (800 MHz) and 21 um (grade)
       from the core reset synchronizer's select gate, so buffering B0's
       reset tap loaded the gate more than the tap had: memory-side outputs
       8 and 12 ps worse in a trial ECO.
     - serious
     - The spare covering plans its first group beside the select gate (1.0
       and 0.9 um away).
     - ``make b1-path-classes``, ``b1-path-classes-1g``: memory-side
       outputs +1.9 and +14.4 ps
   * - M-7
     - In a trial the patch tapped two of B0's weakest decode gates (xp33)
       in the ring node, and the grade's read multiplexer class lost 82 ps.
       Random samples at a flat density also took the control write decode
       for a constant, so it was never matched.
     - minor
     - Leaves are drawn with each bus mostly 0, mostly 1 or even in blocks,
       and equal base nets are taken wired low, then above the weakest
       drives, then nearest the register's unit.
     - ``make b1-path-classes-1g``: read multiplexer within 0.7 ps
   * - M-8
     - The spare flops keep their spare names, and the equivalence checks
       found no partner for the three new registers. Naming the flops after
       the registers made sign-off count three cells removed and three added
       against goals of none.
     - serious
     - Each new register's output net takes the register's name, by which
       equiv pairs and proves it; rtl reads such a net as a true output of
       an inverting flop, so the three are listed as retimed there, and the
       B1 netlist is proved against the B1 RTL by ``make b1-equivalence``.
     - each B1 sign-off's equiv, rtl and goals checks
   * - M-9
     - The plan's two flops for the error clear leave out the bit that the
       configuration copy carries. Without it the core would sample a
       command that can change while the copy is on its way.
     - minor
     - Three flops: the held command, the carried bit and the core's copy.
     - B1 bench run test=stray_fill; sign-off's crossings check on the
       carried bit
   * - M-10
     - The port budgets count from the register nearest the mean clock
       arrival. The grade's one new core sink moved the mean by 0.02 ps at
       FF and the reference to a register whose early arrival is 0.58 ps
       sooner, so every port class lost 0.5 ps of hold and the crossbar
       inputs, the grade's worst class, fell below B0's worst hold.
     - minor
     - A hold round on the routed layout puts the nearest spare buffer in
       front of each endpoint below the base's worst hold (one in the
       grade), routed and spliced as the first round's nets.
     - ``make b1-path-classes-1g``: crossbar inputs' hold +10.2 to +10.7 ps,
       class budget PASS
   * - C-1
     - The interface bounded a response's wait by 63 others counted at the
       port from its completion. Up to three responses already chosen reach
       the port after the completion edge, and the slot is chosen from its
       second cycle after completion at the earliest, so a miss whose fill
       comes while another source streams can see 65 others sent first.
     - not serious
     - The interface states 65 at the port, counted from completion, and 63
       at the release choice, counted from the cycle in which the slot may
       leave, unless a core reset drops the response.
     - C0 bench run test=order (``response_bound``, the 63 with no response
       chosen in between, and ``response_bound_miss``, at most 65 counted
       from the latest cycle of the miss's completion)
   * - C-2
     - Read literally, a wake clears only waits already stored, so a miss
       whose T2 falls in the first cycle of a new copy, and whose wait is set
       at the edge of the second wake, would still wait.
     - minor
     - The specification states that a wake at an edge also cancels a wait
       that the same edge sets, as the bank queue has done since A0.
     - C0 bench run test=locked (``config_wake``)
   * - C-3
     - A ring reset that reaches the core one cycle after a copy changes it
       changes the copy twice in two cycles. The second wake of the first
       change and the first of the second must both reach the queues, and
       the remembered cycle must not be cleared by the ring reset.
     - minor
     - The specification states that the ring reset's default counts as a
       change and that ``config_changed`` is cleared by a core reset alone.
     - C0 bench run test=locked (``config_wake_reset_after_write``: the
       ring reset's default 0 to 6 cycles after the write's copy)
   * - C-4
     - A tail that leaves as its source's next request is admitted has its
       link written after it leaves. If a later request of another source
       took that slot with the link still set, its departure would pass a
       release bit along the old link.
     - minor
     - The specification states that taking a slot clears its link, as the
       RTL has done since A0.
     - bench runs test=order and test=random; no directed case
   * - C-5
     - The slot-0 form of ``response_bound`` starts the search at slot 0 only
       if source 3's 64 requests fill every slot before any leaves and the
       lines are cached before them, and ``config_wake``'s sweep end of 135
       cycles holds at 1,250 ps only.
     - minor
     - The specification states both conditions and the period.
     - C0 bench runs test=order and test=locked
   * - C-6
     - The plan gave the new search no path class, although an ECO trial
       missed timing on it by 220 ps, and added the spares after routing,
       which a new run need not do.
     - minor
     - None in the plan: each grade is synthesized and laid out anew, so the
       search sits on a path that synthesis builds for its period, and the
       spare stage keeps B0's place in the flow, after the routed repair.
     - c0-so-2 and c0-1g-so-2 (setup met at both periods); c0-1 and c0-1g-1
       routed with 0 markers with the spares
