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
# The base revision's function checks, the three revisions' layouts with
# revision 2's mask list, and the derivative's flow, early and layout checks.
# Every level's bench and equivalence proof run on each landing.
CI_SIGNOFF_CHECKS ?= lock,design,bench,mutants,coverage

# On the routed layout: unconstrained endpoints, constraints that match
# nothing, macros, supplies, unrouted nets, router violations and slack
CI_LAYOUT_CHECKS ?= slack,constrained,sdc,exceptions,macros,grid,routing

# The checks that read only the sources run beside the layouts, on half of
# the cores. Both halves run to their end, and either one failing fails CI.
CI_FUNCTION_CORES ?= $(shell echo $$(( ($$(nproc) + 1) / 2 )))
CI_LOG := $(BUILD)/ci

# The three revisions' layouts are built one after the other, since the late
# change and revision 2 are edits of the routed layout before them, and the
# derivative's beside them. The revisions' three sets of checks then run side
# by side, on a quarter of the cores each, and the derivative's start as soon
# as its layout is built.
CI_LAYOUT_CORES ?= $(shell echo $$(( $$(nproc) / 4 > 0 ? $$(nproc) / 4 : 1 )))
CI_SINGLE_LAYOUT_CORES ?= $(CI_LAYOUT_CORES)

.PHONY: ci ci-function ci-layouts ci-released-layouts ci-single-layout ci-base-checks ci-eco-checks \
    ci-rev2-checks ci-single-checks

ci:
	$(MAKE) eco-sources rev2-sources single-sources
	mkdir -p $(CI_LOG)
	started=$$(date +%s); \
	$(MAKE) ci-function >$(CI_LOG)/function.log 2>&1 & \
	function=$$!; \
	status=0; \
	$(MAKE) ci-layouts || status=1; \
	wait $$function || { status=1; echo "CI: the function half failed" >&2; }; \
	echo "CI: function half, log $(CI_LOG)/function.log:"; \
	cat $(CI_LOG)/function.log; \
	echo "CI: $$(( ($$(date +%s) - started) / 60 )) min"; \
	exit $$status

# The function half's three parts share no files and run side by side:
# sign-off's function checks on the base, which take the longest, the
# four-state checks, and the revisions' unit benches with their bad-input
# runs. Each part runs to its end, and any part failing fails the half.
ci-function:
	python3 model/test_model.py
	$(MAKE) -k -j 3 --output-sync=target ci-function-signoff ci-function-four-state ci-function-units

.PHONY: ci-function-signoff ci-function-four-state ci-function-units

ci-function-signoff:
	signoff run signoff/meander.toml -j $(CI_FUNCTION_CORES) --only $(CI_SIGNOFF_CHECKS) --out $(BUILD)/signoff/ci_function

ci-function-four-state:
	$(MAKE) single-model
	$(MAKE) four-state four-state-bench

ci-function-units:
	$(MAKE) -k eco-units eco-units-bad rev2-units rev2-units-bad rev2-bench-bad single-bench-bad

ci-layouts:
	$(MAKE) synth single-synth
	{ $(MAKE) ci-single-layout && $(MAKE) ci-single-checks; } >$(CI_LOG)/single_layout.log 2>&1 & \
	single=$$!; \
	status=0; \
	{ $(MAKE) ci-released-layouts && \
	  $(MAKE) -j 3 --output-sync=target ci-base-checks ci-eco-checks ci-rev2-checks; } || status=1; \
	wait $$single || { status=1; echo "CI: the derivative's layout or its checks failed" >&2; }; \
	echo "CI: the derivative's layout and checks, log $(CI_LOG)/single_layout.log:"; \
	cat $(CI_LOG)/single_layout.log; \
	exit $$status

# These two run side by side as separate make calls, without a shared job
# server, because the layout flow's make takes one goal at a time.
ci-released-layouts:
	$(if $(FLOW_CI_TARGET),$(MAKE) $(FLOW_CI_TARGET))
	$(MAKE) eco-layout eco-synth
	$(MAKE) rev2-layout rev2-synth
	$(MAKE) rev2-masks rev2-masks-bad

ci-single-layout:
	$(MAKE) single-layout single-check-floorplan single-check-floorplan-bad

