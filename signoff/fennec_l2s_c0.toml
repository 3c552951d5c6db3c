include = ["signoff/fennec_l2s.limits.toml", "signoff/fennec_l2s.common.toml", "signoff/fennec_l2s.clocking.toml"]
design = "design_c0.json"

# revision C0 at 800 MHz, built on the late kit from synthesis on
[files]
synth = "build/c0_route/synth/fennec_l2s.v"
def = "build/flow_c0/final.def"
gds = "build/flow_c0/final.gds"

# The late kit's Liberty holds no banned cell. The 250407 release of SIMPLE_RVT_FF is left out, because the
# 211120 name links to it.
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

# the wake's second cycle samples the same comparison of the configuration word as the wake itself
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cfg_hold"]
to = ["u_counters.config_changed"]
reason = "the configuration word is held while the request toggle differs from the acknowledge, and is taken only on the synchronized toggle, as for the wake"

# Outline, pins and pin order are held to release 1.0, so that the chip can place any revision in the same spot.
# Placement, the clock tree and the logic are left out: C0 is synthesized again on the late kit, so every
# standard cell, clock buffer and gate is new, and the equivalence check proves the function against the RTL.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision C0 keeps release 1.0's outline, pins and pin order (route-11's final DEF), and is placed, clocked and synthesized anew"
