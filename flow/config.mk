# Layout flow settings for meander

export DESIGN_NAME = meander
export DESIGN_NICKNAME = meander
export PLATFORM = ihp-sg13g2
export FLOW_DIR := $(patsubst %/,%,$(dir $(DESIGN_CONFIG)))

# Inputs
# The SDC leaves scan_en and test_mode free under FREE_TEST_PINS, so that
# repair also covers the shift paths.
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE = $(FLOW_SDC)
export FREE_TEST_PINS = 1

# SRAMs
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_256x16_c2_bm_bist \
        RM_IHPSG13_2P_256x32_c2_bm_bist \
        RM_IHPSG13_1P_64x64_c2_bm_bist \
        RM_IHPSG13_1P_512x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
export ADDITIONAL_GDS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)

# Corners
# Setup binds at the slow corner and hold at both, so the flow loads both.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
# The outline was fixed at RTL freeze, at 63% utilization of the frozen
# netlist with every flop counted as its scan twin, and the pins were placed
# in release 1.0. Both stay, so that cells added later raise the utilization
# instead of moving the die edge and every pin.
export DIE_AREA = 0 0 2433.12 1632.96
export CORE_AREA = 10.08 11.34 2423.04 1621.62
export UTILIZATION_TARGET = 63
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/footprint.tcl
export PIN_FOOTPRINT = $(FLOW_DIR)/pin_footprint.tsv
export MACRO_PLACE_HALO = 40 40
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/revision.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
# The spare cells and the scan chains follow the first global placement, in
# that order, so that the chains count every spare flop. The revision ties
# move beside their gates after the second.
export PLACE_DENSITY = 0.74
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/spares.tcl
export SPARE_GRID_PITCH = 180
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/revision.tcl

# Clock tree
# The kit's fanout limit of 8 applies to clock nets as well. Where the
# router's own tree flags are set in tools/, they take the place of these.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Port delays are measured from the built tree, so timing is repaired in our
# own hook after the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts.tcl
export TIMING_SDC = $(FLOW_SDC)

# Repair
# Hold into the SRAMs' address and data pins needs the extra margin.
export HOLD_SLACK_MARGIN = 0.1

# Routing
# Tracks and layer adjustments come from the floorplan script and stay in
# the database. Antennas are repaired after global and after detailed routing.
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Fill
# Decap cells next to some cells break the kit's Metal1 spacing rule.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