ci-base-checks:
	signoff run signoff/meander.toml -j $(CI_LAYOUT_CORES) --early $(EARLY_INPUT) --out $(BUILD)/signoff/ci_early
	signoff run signoff/meander.toml -j $(CI_LAYOUT_CORES) --only $(CI_LAYOUT_CHECKS) \
	    --out $(BUILD)/signoff/ci_layout
	$(MAKE) equiv EQUIV_NETLIST=$(FINAL_NETLIST) EQUIV_SCAN=$(if $(filter $(SYNTH_NETLIST),$(FINAL_NETLIST)),0,1)

ci-eco-checks:
	signoff run signoff/meander_eco.toml -j $(CI_LAYOUT_CORES) --only design,bench --out $(BUILD)/signoff/ci_eco_function
	signoff run signoff/meander_eco.toml -j $(CI_LAYOUT_CORES) --only $(CI_LAYOUT_CHECKS),frozen \
	    --out $(BUILD)/signoff/ci_eco_layout
	$(MAKE) eco-equiv

ci-rev2-checks:
	signoff run signoff/meander_rev2.toml -j $(CI_LAYOUT_CORES) --only design,bench --out $(BUILD)/signoff/ci_rev2_function
	signoff run signoff/meander_rev2.toml -j $(CI_LAYOUT_CORES) --only $(CI_LAYOUT_CHECKS),frozen \
	    --out $(BUILD)/signoff/ci_rev2_layout
	$(MAKE) rev2-equiv

ci-single-checks:
	signoff run signoff/meander_single.toml -j $(CI_LAYOUT_CORES) --only design,bench \
	    --out $(BUILD)/signoff/ci_single_function
	signoff run signoff/meander_single.toml -j $(CI_LAYOUT_CORES) --early $(single_results)/3_place.def \
	    --out $(BUILD)/signoff/ci_single_early
	signoff run signoff/meander_single.toml -j $(CI_SINGLE_LAYOUT_CORES) --only $(CI_LAYOUT_CHECKS) \
	    --out $(BUILD)/signoff/ci_single_layout
	$(MAKE) single-equiv

# Sign-off
# Rebuilds the three revisions' layouts and the derivative's from the
# netlists, runs the whole sign-off command on each, then runs the project's
# own checks on each layout.
SIGNOFF_OWN_CHECKS ?= check-floorplan check-clock-tree scan-shift four-state four-state-netlist four-state-bench idle-power

.PHONY: signoff signoff-runs signoff-lane-1 signoff-lane-2 signoff-run signoff-eco-run signoff-rev2-run \
    signoff-single-run four-state-netlist

# The four runs go in two lanes side by side, on half of the cores each,
# because the kit's extra DRC decks keep single cores busy for an hour.
# The order follows the measured times. The base took 78 minutes alone in
# R15, and the three released revisions 182 to 194 minutes each on five
# cores, three side by side, in R18. The derivative has the smallest layout,
# so it follows the base in the first lane, and revision 1 follows revision
# 2 in the second. The second lane
# starts SIGNOFF_STAGGER seconds after the first, and a lane's second run
# waits until SIGNOFF_FREE_GB of memory is free, so that the memory peaks of
# layout and LVS checks do not meet. Memory in use is logged every 30
# seconds, and every own check runs even when a sign-off run fails.
# SIGNOFF_FLAGS can add --release or --record.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= $(shell echo $$(( $$(nproc) / 2 )))
SIGNOFF_STAGGER ?= 600
SIGNOFF_FREE_GB ?= 24
SIGNOFF_LOG := $(BUILD)/signoff/runs
SIGNOFF_LANE_1 ?= signoff-run signoff-single-run
SIGNOFF_LANE_2 ?= signoff-rev2-run signoff-eco-run

signoff:
	$(MAKE) layout single-layout
	$(MAKE) eco-layout eco-synth
	$(MAKE) rev2-layout rev2-synth rev2-masks single-synth
	status=0; \
	$(MAKE) signoff-runs || status=1; \
	$(MAKE) -k $(SIGNOFF_OWN_CHECKS) eco-checks rev2-checks single-checks || status=1; \
	exit $$status

# One lane's runs, one after the other; the lane fails if either run fails
signoff_lane = status=0; \
    first=1; \
    for run in $(1); do \
        if [ $$first = 0 ]; then \
            while [ $$(free -g | awk '/^Mem/ {print $$7}') -lt $(SIGNOFF_FREE_GB) ]; do sleep 30; done; \
        fi; \
        first=0; \
        echo "$$(date +%T) $$run starts"; \
        $(MAKE) $$run >$(SIGNOFF_LOG)/$$run.log 2>&1 || status=1; \
        echo "$$(date +%T) $$run ends: $$(grep '^SIGNOFF' $(SIGNOFF_LOG)/$$run.log | tail -n 1)"; \
    done; \
    exit $$status

