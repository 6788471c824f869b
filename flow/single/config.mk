# Layout flow settings for meander_single, the one-engine derivative
# The base's settings hold, apart from the outline, the pins and the macro
# rows below.

include $(dir $(DESIGN_CONFIG))../config.mk

export FLOW_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))/..
export SINGLE_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))

# Floorplan
# The outline was sized from the first one-engine netlist at 63% with every
# flop counted as its scan twin: 3,776 sites by 320 rows (doc/floorplan.rst).
export DIE_AREA = 0 0 1832.64 1232.28
export CORE_AREA = 10.08 11.34 1822.56 1220.94
export UTILIZATION_TARGET = 63
export POST_FLOORPLAN_TCL = $(SINGLE_DIR)/floorplan.tcl

# Pins
# The pins, the macro places and the grid are fixed from release 1.3. The
# pins come from the derivative's own table, written from its first layout
# (make single-places), as the base's come from its table, because a changed
# netlist moves the pins that the pin placer finds. The floorplan check holds
# the layout to both tables.
export FOOTPRINT_TCL = $(FLOW_DIR)/footprint.tcl
export PIN_FOOTPRINT = $(FLOW_DIR)/single/pin_footprint.tsv
export MACRO_PLACES = $(FLOW_DIR)/single/macro_places.tsv

# Parasitics
# Vias at the technology LEF's resistance, as sign-off extracts them
export LAYER_PARASITICS_FILE = $(SINGLE_DIR)/parasitics.tcl

# Placement
# The revision ties take free sites beside their gates before the flow's
# legalization (flow/single/ties.tcl).
export PRE_DETAIL_PLACE_TCL = $(SINGLE_DIR)/ties.tcl
