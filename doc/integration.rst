=================
Integration notes
=================

Fennec-L2S is handed over as one hard block, ``fennec_l2s``, which the chip
places 24 times, once for each 16-bit channel of its GDDR6 bus. Every
instance is the same. The slice that a ring packet addresses is chosen by the
packet's node count, so no instance needs a strap of its own. The block runs
on ``clk_core`` at 800 MHz and on ``clk_ring`` at 100 MHz, asynchronous to
each other. Its behaviour at the ports is specified in Fennec-L2S interface,
and the requirements below are what the surrounding chip must meet.


Block and pins
==============

The outline is a rectangle of 1.6 to 1. It is derived from the synthesized
cell area at 52% utilization and is fixed at RTL freeze. Signal pins sit on
the die edge as listed below. Their order along each edge is given in
Fennec-L2S specification, section Floorplan and clocking.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - edge
     - layer
     - pins
   * - north
     - M5
     - crossbar request and response ports, ``clk_core`` at the centre,
       ``rst_core_n``
   * - south
     - M5
     - memory request and fill ports
   * - west
     - M4
     - ring ports, ``clk_ring`` and ``rst_ring_n``, in the horizontal gap
       between the bank rows
   * - east
     - M4
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``

The supply pins ``VDD`` and ``VSS`` are the M9 straps of the block's mesh,
1.6 um wide and repeating every 10.8 um, 32 straps a net. Signals use M1 to M7, and M8 and M9
carry power only. The specification's static drop limit of 2% (12.6 mV a
rail) is taken at the block's own M9 pins, so the drop of the chip's grid to
those pins adds to it and must be budgeted at the chip level.

The 1 GHz grade has the same outline, signal pins, pin order and M9 supply
straps, so the chip can place either grade in the same spot.


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - pin
     - requirement
   * - ``clk_core``
     - 1,250 ps in the functional mode, 10 ns in scan shift
   * - ``clk_ring``
     - 10 ns, asynchronous to ``clk_core``
   * - ``rst_core_n``
     - asserted asynchronously, low for at least 3 ``clk_ring`` cycles. It
       must also reset the crossbar's port logic for this slice and the
       memory controller's port
   * - ``rst_ring_n``
     - asserted asynchronously, low for at least 3 ``clk_core`` cycles
   * - ``test_mode``, ``scan_en``
     - both 0 in functional operation

Both clocks must run while either reset is low. The minimum pulse lengths let
the other domain's half of the configuration and counter copy loops see the
reset, because each half is also reset by the other domain's reset.

After ``rst_core_n`` the slice clears its tags and waits for the first copy
of the control register from the ring, which comes within 16 ``clk_ring``
cycles after the release. The first 8 request credits follow when both have
finished, 64 ``clk_core`` cycles and a few more after the release unless the
copy comes later. While ``rst_ring_n`` is held low no copy is made and no
credits are returned.


Crossbar port
=============

* A core reset clears both credit counts. The crossbar's port logic restarts
  with no request credits and sends its first ``resp_credit`` only after it
  has seen the first ``req_credit`` cycle. Its own synchronizer may release
  it a cycle or more before or after the slice's, and a response credit sent
  while the slice is still in reset is lost until the next core reset. The
  port must leave reset within 64 ``clk_core`` cycles after the release, so
  that it sees the first ``req_credit``.
* ``req_addr`` is the slice-local address: the crossbar divides the slice
  selection out of the chip's address (Fennec-L2S interface, section
  Addresses). Forwarding the chip's address unchanged leaves 8 KB of the
  slice in use, in one bank.
* The crossbar must drop its record of the requests outstanding at a core
  reset, because they are dropped in the slice without a response.
* The crossbar holds at most 8 request credits and sends only against one.
* At most 255 response credits may be outstanding, since the slice counts
  them in 8 bits.
* From revision C0, a response that may leave waits for at most 63 other
  responses (Fennec-L2S interface, section Responses). Revisions A0, B0 and
  B1 send the lowest-numbered return slot first, so a source that keeps the
  response port busy at one response a cycle can hold another source's
  response back for as long as it does so. A crossbar in front of those
  revisions must not rely on a bound.