signoff-lane-1:
	$(call signoff_lane,$(SIGNOFF_LANE_1))

signoff-lane-2:
	sleep $(SIGNOFF_STAGGER)
	$(call signoff_lane,$(SIGNOFF_LANE_2))

signoff-runs:
	mkdir -p $(SIGNOFF_LOG)
	while true; do echo "$$(date +%T) $$(free -m | awk '/^Mem/ {print $$3}')"; sleep 30; done \
	    >$(SIGNOFF_LOG)/memory.log & \
	logger=$$!; \
	started=$$(date +%s); \
	status=0; \
	$(MAKE) -k -j 2 signoff-lane-1 signoff-lane-2 || status=1; \
	kill $$logger; \
	for run in $(SIGNOFF_LANE_1) $(SIGNOFF_LANE_2); do \
	    echo "$$run: $$(grep '^SIGNOFF' $(SIGNOFF_LOG)/$$run.log | tail -n 1)"; \
	done; \
	echo "sign-off runs: $$(( ($$(date +%s) - started) / 60 )) min, peak memory in use \
	    $$(sort -k2 -n $(SIGNOFF_LOG)/memory.log | tail -n 1 | cut -d' ' -f2) MB"; \
	exit $$status

signoff-run:
	signoff run signoff/meander.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-eco-run:
	signoff run signoff/meander_eco.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-rev2-run:
	signoff run signoff/meander_rev2.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

signoff-single-run:
	signoff run signoff/meander_single.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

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
	    FOUR_STATE_DESIGN=$(ECO_DESIGN) POWER_BENCH=$(ECO_SRC)/tb/meander_tb.sv

# Unit testbenches of the copy, on the copy's RTL
# The unit rule below names its files relative to the folder it runs in, so it
# runs inside the copy, with this Makefile and its includes from the checkout.
.PHONY: eco-units

eco-units: $(ECO_DESIGN)
	$(MAKE) -k -C $(ECO_SRC) -f $(CURDIR)/Makefile -I $(CURDIR) units \
	    UNIT_DIR=$(abspath $(BUILD))/eco/units

# The revision 1 phase bench must fail on three broken lane masks
.PHONY: eco-units-bad

eco-units-bad:
	tests/units/phase_mask_bad.sh $(BUILD)/phase_mask_bad

