# Meander-OFDR second revision: the late change, edited on the routed base layout
name = "meander-eco"
include = ["signoff/meander.limits.toml", "signoff/meander_common.toml", "signoff/meander_power.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/meander.v"
def = "build/flow/results/ihp-sg13g2/meander/eco/6_final.def"
gds = "build/flow/results/ihp-sg13g2/meander/eco/6_final.gds"

# The edit starts from the routed base layout and may not move its ports,
# pins, outline or clock tree
[frozen]
start = "build/flow/results/ihp-sg13g2/meander/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the late change is an edit of the routed base layout, whose ports, pins, outline and clock tree the chip has already integrated"
# The edit renames the spare flops that it uses after the RTL's registers.
# They keep their cells, places and clock pins, but the clock tree's sink
# list reads each as one flop removed and one added.
except = ["spare_*", "*.lane_writes*", "*.write_lanes*", "*.store_lanes*", "u_unwrap.stage_hold*"]

# At most 300 instances added or moved in all
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_moved"
max = 300
