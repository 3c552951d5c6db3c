include = ["signoff/fennec_l2s_1g.limits.toml", "signoff/fennec_l2s.common.toml", "signoff/fennec_l2s_1g.clocking.toml", "signoff/fennec_l2s_1g_b0.frozen.toml"]
design = "design_1g_b0.json"

# revision B0 of the 1 GHz grade: the functional ECO of 1g-6 on the late kit
[files]
synth = "build/b0_1g/synth/fennec_l2s.v"
def = "build/b0_eco_1g/final.def"
gds = "build/b0_eco_1g/final.gds"

# The B0 netlist is synthesized on the late kit, so neither it nor the ECO's layout holds a banned cell. The
# 250407 release of SIMPLE_RVT_FF is left out, because the 211120 name links to it.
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

# Logic is left out, since B0 adds registers and their cones, and the equivalence checks prove the function
# against the B0 RTL and its synthesized netlist.
[frozen]
start = "build/flow_1g/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# the new flops, the spare flops and the removed gates are listed by name in the included exceptions
reason = "revision B0 is a functional ECO on 1g-6's routed database: start cells, macros, pins and the clock tree stay, new cells and the spare groups go to free sites"

# B0's own targets on the change: the specification's estimate of 400 to 700 placed cells with the 858
# spare cells on top, about a hundred gates of the old read multiplexer removed, and no start cell moved or resized
[[goal]]
figure = "cells_added"
min = 1258
max = 1558

[[goal]]
figure = "cells_removed"
max = 150

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "b0_nets_rerouted"
value = "nets_rerouted"
