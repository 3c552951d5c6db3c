include = ["signoff/fennec_l2s_1g.limits.toml", "signoff/fennec_l2s.common.toml", "signoff/fennec_l2s_1g.clocking.toml", "signoff/fennec_l2s_1g_b1.frozen.toml"]
design = "design_1g_b1.json"

# revision B1 of the 1 GHz grade: the metal-only ECO of the grade's B0 layout with spare cells
[files]
synth = "build/b1_1g/synth/fennec_l2s.v"
def = "build/b1_eco_1g/final.def"
gds = "build/b1_eco_1g/final.gds"

[[corner]]
name = "SS"
lib = ["build/kit/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2[0-2]*.lib*"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/kit/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2[0-2]*.lib*"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/kit/lib/NLDM/asap7sc7p5t_*VT_FF_nldm_2[0-2]*.lib*"]
rcx = "build/kit/rcx_patterns.rules"

# the configuration copy of the error clear crosses like the rest of the copy, held from the launch to the
# acknowledge and taken on the synchronized request toggle
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cfg_error_clear"]
to = ["u_counters.copy_error_clear"]
reason = "the carried error clear is held while the request toggle differs from the acknowledge, and the core takes it only on the synchronized toggle"

# The ECO builds B1's three new registers from spare flops, which keep their spare names, and gives their output
# nets the registers' names. equiv pairs them by those nets and proves them against the synthesized netlist, which
# the B1 RTL's own equivalence run proves against the RTL. rtl takes such a net for a register's true output,
# while a spare flop drives its inverted one, so these three are compared by its random runs.
[[retimed]]
registers = ["u_counters.copy_error_clear", "u_ring_node.cfg_error_clear", "u_ring_node.error_clear"]
reason = "B1's new registers are spare flops under their spare names; equiv pairs them by their output nets and proves them, and rtl, which reads those nets as true outputs of inverting flops, compares them by its random runs"

# Logic is left out, since B1 changes registers' functions, and the equivalence checks prove the function
# against the B1 RTL and its synthesized netlist.
[frozen]
start = "build/b0_eco_1g/final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "revision B1 is a metal-only ECO on the B0 base with spares: every cell, fill and the clock tree stay, and the change is wired on M1 to M4"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
