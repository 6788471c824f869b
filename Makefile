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
# The base revision's function checks, flow, early and layout checks and
# equivalence, then the late change's bench, edit, layout checks and
# equivalence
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
	$(MAKE) eco-units eco-layout eco-synth
	signoff run signoff/meander_eco.toml --only design,bench --out $(BUILD)/signoff/ci_eco_function
	signoff run signoff/meander_eco.toml --only $(CI_LAYOUT_CHECKS),frozen --out $(BUILD)/signoff/ci_eco_layout
	$(MAKE) eco-equiv

# Sign-off
# Rebuilds both revisions' layouts from the netlist, runs the whole sign-off
# command on each, then the project's own checks on each layout.
SIGNOFF_OWN_CHECKS ?= check-floorplan check-clock-tree scan-shift four-state four-state-netlist idle-power

.PHONY: signoff signoff-run signoff-eco-run four-state-netlist

# Both revisions are judged side by side, each sign-off run on half the cores,
# and every own check runs even when a sign-off run fails. SIGNOFF_FLAGS can
# add --release or --record.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 7

signoff:
	$(MAKE) layout
	$(MAKE) eco-layout eco-synth
	status=0; \
	$(MAKE) -k -j2 signoff-run signoff-eco-run || status=1; \
	$(MAKE) -k $(SIGNOFF_OWN_CHECKS) eco-checks || status=1; \
	exit $$status

signoff-run:
	signoff run signoff/meander.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-eco-run:
	signoff run signoff/meander_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

four-state-netlist:
	$(MAKE) four-state NETLIST=$(FINAL_NETLIST)

