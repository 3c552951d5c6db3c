include = ["signoff/fennec_l2s.limits.toml", "signoff/fennec_l2s.common.toml", "signoff/fennec_l2s.clocking.toml", "signoff/fennec_l2s_eco.moved.toml"]
design = "design.json"

# the ECO of the frozen layout for the late kit
[files]
synth = "build/flow/synth/fennec_l2s.v"
def = "build/eco/eco.def"
gds = "build/eco/eco.gds"

# The late kit's Liberty holds no banned cell, and the 250407 release of SIMPLE_RVT_FF is left out, because the
# 211120 name links to it. The synthesized netlist that the equivalence check compares with still holds banned
# cells, so the installed views of those cells alone are read as well (eco/removed_views.py). make check-eco
# counts banned instances in the ECO's netlist and DEF, since these views would time one.
[[corner]]
name = "SS"
lib = ["build/kit/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2[0-2]*.lib*"]
extra_lib = ["build/eco/removed/asap7sc7p5t_*VT_SS_nldm_2[0-2]*_removed.lib"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
lib = ["build/kit/lib/NLDM/asap7sc7p5t_*VT_TT_nldm_2[0-2]*.lib*"]
extra_lib = ["build/eco/removed/asap7sc7p5t_*VT_TT_nldm_2[0-2]*_removed.lib"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
lib = ["build/kit/lib/NLDM/asap7sc7p5t_*VT_FF_nldm_2[0-2]*.lib*"]
extra_lib = ["build/eco/removed/asap7sc7p5t_*VT_FF_nldm_2[0-2]*_removed.lib"]
rcx = "build/kit/rcx_patterns.rules"

# Logic is left out, since the ECO rebuilds every AOI and OAI function that the late kit bans in all its drives
# from AND, OR, NAND, NOR, AND-OR and OR-AND cells and inverters, which is new structure and not a size, a buffer
# or a pin swap. The equivalence check proves the function. Placement is kept, so no macro or other start cell
# moves, except the cells resized to a wider drive that fennec_l2s_eco.moved.toml lists. A rebuilt instance keeps
# its name and place on the last gate of its rebuild. The clock tree is kept, since the ECO edits no clock buffer,
# clock gate or flop.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the ECO works on the signed-off routed database of route-11, frozen after sign-off, and only resizes, rebuilds and legalizes the cells that the late kit bans"

# the ECO's own targets: it removes no start cell, and its changes are recorded
[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_resized + cells_moved + cells_removed"

[[goal]]
figure = "eco_nets_rerouted"
value = "nets_rerouted"
