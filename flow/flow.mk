# Layout flow from the synthesized netlist to GDS

FLOW_BUILD ?= build/flow
FLOW_NETLIST ?= build/synth/meander.v
FLOW_SDC ?= constraints/meander.sdc
FLOW_THREADS ?= 4
OPENROAD_EXE ?= $(shell command -v openroad)
OPENROAD ?= openroad

flow_results = $(CURDIR)/$(FLOW_BUILD)/results/ihp-sg13g2/meander/base
flow_platform = $(FLOW_HOME)/platforms/ihp-sg13g2
flow_srams = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
flow_lefs = $(flow_platform)/lef/sg13g2_tech.lef $(flow_platform)/lef/sg13g2_stdcell.lef \
            $(wildcard $(flow_srams)/RM_IHPSG13_1P_256x16_c2_bm_bist.lef \
                       $(flow_srams)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef \
                       $(flow_srams)/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
                       $(flow_srams)/RM_IHPSG13_1P_512x64_c2_bm_bist.lef)
flow_slow_libs = $(flow_platform)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                 $(patsubst $(flow_srams)/%.lef,$(dir $(flow_srams))lib/%_slow_1p08V_125C.lib, \
                            $(filter $(flow_srams)/%,$(flow_lefs)))

# The netlist comes from our own synthesis, so the flow must never rebuild
# its synthesis results. Make is told they are up to date, and a new netlist,
# constraint or flow script clears the results by hand instead.
flow_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
    FLOW_NETLIST=$(abspath $(FLOW_NETLIST)) \
    FLOW_SDC=$(abspath $(FLOW_SDC)) \
    NUM_CORES=$(FLOW_THREADS) \
    OPENROAD_EXE=$(OPENROAD_EXE) \
    $(FLOW_TOOL_SETTINGS) \
    -o $(flow_results)/1_2_yosys.v \
    -o $(flow_results)/1_2_yosys.sdc

# Only the base's own variant is cleared, because the derivative's may be
# building beside it. The edits of the base clear their variants themselves.
base_flow = $(FLOW_BUILD)/%s/ihp-sg13g2/meander/base