* ``resp_status``, ``resp_tag`` and ``resp_data`` may show the last response
  for the part of a cycle after ``rst_core_n`` falls, while ``resp_valid`` is
  already low. They must be sampled only with ``resp_valid``.
* Inputs and outputs are budgeted at 812 ps outside the block, on
  ``clk_core``, in the 800 MHz block, and at 650 ps in the 1 GHz grade. The
  crossbar's wire does not shrink with the period, so the grade needs the
  crossbar to arrive 162 ps earlier than at 800 MHz. 650 ps is the grade's
  requirement on chip integration. The grade's own floor on those inputs is
  set by the hold cells that the minimum input delay of 0 needs, the capture
  flop's setup time and the capture clock's lead on the mean arrival. On the
  grade's layout the worst crossbar input keeps +30.3 ps at SS (1g-so-2), so the
  grade takes up to about 680 ps outside.


Memory port
===========

* The memory controller's port is reset by ``rst_core_n``, so no read is
  outstanding after a core reset.
* ``mem_req_addr`` is the slice-local line address, which is the line address
  within the slice's memory channel.
* Requests to one line address must be kept in the order in which they are
  taken, so a read after a write-back of its line returns the written data.
* Each read must be answered by exactly one fill with its ``mem_req_id``, and
  a fill must never be sent without a read. The slice cannot tell such a fill
  from a real one and may write it into a waiting entry's way.
* Offered fills must be held until they are taken. The slice takes at most
  one fill every four cycles and has at most 32 reads outstanding.
* The request fields may show the last request for the part of a cycle after
  ``rst_core_n`` falls, as on the response port.
* Inputs and outputs are budgeted at 500 ps outside the block, on
  ``clk_core``, in the 800 MHz block, and at 400 ps in the 1 GHz grade.


Register ring
=============

The ring ports are budgeted at 5 ns outside the block on ``clk_ring``. Each
slice passes a packet on one ring cycle after it arrives, with the node count
less one. The in-order issue bit (bit 2 of the control register) is a debug
setting and may be written at any time. The counter clear bit (bit 1) is a
command that clears the counters once and reads as 0, so software writes it
once and does not write it back to 0.

Revision B0 adds register 5, the queue demand marks (Fennec-L2S interface,
section Register ring). Software that sizes a derivative's queues clears the
counters, runs the chip's traffic with counter enable at 1, and reads register
5 at least 32 ring cycles later. A field above 8 at the planned depth shows
that requests of the bank waited in the input FIFO, behind a full queue of any
bank or for a free return slot. In
revision A0 the register reads 0, as does every address from 6 to 255 in both
revisions.

Revision B1 adds the error clear, bit 3 of the control register (Fennec-L2S
interface, section Error clear). Control bit 3 is no longer ignored, so
software that writes the control register must write 0 to bit 3 unless it
means to clear the sticky fill-id error, and a write of all ones now also
clears it. A driver that has read status [1] as 1 writes control with bit 3
set and reads status again 32 ring cycles or more later. An error that the
slice finds between the read that showed the bit and the clear's core edge
is cleared without being read, so software that must count every error reads
status again after each clear. The counter clear (bit 1) never touches
the error bit, and a ring reset drops an error clear that has
not reached the core yet.

Revision C0 wakes a miss that waits for a way at every change of the core
copy of the control register, as the interface states. In revisions A0, B0
and B1 a miss whose way choice falls in the first cycle of a new copy (after
a control write or a ring reset) decides on the old way mask and then waits
for a lock in its bank to be cleared, so widening the way mask does not
release it until another miss of that bank replays.


Hand-off views
==============

The block is handed over as the ECO's layout on the late kit (Fennec-L2S
specification, section Late kit and ECO), which has signed off with the
ECO's own sign-off configuration. ``make eco-handoff`` writes its views to
``build/eco/handoff``, and ``make handoff`` writes the same views of the
frozen layout, signed off on the installed kit, to ``build/flow/handoff``.
The two sets have the same ports, pins, outline and macro places, and differ
in the cells that the ECO edited and in the kit that their timing belongs to.

