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
# The floorplan script sizes the core again with every flop counted at its
# scan twin's area, from these targets.
export CORE_UTILIZATION = 63
export CORE_ASPECT_RATIO = 0.6667
export CORE_MARGIN = 10.08
export MACRO_PLACE_HALO = 40 40
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
# The chains are stitched after the first placement, and the spares are
# added after the second.
export PLACE_DENSITY = 0.74
export GPL_TIMING_DRIVEN = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/spares.tcl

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
