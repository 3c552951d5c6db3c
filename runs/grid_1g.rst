Power grid of the 1 GHz grade
=============================

The grade's layout was first built with the released grid (``make layout-1g``, 8 threads, at commit
0055e25) and judged for power and static drop in run grid-1. At the grade's macro power (7.5, 3.75 and
1.25 mW) the workload drew 179.5 mW at SS, 163.3 mW of it in the macros, and VSS failed:

.. code-block:: text

   FAIL  ir  1 of 2 items passed
     pass drop/VDD: 1.9978 % (at most 2), 12.6 mV at u_write_buffer.u_rf3.u_macro (166.703, 142.944)
     fail drop/VSS: 2.0611 % (at most 2), 13 mV at u_return_buffer.u_rf0.u_macro (175.063, 171.072)

Cause
-----

The worst rail is VSS and the worst macro is u_return_buffer.u_rf0.u_macro. All eight register files
dropped 9.1 to 13.0 mV, while no bank SRAM dropped more than 4.3 mV and no standard cell more than 5.9 mV.
The four worst are the inner columns of the two buffers (u_write_buffer.u_rf2 and rf3, u_return_buffer.u_rf0
and rf1), which stand back to back in one block 16.7 um wide and 56 um tall at the centre of the die (x 162.5
to 179.2 um, y 129.0 to 185.2 um). Each draws 6.76 mW, so the block sinks about 43 mA on each rail.

The files' own M5 straps hand their current to the core M6 straps (0.288 um wide, every 5.4 um), and M6 carries
it sideways to the nearest M7 strap of the same net. The M7 straps repeat every 10.8 um, so only one VSS strap
(x = 170.16 um, on the seam between the two buffers) crossed the block, and the next ones stood outside it at
159.36 and 180.96 um. In grid-1's current file the M6 segments entering these straps carried up to 1.49 mA,
the M6 to M7 vias 2.5 mA and the M7 straps 2.8 mA on their way to the M8 mesh. At u_return_buffer.u_rf0 the
last M6 segment to the strap at 180.96 um is 2.2 um long and carries 1.41 mA, about 4 mV on its own, so the
M6 runs were the largest share of the drop. The files' two-cut M5 to M6 vias (up to 0.86 mA) came next. These
shares are estimates from the segment currents and the kit's resistances.

Fix
---

The register files' macro grid now has M7 straps of its own in the grade: two pairs across each file, 0.544 um
wide with 1.0 um between the VSS and VDD strap, 4.0 um apart, the first centred 1.4 um inside the file's west
edge. They replace the core M7 straps over the files, take the core M6 straps with the same spread V6 cuts
as the core grid, and reach the core M8 straps. Four VSS straps now cross the centre block (x = 163.9, 167.9, 172.3 and
176.3 um) instead of one, and no M5 strap of a file is more than about 2.4 um from an M7 strap of its net.
A first spacing of 4.18 um from 1.0 um put the first VSS strap of u_return_buffer.u_rf0 and rf1 on the edge of
their neighbours' halo, where the grid generator drops it, so the pairs are placed to clear both neighbours.

The settings are ``file_m7_pitch`` and ``file_m7_offset`` in the power grid group of flow/grade_1g.tcl.
flow/config.tcl sets ``file_m7_pitch`` to 0, which leaves the 800 MHz grid as released. M5, M6, M8 and M9 are
unchanged, and the M9 straps, the M1 and M2 rails and the supply pins of the grade's final DEF match route-11's
shape for shape.

Results
-------

Both layouts were built with ``make layout-1g`` from the same synthesized netlist (the same MD5 sum) and judged
with ``signoff run signoff/fennec_l2s_1g.toml --only power,ir -j 4``. The last row divides the drops by the
macros' factor of 1.25 for comparison with the 800 MHz current.

==============================  =========================================  =========================================
figure                          released grid (grid-1)                     register-file M7 straps (grid-2)
==============================  =========================================  =========================================
VDD drop                        1.998 %, 12.6 mV, u_write_buffer.u_rf3     1.195 %, 7.53 mV, u_write_buffer.u_rf1
VSS drop                        2.061 %, 13.0 mV, u_return_buffer.u_rf0    1.160 %, 7.30 mV, u_write_buffer.u_rf2
workload power                  179.47 mW                                  179.49 mW
peak VSS current on M6 / M7     1.49 / 2.81 mA                             0.89 / 1.95 mA
VDD / VSS at 800 MHz current    1.60 / 1.65 %                              0.96 / 0.93 %
==============================  =========================================  =========================================

The worst points are still register files on both rails, now within 1.6 mV of each other over the eight. By
an estimate from grid-2's segment currents, about two thirds of what remains lies inside each file (its M4
pins, M5 straps and vias), and most of the rest in the M7 straps.

The added straps take M7 tracks over the register files only, where M7 had little demand. The figures come from
each layout's global route and router logs:

===================================================  ======================  ======================
figure                                               released grid           register-file M7 straps
===================================================  ======================  ======================
M7 resources after derating                          1,186,762               1,181,684
M7 usage at global route                             17.27%                  16.87%
gcell edges over the adjusted capacity (tracks)      225 (230)               175 (180)
the same after repair                                202 (204)               143 (144)
edges short of tracks                                0                       0
congestion report entries over the register files    31                      13
router markers, first iteration / final              6,117 / 0               5,381 / 0
global route wire length                             1,090,938 um            1,087,848 um
clk_core setup, final (flow)                         +29.4 ps                +27.1 ps
hold SS / FF, final (flow)                           +30.0 / +13.0 ps        +15.7 / +13.1 ps
placed cells (hold cells)                            49,913 (2,100)          49,672 (1,983)
===================================================  ======================  ======================

In both layouts the worst setup path runs from a crossbar input (``req_data``) to its port register in
u_req_in, at the north edge and away from the register files. The 2.3 ps between them was not traced, and the
placements differ.

On the new layout, runs grid-3 (grid, macros, frozen, routing) and grid-4 (drc, lvs) passed every check. The
router's checker found no marker, and no wire is open or shorted. The DRC deck ran on 154 of the die's 770
windows, eight of them over register files, and found no marker outside the 16 rules that stock blocks also
break (132,016 markers in those).

Not checked
-----------

Only power, ir, grid, macros, frozen, routing, drc and lvs were run on the new layout, and power and ir alone on
the old one. The slack, electrical and antenna checks and the rest of the grade's sign-off were not run, and
the DRC markers of the stock rules were not compared between the two grids. The register files' power rests on
Liberty and the specification's macro figure, so both drops are estimates, and current density is not judged.
The 800 MHz figures in the table are scaled, not measured. ``make layout`` (8 threads) with this grid rebuilt
route-11's final DEF byte for byte (MD5 ee192b4f80e7f38d60ff7b9209cf91db), so the 800 MHz block is
unchanged.
