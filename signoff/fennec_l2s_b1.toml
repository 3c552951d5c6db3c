include = ["signoff/fennec_l2s.limits.toml", "signoff/fennec_l2s.common.toml", "signoff/fennec_l2s.clocking.toml"]
design = "design_b1.json"

# revision B1 at 800 MHz: the metal-only ECO of the 800 MHz B0 layout with spare cells
[files]
synth = "build/b1/synth/fennec_l2s.v"
def = "build/b1_eco/final.def"
gds = "build/b1_eco/final.gds"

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
