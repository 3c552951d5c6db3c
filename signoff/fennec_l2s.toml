include = ["signoff/fennec_l2s.limits.toml", "signoff/fennec_l2s.common.toml", "signoff/fennec_l2s.clocking.toml"]
design = "design.json"

[files]
synth = "build/flow/synth/fennec_l2s.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
