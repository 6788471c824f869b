# Meander-OFDR revision 2: the fade floor held for each sub-sweep, made in
# metal and vias alone on revision 1's routed layout
name = "meander-rev2"
include = ["signoff/meander.limits.toml", "signoff/meander_common.toml", "signoff/meander_power.toml"]
design = "build/rev2/design.json"

[files]
synth = "build/rev2/synth/meander.v"
def = "build/flow/results/ihp-sg13g2/meander/rev2/6_final.def"
gds = "build/flow/results/ihp-sg13g2/meander/rev2/6_final.gds"

# Revision 1's base layers are on wafers, so the edit keeps every cell of
# them where it is, and the chip's grid lands on TopMetal1
[frozen]
start = "build/flow/results/ihp-sg13g2/meander/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]
layers = ["TopMetal1", "TopVia1"]
reason = "revision 2 is a change of the metal and via layers alone on revision 1, whose base layers are on wafers and whose ports, pins, outline, clock tree and top-level grid the chip has integrated"
# Engine 1's datapath clock branch held 13 free spare flops, so three grid
# flops from other branches moved their clock pin onto a leaf of it. Their
# cells, places and scan pins are unchanged, but the tree's sink lists read
# each as a changed sink.
except = ["spare_grid_8_6_14", "spare_grid_9_7_13", "spare_grid_9_7_14"]

# No cell added, removed, resized or moved
[[goal]]
figure = "base_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0
