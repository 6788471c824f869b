# Meander-OFDR block build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

BUILD := build
NUM_ENGINES ?= 2
export PDK_ROOT ?= /opt/pdk
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
ifeq ($(RTL),)
RTL := $(wildcard rtl/*.sv)
endif

include tools/tools.mk
include scripts/checks.mk

# Layout flow
ifneq ($(wildcard flow/flow.mk),)
include flow/flow.mk
else
.PHONY: floorplan place cts route final
floorplan place cts route final:
	@echo "flow/flow.mk is not in this checkout, so there is no layout flow to run" >&2
	@false
endif

# The flow may name its CI stage, its last netlist and its placed layout
FLOW_CI_TARGET ?= $(if $(wildcard flow/flow.mk),place)
FINAL_NETLIST ?= $(SYNTH_NETLIST)
EARLY_INPUT ?= $(SYNTH_NETLIST)

.PHONY: synth cells equiv ci

synth: $(SYNTH_NETLIST)

# Cell count by unit
# Engine cells are counted by engine and unit (u_engine0.u_fft), all others by
# their top-level instance. Cells without a unit in their name count as top.
# Engine 1 sits in a generate block, whose name is dropped here.
cells: $(SYNTH_NETLIST)
	@awk '/^ *(sg13g2_|RM_IHPSG13_)[A-Za-z0-9_]* / { \
	        name = $$2; sub(/^\\/, "", name); sub(/^g_engine[0-9]+\./, "", name); \
	        depth = split(name, level, "."); \
	        unit = (depth == 1) ? "(top)" : level[1]; \
	        if (unit ~ /^u_engine/ && level[3] != "") unit = unit "." level[2]; \
	        count[unit]++; total++ } \
	    END { for (unit in count) printf "%-24s %8d\n", unit, count[unit] | "sort"; \
	          close("sort"); printf "%-24s %8d\n", "total", total }' $<

equiv: $(SYNTH_NETLIST)
	$(run_equiv)

# Continuous integration
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage

# On the routed layout: unconstrained endpoints, constraints that match
# nothing, macros, supplies, unrouted nets, router violations and slack
CI_LAYOUT_CHECKS ?= slack,constrained,sdc,exceptions,macros,grid,routing

ci:
	python3 model/test_model.py
	$(MAKE) four-state
	signoff run signoff/meander.toml --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff/ci_function
	$(MAKE) synth
	$(if $(FLOW_CI_TARGET),$(MAKE) $(FLOW_CI_TARGET))
	signoff run signoff/meander.toml --early $(EARLY_INPUT) --out $(BUILD)/signoff/ci_early
	$(if $(FLOW_CI_TARGET),signoff run signoff/meander.toml --only $(CI_LAYOUT_CHECKS) --out $(BUILD)/signoff/ci_layout)
	$(MAKE) equiv EQUIV_NETLIST=$(FINAL_NETLIST) EQUIV_SCAN=$(if $(filter $(SYNTH_NETLIST),$(FINAL_NETLIST)),0,1)

# Sign-off
# Rebuilds the layout from the netlist, runs the whole sign-off command, then
# the project's own checks. Every check runs even when an earlier one fails.
SIGNOFF_OWN_CHECKS ?= check-floorplan check-clock-tree scan-shift four-state four-state-netlist idle-power

.PHONY: signoff signoff-run four-state-netlist

signoff:
	$(MAKE) layout
	$(MAKE) -k signoff-run $(SIGNOFF_OWN_CHECKS)

signoff-run:
	signoff run signoff/meander.toml

four-state-netlist:
	$(MAKE) four-state NETLIST=$(FINAL_NETLIST)

# Unit testbenches
UNIT_BENCHES := $(notdir $(basename $(wildcard tests/units/*_tb.sv)))
UNIT_DIR := $(BUILD)/units
unit_models = $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_*_core_behavioral_bm_bist*.v) \
              $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(macro).v) \
              tests/models/sg13g2_slgcp_1.sv

.PHONY: units $(addprefix unit-,$(UNIT_BENCHES))

units: $(addprefix unit-,$(UNIT_BENCHES))

$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	mkdir -p $(UNIT_DIR)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
	    --timescale 1ns/1ps --top-module $* -Mdir $(UNIT_DIR)/$* -o $* \
	    $(unit_models) $(RTL) tests/units/$*.sv >$(UNIT_DIR)/$*.build.log 2>&1
	$(UNIT_DIR)/$*/$* | tee $(UNIT_DIR)/$*.log
	! grep -q 'FAIL' $(UNIT_DIR)/$*.log

# Hand-off views of the routed block
HANDOFF_DIR := $(BUILD)/handoff
handoff_libs = $(flow_platform)/lib/sg13g2_stdcell_$(1).lib \
               $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_$(2).lib)

.PHONY: handoff

handoff: $(flow_results)/6_final.def
	mkdir -p $(HANDOFF_DIR)
	cp $(flow_results)/6_final.gds $(HANDOFF_DIR)/meander.gds
	cp $(flow_results)/6_final.v $(HANDOFF_DIR)/meander.v
	cp $(flow_results)/6_final.spef $(HANDOFF_DIR)/meander.spef
	cp constraints/meander.sdc $(HANDOFF_DIR)/meander_func.sdc
	cp constraints/meander_shift.sdc $(HANDOFF_DIR)/meander_shift.sdc
	$(foreach corner,slow:slow_1p08V_125C:slow_1p08V_125C typ:typ_1p20V_25C:typ_1p20V_25C fast:fast_1p32V_m40C:fast_1p32V_m55C, \
	    CORNER=$(word 1,$(subst :, ,$(corner))) \
	    LIB_FILES="$(call handoff_libs,$(word 2,$(subst :, ,$(corner))),$(word 3,$(subst :, ,$(corner))))" \
	    LEF_FILES="$(flow_lefs)" \
	    DEF_FILE=$< \
	    SPEF_FILE=$(flow_results)/6_final.spef \
	    SDC_FILE=constraints/meander.sdc \
	    OUT_DIR=$(HANDOFF_DIR) \
	    $(OPENROAD) -no_init -exit scripts/handoff_views.tcl >$(HANDOFF_DIR)/views_$(word 1,$(subst :, ,$(corner))).log 2>&1 ;)
	ls -l $(HANDOFF_DIR)
