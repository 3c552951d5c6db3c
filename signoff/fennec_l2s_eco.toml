include = ["signoff/fennec_l2s.limits.toml", "signoff/fennec_l2s.common.toml"]

# the ECO of the frozen layout for the late kit
[files]
synth = "build/flow/synth/fennec_l2s.v"
def = "build/eco/eco.def"
gds = "build/eco/eco.gds"

# The late kit's Liberty holds no banned cell, so a banned instance has no timing view here. Its extraction rules
# carry the higher wire capacitance. The 250407 release of SIMPLE_RVT_FF is left out, because the 211120 name
# links to it.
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

# macros, pins and outline stay where the frozen layout has them, and the logic changes only by sizes and buffers
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
reason = "the ECO works on the signed-off routed database, frozen after sign-off"