# Late change
# The patches in eco/ apply to a copy of the sources under build/, whose cases
# are written again by the patched generator, at the second revision. The copy
# also holds the unit testbenches with their models and vectors.
ECO_SRC := $(BUILD)/eco/src
ECO_DESIGN := $(BUILD)/eco/design.json
ECO_INPUTS := $(wildcard eco/*.patch) $(RTL) tb/meander_tb.sv tests/cases/gen_cases.py \
              $(wildcard model/*.py) design.json doc/specification.rst scripts/eco_design.py \
              $(wildcard tests/units/* tests/models/* tests/cases/units/*)

.PHONY: eco-sources

eco-sources: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_INPUTS)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/tests/cases $(ECO_SRC)/doc
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp tests/cases/gen_cases.py $(ECO_SRC)/tests/cases/
	cp -r tests/units tests/models $(ECO_SRC)/tests/
	cp -r tests/cases/units $(ECO_SRC)/tests/cases/
	cp doc/specification.rst $(ECO_SRC)/doc/
	for patch in $(sort $(wildcard eco/*.patch)); do \
	    patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet <$$patch; \
	done
	cd $(ECO_SRC) && python3 tests/cases/gen_cases.py
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) >$@

# Synthesis of the changed RTL is the reference for the edited layout's
# equivalence, and the project's own checks run on that layout as on the base.
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL))
ECO_SYNTH_DIR := $(BUILD)/eco/synth
ECO_OWN_CHECKS ?= $(SIGNOFF_OWN_CHECKS)

.PHONY: eco-synth eco-equiv eco-checks

eco-synth: $(ECO_DESIGN)
	$(MAKE) synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL="$(ECO_RTL)"

eco-equiv: eco-synth
	$(MAKE) equiv SYNTH_DIR=$(ECO_SYNTH_DIR) RTL="$(ECO_RTL)" EQUIV_DIR=eco/equiv \
	    EQUIV_NETLIST=$(eco_results)/6_final.v EQUIV_SCAN=1

eco-checks: $(ECO_DESIGN)
	$(MAKE) -k $(ECO_OWN_CHECKS) CHECK_RESULTS=$(eco_results) CHECKS_RESULTS=$(eco_results) \
	    CHECKS_DIR=$(BUILD)/eco/checks FLOORPLAN_DEFS=$(eco_results)/6_final.def \
	    FINAL_NETLIST=$(eco_results)/6_final.v FOUR_STATE_RTL="$(ECO_RTL)" \
	    POWER_BENCH=$(ECO_SRC)/tb/meander_tb.sv

# Unit testbenches of the copy, on the copy's RTL
# The unit rule below names its files relative to the folder it runs in, so it
# runs inside the copy, with this Makefile and its includes from the checkout.
.PHONY: eco-units

eco-units: $(ECO_DESIGN)
	$(MAKE) -k -C $(ECO_SRC) -f $(CURDIR)/Makefile -I $(CURDIR) units \
	    UNIT_DIR=$(abspath $(BUILD))/eco/units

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
# Every revision gets its own folder, made from its own routed layout only. A
# revision without one fails the target.
HANDOFF_REVISIONS ?= base eco
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_THREADS ?= 2
HANDOFF_TOLERANCE ?= 0.005
handoff_results = $(CURDIR)/$(FLOW_BUILD)/results/ihp-sg13g2/meander/$(1)
handoff_libs = $(flow_platform)/lib/sg13g2_stdcell_$(1).lib \
               $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_$(2).lib)
handoff_sdc_func := constraints/meander.sdc
handoff_sdc_shift := constraints/meander_shift.sdc

handoff-%: export LIB_FILES_slow = $(call handoff_libs,slow_1p08V_125C,slow_1p08V_125C)
handoff-%: export LIB_FILES_typ = $(call handoff_libs,typ_1p20V_25C,typ_1p20V_25C)
handoff-%: export LIB_FILES_fast = $(call handoff_libs,fast_1p32V_m40C,fast_1p32V_m55C)
handoff-%: export LEF_FILES = $(flow_lefs)

# One timing session on the revision's routed layout, at the corners given.
# FREE_TEST_PINS is cleared so that scan_en is held as in sign-off, whatever
# the caller's environment holds.
handoff_session = REVISION=$* CORNERS="$(1)" \
    DEF_FILE=$(call handoff_results,$*)/6_final.def \
    SPEF_FILE=$(call handoff_results,$*)/6_final.spef \
    WORK_DIR=$(HANDOFF_DIR)/$*/work \
    FREE_TEST_PINS=0 \
    $(OPENROAD_EXE) -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_views.tcl

.PHONY: handoff $(addprefix handoff-,$(HANDOFF_REVISIONS))

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# The SDC of each mode is written with its port delays resolved at all three
# corners in one session, so that each reference register suits every corner.
# It is then read alone, one corner a session as in sign-off, and its worst
# slack per clock must match that of the source constraints within
# HANDOFF_TOLERANCE (ns). Read at one corner, the source constraints may pick
# another register near the mean, which can move a slack by a few ps. The
# timing views read the written SDC too, without the driving cells, one corner
# a session.
$(addprefix handoff-,$(HANDOFF_REVISIONS)): handoff-%:
	for file in $(addprefix $(call handoff_results,$*)/6_final.,def gds v spef); do \
	    test -f $$file || { echo "Revision $* has no routed layout: $$file is missing" >&2; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)/$*
	mkdir -p $(HANDOFF_DIR)/$*/work
	cp $(call handoff_results,$*)/6_final.gds $(HANDOFF_DIR)/$*/meander.gds
	cp $(call handoff_results,$*)/6_final.v $(HANDOFF_DIR)/$*/meander.v
	cp $(call handoff_results,$*)/6_final.spef $(HANDOFF_DIR)/$*/meander.spef
	$(foreach mode,func shift, \
	    MODE=$(mode) SDC_FILE=$(handoff_sdc_$(mode)) SDC_OUT=$(HANDOFF_DIR)/$*/meander_$(mode).sdc \
	    $(call handoff_session,slow typ fast) >$(HANDOFF_DIR)/$*/work/sdc_$(mode).log 2>&1;)
	$(foreach mode,func shift,$(foreach corner,slow typ fast, \
	    MODE=$(mode) SDC_FILE=$(handoff_sdc_$(mode)) SLACK_FILE=$(HANDOFF_DIR)/$*/work/slack_source.txt \
	    $(call handoff_session,$(corner)) >$(HANDOFF_DIR)/$*/work/slack_source_$(mode)_$(corner).log 2>&1; \
	    MODE=$(mode) SDC_FILE=$(HANDOFF_DIR)/$*/meander_$(mode).sdc SLACK_FILE=$(HANDOFF_DIR)/$*/work/slack_handoff.txt \
	    $(call handoff_session,$(corner)) >$(HANDOFF_DIR)/$*/work/slack_handoff_$(mode)_$(corner).log 2>&1;))
	paste $(HANDOFF_DIR)/$*/work/slack_source.txt $(HANDOFF_DIR)/$*/work/slack_handoff.txt | \
	    awk -v tolerance=$(HANDOFF_TOLERANCE) \
	        'BEGIN { printf "%-6s %-5s %-9s %-6s %9s %9s %8s\n", "mode", "corner", "clock", "check", "source", "handoff", "change" } \
	         { change = $$10 - $$5; printf "%-6s %-5s %-9s %-6s %9s %9s %8.4f\n", $$1, $$2, $$3, $$4, $$5, $$10, change; \
	           if ($$1 != $$6 || $$2 != $$7 || $$3 != $$8 || $$4 != $$9 || $$5 == "none" || $$10 == "none" || \
	               change > tolerance || change < -tolerance) failed++ } \
	         END { if (NR == 0 || failed) { print "hand-off SDC does not match the source constraints" >"/dev/stderr"; exit 1 } }' \
	    | tee $(HANDOFF_DIR)/$*/work/sdc_check.txt
	TIMEFORMAT="%R s"; \
	$(foreach corner,slow typ fast, \
	    echo -n "$(corner) view session: " >>$(HANDOFF_DIR)/$*/work/views.time; \
	    { time MODE=func SDC_FILE=$(HANDOFF_DIR)/$*/meander_func.sdc TIMING_MODEL=$(HANDOFF_DIR)/$*/meander_$(corner).lib \
	        $(if $(filter slow,$(corner)),ABSTRACT=$(HANDOFF_DIR)/$*/meander.lef) \
	        $(call handoff_session,$(corner)) >$(HANDOFF_DIR)/$*/work/views_$(corner).log 2>&1; } 2>>$(HANDOFF_DIR)/$*/work/views.time;)
	cat $(HANDOFF_DIR)/$*/work/views.time
	ls -l $(HANDOFF_DIR)/$*