The 1 GHz grade's views are written by ``make handoff-1g`` to
``build/flow_1g/handoff`` under the same names. They come from the grade's
own layout on the late kit, with its constraints at the 1,000 ps period and
the late kit's Liberty at each corner. ``make lef-compare-1g`` fails unless
the grade's LEF has the 800 MHz block's size, class, origin and every pin's
direction, use, layer and shapes, so either grade fits the same spot.

Revision B0 changes no port, pin, clock, mode, macro or outline. Its views are
written by ``make b0-handoff`` to ``build/b0_eco/handoff`` (from eco-3, 800
MHz) and by ``make b0-handoff-1g`` to ``build/b0_eco_1g/handoff`` (from 1g-6),
under the same names, with ``final.gds`` and ``final.spef``. The GDS, netlist,
SPEF and Liberty views change, since the ECO adds about 500 cells and
reroutes about 900 to 1,000 nets. The LEF keeps A0's footprint and pins, which
``make b0-own-checks`` and ``b0-own-checks-1g`` compare with A0's LEF. The
constraints are A0's, resolved on the new layouts.

Release 1.3 re-issues both B0 layouts with spare cells: 68 groups (884 cells)
at 800 MHz and 66 groups (858 cells) in the grade, each of about twelve
low-threshold gates and two scan flops with every input on its own tie cell.
Their GDS, netlist, SPEF and Liberty views change again, since the spares are
placed and their tie nets routed, while the LEF stays A0's. Each B0 base is
recorded by a digest of every instance's master, place and orientation
(``eco/b0/base_800.digest.gz``, ``base_1g.digest.gz``), which ``make
b0-digest-compare`` and ``b0-digest-compare-1g`` check against a rebuilt
layout.

Revision C0 is a new layout of each grade, synthesized from the C0 RTL on
the late kit in release 1.0's outline, pins and supply straps, so every cell
and wire is new while the LEF stays A0's (``make c0-own-checks`` and
``c0-own-checks-1g`` compare it). Its views are written by ``make
handoff-c0`` to ``build/flow_c0/handoff`` and by ``make handoff-c0-1g`` to
``build/flow_c0_1g/handoff``, under the same names. The C0 layouts carry
spare groups of B0's kind, placed on the new layouts.

Revision B1 is a metal-only change of those bases: it uses spare cells and
rewires M1 to M4 with their vias (V1 to V3), and keeps every cell, fill and
the wiring of M5 to M9 apart from the nets that its frozen exceptions name
(``signoff/fennec_l2s_b1.frozen.toml`` and ``fennec_l2s_1g_b1.frozen.toml``),
each a net that changed its pins and had been wired above M4. Its views are
written by ``make b1-handoff`` to ``build/b1_eco/handoff`` and by ``make
b1-handoff-1g`` to ``build/b1_eco_1g/handoff``, under the same names. The LEF
is A0's. The three new registers are spare flops under their spare names,
and their output nets carry the registers' names
(``u_ring_node.error_clear``, ``u_ring_node.cfg_error_clear`` and
``u_counters.copy_error_clear``).