# Revision 2
# Revision 2's patches in eco/rev2/ apply to a copy of revision 1's patched
# sources, so that revision 1's copy and build stay as they are. The copy's
# cases are written again by its own generator, at revision 2.
REV2_SRC := $(BUILD)/rev2/src
REV2_DESIGN := $(BUILD)/rev2/design.json
REV2_INPUTS := $(ECO_DESIGN) $(wildcard eco/rev2/*.patch) scripts/eco_design.py

.PHONY: rev2-sources rev2-synth rev2-equiv rev2-checks rev2-units rev2-units-bad rev2-bench-bad

rev2-sources: $(REV2_DESIGN)

$(REV2_DESIGN): $(REV2_INPUTS)
	rm -rf $(REV2_SRC)
	mkdir -p $(REV2_SRC)
	cp -r $(ECO_SRC)/. $(REV2_SRC)/
	for patch in $(sort $(wildcard eco/rev2/*.patch)); do \
	    patch -d $(REV2_SRC) -p1 --no-backup-if-mismatch --quiet <$$patch; \
	done
	cd $(REV2_SRC) && python3 tests/cases/gen_cases.py
	python3 scripts/eco_design.py $(REV2_SRC)/design.json $(REV2_SRC) >$@

REV2_RTL = $(addprefix $(REV2_SRC)/,$(RTL))
REV2_SYNTH_DIR := $(BUILD)/rev2/synth

rev2-synth: $(REV2_DESIGN)
	$(MAKE) synth SYNTH_DIR=$(REV2_SYNTH_DIR) RTL="$(REV2_RTL)"

# The edit keeps the spares' names, and the checker finds no partner for a
# register of another name in its time budget, so the proof runs on a copy
# of the netlist in which each copy flop has its RTL register's name, taken
# from the edit's record.
rev2-equiv: rev2-synth $(rev2_results)/6_final.def
	python3 scripts/copy_names.py $(FLOW_BUILD)/reports/ihp-sg13g2/meander/rev2/rev2_edit.tsv \
	    $(rev2_results)/6_final.v $(BUILD)/rev2/equiv_netlist.v
	$(MAKE) equiv SYNTH_DIR=$(REV2_SYNTH_DIR) RTL="$(REV2_RTL)" EQUIV_DIR=rev2/equiv \
	    EQUIV_NETLIST=$(BUILD)/rev2/equiv_netlist.v EQUIV_SCAN=1

rev2-checks: $(REV2_DESIGN)
	$(MAKE) -k $(ECO_OWN_CHECKS) CHECK_RESULTS=$(rev2_results) CHECKS_RESULTS=$(rev2_results) \
	    CHECKS_DIR=$(BUILD)/rev2/checks FLOORPLAN_DEFS=$(rev2_results)/6_final.def \
	    FINAL_NETLIST=$(rev2_results)/6_final.v FOUR_STATE_RTL="$(REV2_RTL)" \
	    FOUR_STATE_DESIGN=$(REV2_DESIGN) POWER_BENCH=$(REV2_SRC)/tb/meander_tb.sv

rev2-units: $(REV2_DESIGN)
	$(MAKE) -k -C $(REV2_SRC) -f $(CURDIR)/Makefile -I $(CURDIR) units \
	    UNIT_DIR=$(abspath $(BUILD))/rev2/units

# The revision 2 phase bench must fail on five broken copies of the
# sub-sweep's fade floor: loaded on every result, on bin 1's edge or one
# edge late, bypassed by the compare, or short of one bit
rev2-units-bad: $(REV2_DESIGN)
	tests/units/phase_floor_bad.sh prepare $(REV2_SRC) $(BUILD)/rev2/floor_bad
	while read -r variant; do \
	    $(call check_sim,$(BUILD)/rev2/floor_bad/$$variant/files.f,phase_tb) \
	        >$(BUILD)/rev2/floor_bad/$$variant.log 2>&1 || \
	        echo "simulator exit status $$?" >>$(BUILD)/rev2/floor_bad/$$variant.log; \
	done <$(BUILD)/rev2/floor_bad/variants
	tests/units/phase_floor_bad.sh judge $(BUILD)/rev2/floor_bad

# Revision 2's late_change run must fail on revision 1's RTL, whose compare
# takes a floor written in mid-sub-sweep at once
rev2-bench-bad: $(REV2_DESIGN)
	! $(MAKE) --no-print-directory four-state-bench BENCH_DIR=$(BUILD)/rev2/bench_bad \
	    FOUR_STATE_RTL="$(ECO_RTL)" FOUR_STATE_BENCH=$(REV2_SRC)/tb/meander_tb.sv \
	    FOUR_STATE_DESIGN=$(REV2_DESIGN) bench_runs=late_change
	grep -q 'copied at its bin-0 edge' $(BUILD)/rev2/bench_bad/late_change.log

# Single-engine derivative
# meander_single is revision 2 at one engine. Its copy of the sources starts
# from revision 2's, takes the bench and model patches in single/, and
# writes its cases again at one engine. The engine count is a define that
# its design description sets for the RTL and the bench alike.
SINGLE_SRC := $(BUILD)/single/src
SINGLE_DESIGN := $(BUILD)/single/design.json
SINGLE_DEFINES := MEANDER_NUM_ENGINES=1
SINGLE_INPUTS := $(REV2_DESIGN) $(wildcard single/*.patch) scripts/eco_design.py

.PHONY: single-sources single-synth single-cells single-model single-equiv

single-sources: $(SINGLE_DESIGN)

$(SINGLE_DESIGN): $(SINGLE_INPUTS)
	rm -rf $(SINGLE_SRC)
	mkdir -p $(SINGLE_SRC)
	cp -r $(REV2_SRC)/. $(SINGLE_SRC)/
	for patch in $(sort $(wildcard single/*.patch)); do \
	    patch -d $(SINGLE_SRC) -p1 --no-backup-if-mismatch --quiet <$$patch; \
	done
	cd $(SINGLE_SRC) && python3 tests/cases/gen_cases.py
	python3 scripts/eco_design.py $(SINGLE_SRC)/design.json $(SINGLE_SRC) $(SINGLE_DEFINES) >$@

SINGLE_RTL = $(addprefix $(SINGLE_SRC)/,$(RTL))
SINGLE_SYNTH_DIR := $(BUILD)/single/synth

single-synth: $(SINGLE_SYNTH_DIR)/meander.v

# The synthesis call below names the same netlist as its own target, so the
# rule stands only outside that call.
ifneq ($(SYNTH_DIR),$(SINGLE_SYNTH_DIR))
$(SINGLE_SYNTH_DIR)/meander.v: $(SINGLE_DESIGN)
	$(MAKE) synth SYNTH_DIR=$(SINGLE_SYNTH_DIR) RTL="$(SINGLE_RTL)" NUM_ENGINES=1
endif

single-cells: single-synth
	$(MAKE) --no-print-directory cells SYNTH_DIR=$(SINGLE_SYNTH_DIR) RTL="$(SINGLE_RTL)" NUM_ENGINES=1

single-model: $(SINGLE_DESIGN)
	cd $(SINGLE_SRC) && python3 model/test_model.py

single-equiv: single-synth $(single_results)/6_final.def
	$(MAKE) equiv SYNTH_DIR=$(SINGLE_SYNTH_DIR) RTL="$(SINGLE_RTL)" NUM_ENGINES=1 EQUIV_DIR=single/equiv \
	    EQUIV_NETLIST=$(single_results)/6_final.v EQUIV_SCAN=1

# The project's own checks on the derivative's layout. The simulator gets the
# engine count as a define, for the RTL and for the bench.
SINGLE_CHECK_DEFINES := $(addprefix +define+,$(SINGLE_DEFINES))

.PHONY: single-checks single-bench-bad

single-checks: $(SINGLE_DESIGN)
	$(MAKE) -k $(filter-out check-floorplan,$(SIGNOFF_OWN_CHECKS)) single-check-floorplan \
	    CHECK_RESULTS=$(single_results) CHECKS_RESULTS=$(single_results) \
	    CHECKS_DIR=$(BUILD)/single/checks FINAL_NETLIST=$(single_results)/6_final.v \
	    FOUR_STATE_RTL="$(SINGLE_RTL)" FOUR_STATE_DESIGN=$(SINGLE_DESIGN) \
	    POWER_BENCH=$(SINGLE_SRC)/tb/meander_tb.sv CHECK_DEFINES="$(SINGLE_CHECK_DEFINES)"

# The derivative's late_change run must fail on revision 1's RTL at one
# engine, whose compare takes a floor written in mid-sub-sweep at once
single-bench-bad: $(SINGLE_DESIGN)
	! $(MAKE) --no-print-directory four-state-bench BENCH_DIR=$(BUILD)/single/bench_bad \
	    FOUR_STATE_RTL="$(ECO_RTL)" FOUR_STATE_BENCH=$(SINGLE_SRC)/tb/meander_tb.sv \
	    FOUR_STATE_DESIGN=$(SINGLE_DESIGN) CHECK_DEFINES="$(SINGLE_CHECK_DEFINES)" bench_runs=late_change
	grep -q 'copied at its bin-0 edge' $(BUILD)/single/bench_bad/late_change.log

# Unit testbenches
UNIT_BENCHES := $(notdir $(basename $(wildcard tests/units/*_tb.sv)))
UNIT_DIR := $(BUILD)/units
unit_models = $(wildcard $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_*_core_behavioral_bm_bist*.v) \
              $(foreach macro,$(SRAM_MACROS),$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/$(macro).v) \
              $(wildcard tests/models/*.sv)

.PHONY: units $(addprefix unit-,$(UNIT_BENCHES))

units: $(addprefix unit-,$(UNIT_BENCHES))

$(addprefix unit-,$(UNIT_BENCHES)): unit-%:
	mkdir -p $(UNIT_DIR)
	verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style +define+FUNCTIONAL \
	    --timescale 1ns/1ps --top-module $* -Mdir $(UNIT_DIR)/$* -o $* \
	    $(unit_models) $(RTL) tests/units/$*.sv >$(UNIT_DIR)/$*.build.log 2>&1
	$(UNIT_DIR)/$*/$* | tee $(UNIT_DIR)/$*.log
	! grep -q 'FAIL' $(UNIT_DIR)/$*.log

include scripts/handoff.mk
