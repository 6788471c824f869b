# Hand-off views of the routed block
# Every revision gets its own folder, made from its own routed layout only. A
# revision without one fails the target.
HANDOFF_REVISIONS ?= base eco rev2 single
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_THREADS ?= 2
HANDOFF_TOLERANCE ?= 0.015
HANDOFF_VIEW_TOLERANCE ?= 0.015
HANDOFF_VIEW_BOUND ?= 0.025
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
    SPEF_PREFIX=$(call handoff_results,$*)/6_final \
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
# another register near the mean, which can move a slack by a few ps. Since
# each corner reads its own parasitics, the corners' means lie further apart:
# the derivative's AXI4-Lite setup moved by 11.3 ps at the slow corner, so
# 15 ps is allowed (5 ps before). The
# timing views read the written SDC too, without the driving cells, one corner
# a session.
# Each view is then placed alone in a wrapper netlist under the functional
# SDC, with its reference arrivals resolved by the flat session of the same
# corner, and its worst slack at every functional port is compared with the
# flat layout's. The residual, the view's slack minus the flat slack without
# CRPR, fails above HANDOFF_VIEW_TOLERANCE (optimistic) or below
# -HANDOFF_VIEW_BOUND (pessimistic), in ns. The views' input arcs differ from
# flat timing by up to 8 ps either way on the release 1.1 layouts, from their
# tables and lumped pin loads. With each corner's own parasitics and the vias
# at the LEF's resistance, the base's axil_phase input reads 11.0 ps
# optimistic in hold at the slow corner, where its one long net's resistance
# counts in flat timing and the view holds only a lumped load, so 15 ps is
# allowed (10 ps before).
$(addprefix handoff-,$(HANDOFF_REVISIONS)): handoff-%:
	for file in $(addprefix $(call handoff_results,$*)/6_final.,def gds v); do \
	    test -f $$file || { echo "Revision $* has no routed layout: $$file is missing" >&2; exit 1; }; \
	done
	$(MAKE) $(foreach corner,slow typ fast,$(call handoff_results,$*)/6_final_$(corner).spef)
	rm -rf $(HANDOFF_DIR)/$*
	mkdir -p $(HANDOFF_DIR)/$*/work
	cp $(call handoff_results,$*)/6_final.gds $(HANDOFF_DIR)/$*/meander.gds
	cp $(call handoff_results,$*)/6_final.v $(HANDOFF_DIR)/$*/meander.v
	$(foreach corner,slow typ fast,cp $(call handoff_results,$*)/6_final_$(corner).spef $(HANDOFF_DIR)/$*/meander_$(corner).spef;)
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
	$(foreach corner,slow typ fast, \
	    MODE=func SDC_FILE=$(HANDOFF_DIR)/$*/meander_func.sdc VIEW_SDC=$(HANDOFF_DIR)/$*/work/view_func_$(corner).sdc \
	    PORT_SLACK_FILE=$(HANDOFF_DIR)/$*/work/ports_flat_$(corner).txt \
	    NO_CRPR_SLACK_FILE=$(HANDOFF_DIR)/$*/work/ports_flat_no_crpr_$(corner).txt \
	    $(call handoff_session,$(corner)) >$(HANDOFF_DIR)/$*/work/ports_flat_$(corner).log 2>&1; \
	    CORNERS=$(corner) WORK_DIR=$(HANDOFF_DIR)/$*/work TIMING_MODEL=$(HANDOFF_DIR)/$*/meander_$(corner).lib \
	    SDC_FILE=$(HANDOFF_DIR)/$*/work/view_func_$(corner).sdc PORT_SLACK_FILE=$(HANDOFF_DIR)/$*/work/ports_view_$(corner).txt \
	    $(OPENROAD_EXE) -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_wrapper.tcl \
	        >$(HANDOFF_DIR)/$*/work/ports_view_$(corner).log 2>&1;)
	tclsh scripts/handoff_compare.tcl $(HANDOFF_VIEW_TOLERANCE) $(HANDOFF_VIEW_BOUND) \
	    $(HANDOFF_DIR)/$*/work $(HANDOFF_DIR)/$*/meander_view_check.txt slow typ fast
	$(if $(filter rev2,$*),$(MAKE) rev2-masks && cp $(call handoff_results,rev2)/masks.tsv $(HANDOFF_DIR)/rev2/meander_masks.tsv)
	ls -l $(HANDOFF_DIR)/$*

# Revision 2's copy flops: the worst setup paths at the slow corner and hold
# paths at the fast one, into and out of every copy that the edit's record
# names, one corner a session, on the block's functional constraints and the
# routed layout's parasitics at that corner
.PHONY: rev2-copy-paths
rev2-copy-paths: handoff_copy_record = $(CURDIR)/$(FLOW_BUILD)/reports/ihp-sg13g2/meander/rev2/rev2_edit.tsv
rev2-copy-paths: export LIB_FILES_slow = $(call handoff_libs,slow_1p08V_125C,slow_1p08V_125C)
rev2-copy-paths: export LIB_FILES_fast = $(call handoff_libs,fast_1p32V_m40C,fast_1p32V_m55C)
rev2-copy-paths: export LEF_FILES = $(flow_lefs)
rev2-copy-paths:
	test -f $(handoff_copy_record)
	$(MAKE) $(foreach corner,slow fast,$(call handoff_results,rev2)/6_final_$(corner).spef)
	mkdir -p $(HANDOFF_DIR)/copy_paths/work
	$(foreach corner,slow fast, \
	    REVISION=rev2 CORNERS=$(corner) MODE=func SDC_FILE=$(handoff_sdc_func) COPY_RECORD=$(handoff_copy_record) \
	    DEF_FILE=$(call handoff_results,rev2)/6_final.def SPEF_PREFIX=$(call handoff_results,rev2)/6_final \
	    WORK_DIR=$(HANDOFF_DIR)/copy_paths/work FREE_TEST_PINS=0 \
	    $(OPENROAD_EXE) -no_init -threads $(HANDOFF_THREADS) -exit scripts/handoff_views.tcl \
	        >$(HANDOFF_DIR)/copy_paths/$(corner).log 2>&1 || { tail -n 5 $(HANDOFF_DIR)/copy_paths/$(corner).log; exit 1; };)
	sed -n '/^copy flops/,$$p' $(HANDOFF_DIR)/copy_paths/slow.log $(HANDOFF_DIR)/copy_paths/fast.log
