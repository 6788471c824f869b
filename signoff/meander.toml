# Meander-OFDR base revision
include = ["signoff/meander.limits.toml", "signoff/meander_common.toml", "signoff/meander_power.toml"]
design = "design.json"

[files]
synth = "build/synth/meander.v"
def = "build/flow/results/ihp-sg13g2/meander/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/meander/base/6_final.gds"
