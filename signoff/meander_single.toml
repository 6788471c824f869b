# Meander-OFDR single-engine derivative: revision 2's function at one engine,
# on an outline and floorplan of its own
include = ["signoff/meander_single.limits.toml", "signoff/meander_common.toml", "signoff/meander_single_power.toml"]
design = "build/single/design.json"

[files]
synth = "build/single/synth/meander.v"
def = "build/flow/results/ihp-sg13g2/meander/single/6_final.def"
gds = "build/flow/results/ihp-sg13g2/meander/single/6_final.gds"
