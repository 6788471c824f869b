# Tool commands, included by the top Makefile

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_MACROS := RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
               RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
SLOW_LIBERTY := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach macro,$(SRAM_MACROS),$(KIT_LIBS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# The layout flow runs on laypnr, which takes OpenROAD's commands and scripts
OPENROAD_EXE ?= $(shell command -v laypnr)

SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/meander.v

# Synthesis
$(SYNTH_NETLIST): tools/synth.tcl constraints/meander.sdc $(RTL)
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(NUM_ENGINES) $(RTL) 2>&1 | tee $(SYNTH_DIR)/synth.log

# Equivalence
# The checker refuses paths through a link and inputs in its own folder, so it
# runs in the real build folder and reads everything one level down.
EQUIV_ROOT = $(realpath $(BUILD))
EQUIV_NETLIST ?= $(SYNTH_NETLIST)
EQUIV_SCAN ?= 0

define run_equiv
	mkdir -p $(BUILD)/equiv
	cp $(EQUIV_NETLIST) $(BUILD)/equiv/netlist.v
	cp $(SYNTH_DIR)/reference.v $(BUILD)/equiv/reference.v
	cp $(SYNTH_DIR)/reference.v.boxes $(BUILD)/equiv/reference.v.boxes
	if [ "$(EQUIV_SCAN)" = 1 ]; then \
	    gatesyn ref --top meander --remove-port scan_out -o $(BUILD)/equiv/reference.v \
	        $(foreach lib,$(SLOW_LIBERTY),--lib $(lib)) -G NUM_ENGINES=$(NUM_ENGINES) $(RTL); \
	    perl -0pi -e 's/,\s*scan_out\b//; s/\boutput(\s*\[16:0\]\s*)scan_out;/wire$$1scan_out;/' \
	        $(BUILD)/equiv/netlist.v; \
	fi
	sed -e 's|@REFERENCE@|equiv/reference.v|g' -e 's|@NETLIST@|equiv/netlist.v|' \
	    $(if $(filter 1,$(EQUIV_SCAN)),,-e '/^constants:/d') \
	    -e 's|@STAGES@|synth/stages|' \
	    -e "s|@LIBERTY@|$(foreach lib,$(SLOW_LIBERTY),'$(lib)',)|" -e 's|,\]|]|' \
	    tools/equiv.yaml > $(BUILD)/equiv/job.yaml
	cd $(EQUIV_ROOT) && eqcheck --config equiv/job.yaml
endef