$(flow_results)/1_2_yosys.v: $(FLOW_NETLIST) $(FLOW_SDC) flow/config.mk $(wildcard flow/*.tcl) tools/tools.mk
	rm -rf $(foreach kind,results logs reports objects,$(subst %s,$(kind),$(base_flow)))
	mkdir -p $(flow_results)
	cp $(FLOW_NETLIST) $@
	cp $(FLOW_SDC) $(flow_results)/1_2_yosys.sdc

# Continuous integration takes the design through detailed routing and the
# final report, checks the floorplan, runs the early sign-off checks on the
# placed layout and proves the final netlist equal to the RTL
FLOW_CI_TARGET ?= layout check-floorplan
FINAL_NETLIST ?= $(flow_results)/6_final.v
EARLY_INPUT ?= $(flow_results)/3_place.def

.PHONY: floorplan place cts route final gds layout check-floorplan check-floorplan-bad \
    check-clock-tree check-clock-tree-bad floorplan-image layout-image rev2-image

floorplan: $(flow_results)/1_2_yosys.v
	$(flow_make) floorplan

place: floorplan
	$(flow_make) place

cts: place
	$(flow_make) cts

route: cts
	$(flow_make) route

final: route
	$(flow_make) $(flow_results)/6_final.def $(flow_results)/6_final.sdc

gds: final
	$(flow_make) gds

layout: gds

# The open viewer and the check read DEF, not the flow's database
$(flow_results)/%.def: $(flow_results)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl

# The checks read the base layout and settings unless CHECK_RESULTS and
# CHECK_FLOW_CONFIG name others
CHECK_RESULTS ?= $(flow_results)
CHECK_FLOW_CONFIG ?= flow/config.mk
FLOORPLAN_DEFS ?= $(CHECK_RESULTS)/2_floorplan.def $(CHECK_RESULTS)/3_place.def

check-floorplan: $(FLOORPLAN_DEFS)
	for def in $^; do \
	    DEF_FILE=$$def \
	    SCAN_CHAINS_FILE=$(CHECK_RESULTS)/scan_chains.tsv \
	    FLOW_CONFIG="$(CHECK_FLOW_CONFIG)" \
	    LEF_FILES="$(flow_lefs)" \
	    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl || exit 1; \
	done

# The check must fail on a layout with the unwrap store turned to R90, and
# on one in which revision bit 3's gate has moved to bit 2's tie
floorplan_check = DEF_FILE=$(1) \
    SCAN_CHAINS_FILE=$(flow_results)/scan_chains.tsv \
    FLOW_CONFIG=flow/config.mk \
    LEF_FILES="$(flow_lefs)" \
    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-floorplan-bad: $(flow_results)/3_place.def
	python3 tests/cases/floorplan_bad/rotate_macro.py $< $(FLOW_BUILD)/floorplan_bad.def u_unwrap.u_store.u_macro
	! $(call floorplan_check,$(FLOW_BUILD)/floorplan_bad.def)
	python3 tests/cases/floorplan_bad/share_revision_tie.py $< $(FLOW_BUILD)/revision_bad.def 3 2
	! $(call floorplan_check,$(FLOW_BUILD)/revision_bad.def) | tee $(FLOW_BUILD)/revision_bad.log
	grep -q '^FAIL revision bit 3' $(FLOW_BUILD)/revision_bad.log

# Parasitics of a routed layout at each corner, for the project's own
# timing reports: extracted from the DEF with the technology LEF's via
# resistances and scaled as sign-off scales them (scripts/extract_corners.tcl).
# The flow's own SPEF is nominal, read at every corner, and its vias take the
# platform's lower values, so its slack was kinder than sign-off's.
%/6_final_slow.spef %/6_final_typ.spef %/6_final_fast.spef: %/6_final.def scripts/extract_corners.tcl
	LEF_FILES="$(flow_lefs)" DEF_FILE=$< RCX_RULES=$(flow_platform)/rcx_patterns.rules SPEF_PREFIX=$*/6_final \
	    $(OPENROAD_EXE) -no_init -exit scripts/extract_corners.tcl >$*/6_final_corners.log 2>&1 \
	    || { tail -n 5 $*/6_final_corners.log; exit 1; }

# Insertion delay and skew of core_clk at the slow corner, on the final
# layout with its parasitics at that corner (CLOCK_TREE_STAGE=4_cts takes
# the tree before routing, on placement estimates)
CLOCK_TREE_STAGE ?= 6_final
clock_tree_spef = $(if $(filter 6_final,$(CLOCK_TREE_STAGE)),$(CHECK_RESULTS)/6_final_slow.spef)

check-clock-tree: $(CHECK_RESULTS)/$(CLOCK_TREE_STAGE).def $(clock_tree_spef)
	DEF_FILE=$< \
	    SDC_FILE=$(CHECK_RESULTS)/$(CLOCK_TREE_STAGE).sdc \
	    SPEF_FILE=$(clock_tree_spef) \
	    RC_FILE=$(flow_platform)/setRC.tcl \
	    LEF_FILES="$(flow_lefs)" \
	    LIB_FILES="$(flow_slow_libs)" \
	    $(OPENROAD) -no_init -exit scripts/clock_tree_report.tcl

# The check must fail on a skew limit of 10 ps
check-clock-tree-bad: $(CHECK_RESULTS)/$(CLOCK_TREE_STAGE).def
	! SKEW_LIMIT=0.01 $(MAKE) --no-print-directory check-clock-tree

# The floorplan picture: macros and halos, cells, spare cells (grid red,
# sites orange) and revision ties (green), from the placed layout
floorplan-image: $(flow_results)/3_place.def
	DEF_FILE=$< SVG_FILE=$(FLOW_BUILD)/meander_place.svg LEF_FILES="$(flow_lefs)" \
	    $(OPENROAD) -no_init -exit scripts/floorplan_svg.tcl
	convert $(FLOW_BUILD)/meander_place.svg -resize 900x -colors 64 runs/floorplan.png

# The README's picture of the routed layout
layout-image: $(flow_results)/6_final.def
	printf '%s\n' \
	    'foreach lef {$(flow_lefs)} { read_lef $$lef }' \
	    'read_def $<' \
	    'save_image -width 900 $(CURDIR)/$(FLOW_BUILD)/meander_final.png' \
	    >$(FLOW_BUILD)/final_image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(FLOW_BUILD)/final_image.tcl
	convert $(FLOW_BUILD)/meander_final.png -resize 700x -colors 128 runs/layout.png

# Late change
# The edit runs on a copy of the routed base database, as a flow variant of
# its own, and the flow's final report and GDS stages finish it. The scan
# chains are the base layout's, because the edit adds no flop.
eco_flow = $(FLOW_BUILD)/%s/ihp-sg13g2/meander/eco
eco_results = $(CURDIR)/$(FLOW_BUILD)/results/ihp-sg13g2/meander/eco
eco_make = $(flow_make) FLOW_VARIANT=eco

.PHONY: eco-edit eco-layout

$(eco_results)/6_1_fill.odb: $(flow_results)/6_final.odb $(flow_results)/6_final.sdc flow/eco.tcl
	rm -rf $(foreach kind,results logs reports objects,$(subst %s,$(kind),$(eco_flow)))
	mkdir -p $(eco_results)
	cp $(flow_results)/6_final.odb $(eco_results)/6_0_base.odb
	cp $(flow_results)/6_final.sdc $(eco_results)/6_0_base.sdc
	cp $(flow_results)/6_final.sdc $(eco_results)/5_route.sdc
	cp $(flow_results)/6_final.sdc $(eco_results)/6_1_fill.sdc
	cp $(flow_results)/scan_chains.tsv $(eco_results)/scan_chains.tsv
	$(eco_make) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	test -f $@

eco-edit: $(eco_results)/6_1_fill.odb

$(eco_results)/6_final.def: $(eco_results)/6_1_fill.odb
	$(eco_make) do-6_final.sdc do-6_report

$(eco_results)/6_final.gds: $(eco_results)/6_final.def
	$(eco_make) do-gds

eco-layout: $(eco_results)/6_final.gds

# Revision 2
# A metal-only edit of revision 1's routed database, as a flow variant of
# its own. It keeps revision 1's fill, so the flow's fill stage is skipped
# and the final report and GDS stages finish it.
rev2_flow = $(FLOW_BUILD)/%s/ihp-sg13g2/meander/rev2
rev2_results = $(CURDIR)/$(FLOW_BUILD)/results/ihp-sg13g2/meander/rev2
rev2_make = $(flow_make) FLOW_VARIANT=rev2

.PHONY: rev2-edit rev2-layout

# Revision 1's base layers against the digest of release 1.1's commit. Release
# 1.3 changed the RTL that every revision shares, so only the layouts of commits
# up to 4d3f0e6 match it, and neither the build nor CI runs it.
rev1_base_stamp = $(CURDIR)/$(FLOW_BUILD)/rev1_base.ok

.PHONY: rev1-base-check rev1-base-check-bad rev2-masks rev2-masks-bad

$(rev1_base_stamp): $(eco_results)/6_final.gds $(eco_results)/6_final.def flow/rev1_base.digest scripts/base_layers.py
	rm -f $@
	python3 scripts/base_layers.py check flow/rev1_base.digest $(eco_results)/6_final.gds $(eco_results)/6_final.def \
	    | tee $(FLOW_BUILD)/rev1_base.log
	touch $@

rev1-base-check: $(rev1_base_stamp)

# The check must fail on a revision 1 whose first filler cell moved by a site
rev1-base-check-bad: $(eco_results)/6_final.gds $(eco_results)/6_final.def
	python3 tests/cases/base_bad/move_filler.py $(eco_results)/6_final.def $(FLOW_BUILD)/rev1_base_bad.def
	! python3 scripts/base_layers.py check flow/rev1_base.digest $(eco_results)/6_final.gds \
	    $(FLOW_BUILD)/rev1_base_bad.def >$(FLOW_BUILD)/rev1_base_bad.log
	grep -q '^BASE LAYERS FAIL' $(FLOW_BUILD)/rev1_base_bad.log

# Mask list of revision 2 against revision 1, by GDS layer
rev2-masks: $(rev2_results)/6_final.gds $(eco_results)/6_final.gds
	python3 scripts/base_layers.py masks $(eco_results)/6_final.gds $(rev2_results)/6_final.gds \
	    | tee $(rev2_results)/masks.tsv

# The mask list must fail on a revision 2 with one more Activ box
rev2-masks-bad: $(rev2_results)/6_final.gds $(eco_results)/6_final.gds
	python3 tests/cases/masks_bad/add_shape.py $(rev2_results)/6_final.gds $(FLOW_BUILD)/rev2_masks_bad.gds
	! python3 scripts/base_layers.py masks $(eco_results)/6_final.gds $(FLOW_BUILD)/rev2_masks_bad.gds \
	    >$(FLOW_BUILD)/rev2_masks_bad.log
	grep -q '^MASKS FAIL' $(FLOW_BUILD)/rev2_masks_bad.log

$(rev2_results)/6_1_fill.odb: $(eco_results)/6_final.odb $(eco_results)/6_final.sdc flow/rev2.tcl
	rm -rf $(foreach kind,results logs reports objects,$(subst %s,$(kind),$(rev2_flow)))
	mkdir -p $(rev2_results)
	cp $(eco_results)/6_final.odb $(rev2_results)/6_0_rev1.odb
	cp $(eco_results)/6_final.sdc $(rev2_results)/6_0_rev1.sdc
	cp $(eco_results)/6_final.sdc $(rev2_results)/5_route.sdc
	cp $(eco_results)/6_final.sdc $(rev2_results)/6_1_fill.sdc
	cp $(eco_results)/scan_chains.tsv $(rev2_results)/scan_chains.tsv
	$(rev2_make) run RUN_SCRIPT=$(CURDIR)/flow/rev2.tcl RUN_LOG_NAME_STEM=6_0_rev2
	test -f $@

rev2-edit: $(rev2_results)/6_1_fill.odb

$(rev2_results)/6_final.def: $(rev2_results)/6_1_fill.odb
	$(rev2_make) do-6_final.sdc do-6_report

$(rev2_results)/6_final.gds: $(rev2_results)/6_final.def
	$(rev2_make) do-gds

rev2-layout: $(rev2_results)/6_final.gds

# Revision 2's edit: the spares that it used in purple over the others
rev2-image: $(rev2_results)/6_final.def
	DEF_FILE=$< SVG_FILE=$(FLOW_BUILD)/meander_rev2.svg LEF_FILES="$(flow_lefs)" \
	    USED_FILE=$(FLOW_BUILD)/reports/ihp-sg13g2/meander/rev2/rev2_edit.tsv \
	    $(OPENROAD) -no_init -exit scripts/floorplan_svg.tcl
	convert $(FLOW_BUILD)/meander_rev2.svg -resize 900x -colors 64 runs/rev2_edit.png

# Free spares of revision 1's layout, by phase unit, clock branch and distance
# (the count of doc/floorplan.rst), then those of revision 2's layout with
# each copy flop that its edit record names
.PHONY: rev2-spares
rev2-spares: $(eco_results)/6_final.def $(rev2_results)/6_final.def
	DEF_FILE=$(eco_results)/6_final.def LEF_FILES="$(flow_lefs)" \
	    $(OPENROAD_EXE) -no_init -exit scripts/spare_count.tcl >$(FLOW_BUILD)/rev1_spares.txt
	DEF_FILE=$(rev2_results)/6_final.def LEF_FILES="$(flow_lefs)" \
	    EDIT_RECORD=$(FLOW_BUILD)/reports/ihp-sg13g2/meander/rev2/rev2_edit.tsv \
	    $(OPENROAD_EXE) -no_init -exit scripts/spare_count.tcl >$(FLOW_BUILD)/rev2_spares.txt
	cat $(FLOW_BUILD)/rev1_spares.txt $(FLOW_BUILD)/rev2_spares.txt

# Single-engine derivative
# A flow variant of its own, from its own netlist, with the base's settings
# but for the outline, the pins and the macro rows (flow/single/)
SINGLE_NETLIST ?= build/single/synth/meander.v
single_flow = $(FLOW_BUILD)/%s/ihp-sg13g2/meander/single
single_results = $(CURDIR)/$(FLOW_BUILD)/results/ihp-sg13g2/meander/single
single_make = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/single/config.mk \
    WORK_HOME=$(CURDIR)/$(FLOW_BUILD) \
    FLOW_VARIANT=single \
    FLOW_NETLIST=$(abspath $(SINGLE_NETLIST)) \
    FLOW_SDC=$(abspath $(FLOW_SDC)) \
    NUM_CORES=$(FLOW_THREADS) \
    OPENROAD_EXE=$(OPENROAD_EXE) \
    $(FLOW_TOOL_SETTINGS) \
    -o $(single_results)/1_2_yosys.v \
    -o $(single_results)/1_2_yosys.sdc

.PHONY: single-floorplan single-place single-cts single-route single-final single-layout single-density \
    single-check-floorplan single-check-floorplan-bad single-floorplan-image single-layout-image

$(single_results)/1_2_yosys.v: $(SINGLE_NETLIST) $(FLOW_SDC) flow/config.mk $(wildcard flow/*.tcl flow/single/*) \
        tools/tools.mk
	rm -rf $(foreach kind,results logs reports objects,$(subst %s,$(kind),$(single_flow)))
	mkdir -p $(single_results)
	cp $(SINGLE_NETLIST) $@
	cp $(FLOW_SDC) $(single_results)/1_2_yosys.sdc

single-floorplan: $(single_results)/1_2_yosys.v
	$(single_make) floorplan

single-place: single-floorplan
	$(single_make) place

single-cts: single-place
	$(single_make) cts

single-route: single-cts
	$(single_make) route

single-final: single-route
	$(single_make) $(single_results)/6_final.def $(single_results)/6_final.sdc

single-layout: single-final
	$(single_make) gds

$(single_results)/%.def: $(single_results)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(OPENROAD_EXE) -no_init -exit $(FLOW_HOME)/scripts/write_def.tcl

# Density of each unit's region, the channels and both halves, on the
# derivative's placed layout
single-density: $(single_results)/3_place.def
	DEF_FILE=$< LEF_FILES="$(flow_lefs)" $(OPENROAD) -no_init -exit scripts/density_report.tcl

single-floorplan-image: $(single_results)/3_place.def
	DEF_FILE=$< SVG_FILE=$(FLOW_BUILD)/meander_single_place.svg LEF_FILES="$(flow_lefs)" \
	    $(OPENROAD) -no_init -exit scripts/floorplan_svg.tcl
	convert $(FLOW_BUILD)/meander_single_place.svg -resize 900x -colors 64 runs/single_floorplan.png

single-layout-image: $(single_results)/6_final.def
	printf '%s\n' \
	    'foreach lef {$(flow_lefs)} { read_lef $$lef }' \
	    'read_def $<' \
	    'save_image -width 900 $(CURDIR)/$(FLOW_BUILD)/meander_single_final.png' \
	    >$(FLOW_BUILD)/single_final_image.tcl
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit $(FLOW_BUILD)/single_final_image.tcl
	convert $(FLOW_BUILD)/meander_single_final.png -resize 700x -colors 128 runs/single_layout.png

# The derivative's floorplan check, on its own settings and layout
single_floorplan_check = DEF_FILE=$(1) \
    SCAN_CHAINS_FILE=$(single_results)/scan_chains.tsv \
    FLOW_CONFIG="flow/config.mk flow/single/config.mk" \
    LEF_FILES="$(flow_lefs)" \
    $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

# The pins are placed after the first placement, so the pin table is held
# on the placed layout alone.
single-check-floorplan: $(single_results)/2_floorplan.def $(single_results)/3_place.def
	PIN_TABLE_SKIP=1 $(call single_floorplan_check,$(single_results)/2_floorplan.def)
	$(call single_floorplan_check,$(single_results)/3_place.def)

# The tables of pins, macro places and straps that the derivative's floorplan
# check holds it to, written from its layout. Run only to fix a new floorplan.
.PHONY: single-places
single-places: $(single_results)/3_place.def $(single_results)/6_final.def
	DEF_FILE=$(single_results)/3_place.def FOOTPRINT_FILE=flow/single/pin_footprint.tsv \
	    FOOTPRINT_SOURCE="the derivative's placed layout" LEF_FILES="$(flow_lefs)" \
	    $(OPENROAD) -no_init -exit scripts/pin_footprint.tcl
	DEF_FILE=$(single_results)/6_final.def PLACES_FILE=flow/single/macro_places.tsv \
	    PLACES_SOURCE="the derivative's routed layout" LEF_FILES="$(flow_lefs)" \
	    $(OPENROAD) -no_init -exit scripts/macro_places.tcl

# The check must fail on a derivative whose third delay line is turned a
# quarter, for its orientation and against the table of places, and on one
# whose adc_clk pin has moved by two tracks
single-check-floorplan-bad: $(single_results)/3_place.def
	python3 tests/cases/floorplan_bad/rotate_macro.py $< $(FLOW_BUILD)/single_floorplan_bad.def \
	    u_engine0.u_fft.u_delay64.u_macro
	! $(call single_floorplan_check,$(FLOW_BUILD)/single_floorplan_bad.def) | tee $(FLOW_BUILD)/single_floorplan_bad.log
	grep -q '^FAIL u_engine0.u_fft.u_delay64.u_macro is R[0-9]*, not R0 or MX' $(FLOW_BUILD)/single_floorplan_bad.log
	grep -q '^FAIL not in the layout as listed: macro u_engine0.u_fft.u_delay64.u_macro ' \
	    $(FLOW_BUILD)/single_floorplan_bad.log
	python3 tests/cases/floorplan_bad/move_pin.py $< $(FLOW_BUILD)/single_pin_bad.def adc_clk
	! $(call single_floorplan_check,$(FLOW_BUILD)/single_pin_bad.def) | tee $(FLOW_BUILD)/single_pin_bad.log
	grep -q '^FAIL pin adc_clk is at ' $(FLOW_BUILD)/single_pin_bad.log

# Release 1.2
# The three released layouts are compared with digests of every component
# and GDS layer, taken from a rebuild of release 1.2's commit, side by side.
# Release 1.3 changed the shared RTL, so only the layouts of commits up to
# 4d3f0e6 equal these digests, and neither the build nor CI runs them.
RELEASE_DIR := $(FLOW_BUILD)/release_1_2
release_layouts = base:$(flow_results) eco:$(eco_results) rev2:$(rev2_results)

.PHONY: release-digests release-digests-check release-digests-bad

release-digests: $(flow_results)/6_final.gds $(flow_results)/6_final.def $(eco_results)/6_final.gds \
        $(eco_results)/6_final.def $(rev2_results)/6_final.gds $(rev2_results)/6_final.def
	mkdir -p $(RELEASE_DIR)
	rm -f $(RELEASE_DIR)/differ
	touch $(RELEASE_DIR)/differ
	for layout in $(release_layouts); do \
	    name=$${layout%%:*}; \
	    results=$${layout#*:}; \
	    python3 scripts/base_layers.py check-all flow/release_1_2/$$name.digest \
	        $$results/6_final.gds $$results/6_final.def >$(RELEASE_DIR)/$$name.log 2>&1 & \
	    eval "pid_$$name=$$!"; \
	done; \
	for layout in $(release_layouts); do \
	    name=$${layout%%:*}; \
	    if wait $$(eval echo \$$pid_$$name); then \
	        echo "release 1.2 $$name layout: equal to its digest"; \
	    else \
	        echo "release 1.2 $$name layout: DIFFERS from its digest, see $(RELEASE_DIR)/$$name.log"; \
	        echo $$name >>$(RELEASE_DIR)/differ; \
	    fi; \
	done

# Fails unless all three layouts equal their digests
release-digests-check: release-digests
	test ! -s $(RELEASE_DIR)/differ

# The comparison must fail on a base layout whose first filler cell moved by a site
release-digests-bad: $(flow_results)/6_final.gds $(flow_results)/6_final.def
	python3 tests/cases/base_bad/move_filler.py $(flow_results)/6_final.def $(FLOW_BUILD)/release_base_bad.def
	! python3 scripts/base_layers.py check-all flow/release_1_2/base.digest $(flow_results)/6_final.gds \
	    $(FLOW_BUILD)/release_base_bad.def >$(FLOW_BUILD)/release_base_bad.log
	grep -q '^LAYOUT FAIL' $(FLOW_BUILD)/release_base_bad.log