.. list-table::
   :header-rows: 1
   :widths: 12 30 28 30

   * - view
     - files
     - kit and target
     - not modelled
   * - GDS
     - ``final.gds``, ``eco.gds``
     - installed kit (``make handoff``), late kit (``make eco-handoff``,
       ``make handoff-1g``); the cells' layouts are the same in every kit
     - the SRAM and register-file macros are empty cells of their own name,
       since the kit has no layout for them, and must be filled in at the
       chip's GDS merge
   * - netlist
     - ``fennec_l2s.v``, the routed netlist with scan chains and clock tree
     - each layout's own
     - the macros are instances of their Liberty names only
   * - LEF
     - ``fennec_l2s.lef``, the abstract with pins on M4 and M5 and the
       supply straps on M9
     - each layout's own
     - no antenna values on the pins
   * - Liberty
     - ``fennec_l2s_ss.lib``, ``fennec_l2s_tt.lib``, ``fennec_l2s_ff.lib``
     - installed kit for the frozen layout, late kit for the ECO and the
       1 GHz grade; each corner
       written in a session of its own, from constraints without the port
       drivers (``model_ss.sdc`` and so on), so that the chip's own drivers
       are not counted twice
     - the macros' typical-only timing views stand in at every corner, so
       paths through a macro are estimates; functional mode only
   * - SPEF
     - ``final.spef``, ``eco.spef``, extracted by OpenROAD from the DEF as
       sign-off extracts it
     - the installed kit's extraction rules and the late kit's; ASAP7 has one
       rule set, which every Liberty corner uses
     - no separate minimum and maximum extraction
   * - SDC
     - ``fennec_l2s_func.sdc`` and ``fennec_l2s_shift.sdc``, the constraints
       of both modes as resolved on the layout
     - each layout's own
     - the source files in ``constraints/`` source the sign-off
       installation's ``sdc.tcl`` for the clock reference of the port
       delays, so they do not stand alone
   * - kit update
     - ``eco/kit/update_kit.py`` and ``eco/kit/check_kit.py``, which build
       the late kit from the installed one and check it (``make kit``,
       ``make check-kit``)
     - late kit
     -
   * - ECO sign-off
     - ``signoff/fennec_l2s_eco.toml`` with ``fennec_l2s_eco.moved.toml``,
       ``fennec_l2s.common.toml``, ``fennec_l2s.clocking.toml`` and the
       limits ``fennec_l2s.limits.toml``
     - late kit (``make eco-signoff``)
     - banned instances are counted by ``make check-eco``, not by the
       sign-off command
   * - 1 GHz grade's sign-off
     - ``signoff/fennec_l2s_1g.toml`` with ``fennec_l2s_1g.clocking.toml``,
       ``fennec_l2s.common.toml`` and the limits
       ``fennec_l2s_1g.limits.toml``
     - late kit (``make signoff-1g``)
     - placement, clock tree and logic are new and are not compared with
       release 1.0; outline, pins and pin order are (frozen check), and
       ``make checks-1g`` counts banned instances and compares the M9 straps
   * - B0 sign-off
     - ``signoff/fennec_l2s_b0.toml`` and ``fennec_l2s_1g_b0.toml`` with
       ``design_b0.json`` and ``design_1g_b0.json``, which name the patched
       RTL and bench under ``build/b0/src``, and each grade's clocking file
       and limits
     - late kit (``make b0-signoff``, ``make b0-signoff-1g``)
     - banned instances, the SLVT share and scan shift are the project's own
       checks (``make b0-own-checks``, ``b0-own-checks-1g``)
   * - B1 sign-off
     - ``signoff/fennec_l2s_b1.toml`` and ``fennec_l2s_1g_b1.toml`` with
       ``design_b1.json`` and ``design_1g_b1.json``, which name the patched
       RTL and bench under ``build/b1/src``, their generated frozen
       exceptions, and each grade's clocking file and limits
     - late kit (``make b1-signoff``, ``make b1-signoff-1g``)
     - the base digest, banned instances, the SLVT share, scan shift at the
       new chain lengths and the path class budgets are the project's own
       checks (``make b1-own-checks``, ``b1-own-checks-1g``,
       ``b1-path-classes``)
   * - C0 sign-off
     - ``signoff/fennec_l2s_c0.toml`` and ``fennec_l2s_1g_c0.toml`` with
       ``design_c0.json`` and ``design_1g_c0.json``, which name the patched
       RTL and bench under ``build/c0/src``, and each grade's clocking file
       and limits
     - late kit (``make c0-signoff``, ``make c0-signoff-1g``)
     - placement, clock tree and logic are new and are not compared with
       B1; outline, pins and pin order are (frozen check), and banned
       instances, macro places, the SLVT share, scan shift and the spare
       groups are the project's own checks (``make c0-own-checks``,
       ``c0-own-checks-1g``)
