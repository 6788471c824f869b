# Tool commands, included by the top Makefile

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACROS := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
               RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SLOW_LIBERTY := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach macro,$(SRAM_MACROS),$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# The layout flow runs on laypnr, which takes OpenROAD's commands and scripts
OPENROAD_EXE ?= $(shell command -v laypnr)

# Clock tree
# laypnr's tree builder trades skew for setup slack unless -max_skew bounds
# it, and unbounded it clocked the SRAMs up to 0.8 ns ahead of the
# registers. The bound of 0.25 ns includes its reserve for routing and
# leaves the routed tree under 0.4 ns with the SRAM clock pins counted. The
# builder spaces its own buffers (CTS-0916), and with the flow's distance of
# 100 um the tree was 27 to 40 levels deep. CTS_ARGS replaces the flow's own
# tree flags, so the cluster size of 8 that the kit's fanout limit needs is
# given again.
FLOW_TOOL_SETTINGS = CTS_ARGS="-sink_clustering_size 8 -max_skew 0.25"

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/meander.v

# Synthesis
$(SYNTH_NETLIST): tools/synth.tcl constraints/meander.sdc $(RTL)
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(NUM_ENGINES) $(RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Equivalence
# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the real build folder and reads everything one level down.
# The late change runs the same job in its own folder, on its own synthesis.
EQUIV_ROOT = $(realpath $(BUILD))
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_SCAN ?= 0
EQUIV_DIR ?= equiv
equiv_synth = $(patsubst $(BUILD)/%,%,$(SYNTH_DIR))

define run_equiv
	mkdir -p $(BUILD)/$(EQUIV_DIR)
	cp $(EQUIV_NETLIST) $(BUILD)/$(EQUIV_DIR)/netlist.v
	cp $(SYNTH_DIR)/reference.v $(BUILD)/$(EQUIV_DIR)/reference.v
	cp $(SYNTH_DIR)/reference.v.boxes $(BUILD)/$(EQUIV_DIR)/reference.v.boxes
	if [ "$(EQUIV_SCAN)" = 1 ]; then \
	    gatesyn ref --top meander --remove-port scan_out -o $(BUILD)/$(EQUIV_DIR)/reference.v \
	        $(foreach lib,$(SLOW_LIBERTY),--lib $(lib)) -G NUM_ENGINES=$(NUM_ENGINES) $(RTL); \
	    perl -0pi -e 's/,\s*scan_out\b//; s/\boutput(\s*\[16:0\]\s*)scan_out;/wire$$1scan_out;/' \
	        $(BUILD)/$(EQUIV_DIR)/netlist.v; \
	fi
	sed -e 's|@REFERENCE@|$(EQUIV_DIR)/reference.v|g' -e 's|@NETLIST@|$(EQUIV_DIR)/netlist.v|' \
	    $(if $(filter 1,$(EQUIV_SCAN)),,-e '/^constants:/d') \
	    -e 's|@STAGES@|$(equiv_synth)/stages|' \
	    -e 's|@OUTPUT@|$(EQUIV_DIR)|g' \
	    -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBERTY),'$(lib)',)|" -e 's|,\]|]|' \
	    tools/equiv.yaml > $(BUILD)/$(EQUIV_DIR)/job.yaml
	cd $(EQUIV_ROOT) && eqcheck --config $(EQUIV_DIR)/job.yaml
endef

# ---------------------------------------------------------------------------
# Project checks (scripts/checks.mk): simulator runs and power analysis

# Netlists run on the kit's cell models with their specify blocks off, and
# every run starts four-state from unknown values.
check_sim = poppy sim --threads 4 --seed 1 -f $(1) --top $(2)
check_sim_netlist = $(check_sim) -nospecify

# Activity of the bench's dut from one time to another, in ps, as SAIF. The
# run ends at the second time with exit code 1, so the recipe ignores its exit
# code and the power script checks the file's duration instead.
check_sim_activity = --activity $(1) --activity-scope meander_tb.dut --activity-from $(2) -timeout $(3)

# Power is reported by laypnr, which gives a flop's clock-pin energy as the
# Liberty tables have it. OpenSTA 3.1.0 gave twice that on the same files.
POWER_ANALYSIS = laypnr -no_init -threads 4 -exit
