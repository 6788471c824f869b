# Project checks beyond sign-off: scan shift, four-state reset and idle power

CHECKS_DIR ?= $(BUILD)/checks
CHECKS_RESULTS ?= $(BUILD)/flow/results/ihp-sg13g2/meander/base
CHAINS ?= $(CHECKS_RESULTS)/scan_chains.tsv
POWER_LIMIT_PCT ?= 15

# Defines for the simulator, such as the derivative's engine count, go at
# the head of each file list
CHECK_DEFINES ?=

# Kit models and Liberty
check_kit = $(PDK_ROOT)/ihp-sg13g2/libs.ref
check_srams = RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
check_models = $(check_kit)/sg13g2_stdcell/verilog/sg13g2_udp.v \
               $(check_kit)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
               $(foreach sram,$(check_srams),$(check_kit)/sg13g2_sram/verilog/$(sram).v) \
               $(check_kit)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(check_kit)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
check_typical_libs = $(check_kit)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                     $(foreach sram,$(check_srams),$(check_kit)/sg13g2_sram/lib/$(sram)_typ_1p20V_25C.lib)

.PHONY: scan-shift scan-shift-bad four-state four-state-bad four-state-bench four-state-bench-bad \
        idle-power idle-power-activity idle-power-bad

# Scan shift through every chain, on the final netlist unless NETLIST is given
SCAN_DIR ?= $(CHECKS_DIR)/scan

scan-shift: NETLIST ?= $(CHECKS_RESULTS)/6_final.v
scan-shift:
	mkdir -p $(SCAN_DIR)
	python3 scripts/scan_shift.py --netlist $(NETLIST) --chains $(CHAINS) --output $(SCAN_DIR)/lengths.f
	printf '%s\n' $(check_models) $(NETLIST) tests/scan/scan_shift_tb.sv >$(SCAN_DIR)/files.f
	cat $(SCAN_DIR)/lengths.f >>$(SCAN_DIR)/files.f
	$(call check_sim_netlist,$(SCAN_DIR)/files.f,scan_shift_tb) 2>&1 | tee $(SCAN_DIR)/scan_shift.log
	grep -q '^SCAN PASS' $(SCAN_DIR)/scan_shift.log

# The check must fail when two flops of chain 5 take each other's scan input
scan-shift-bad: NETLIST ?= $(CHECKS_RESULTS)/6_final.v
scan-shift-bad:
	mkdir -p $(CHECKS_DIR)/scan_bad
	python3 tests/cases/scan_bad/swap_scan_inputs.py $(NETLIST) $(CHECKS_DIR)/scan_bad/netlist.v $(CHAINS) 5 100 300
	! $(MAKE) --no-print-directory scan-shift NETLIST=$(CHECKS_DIR)/scan_bad/netlist.v SCAN_DIR=$(CHECKS_DIR)/scan_bad
	grep -q '^SCAN FAIL' $(CHECKS_DIR)/scan_bad/scan_shift.log

# Four-state reset, on the RTL unless NETLIST is given
FOUR_STATE_DIR ?= $(CHECKS_DIR)/four_state
FOUR_STATE_RTL ?= $(RTL)
four_state_sim = $(if $(NETLIST),check_sim_netlist,check_sim)

four-state:
	mkdir -p $(FOUR_STATE_DIR)
	printf '%s\n' $(CHECK_DEFINES) $(check_models) $(or $(NETLIST),$(FOUR_STATE_RTL)) tests/four_state/reset_tb.sv \
	    >$(FOUR_STATE_DIR)/files.f
	$(call $(four_state_sim),$(FOUR_STATE_DIR)/files.f,reset_tb) 2>&1 | tee $(FOUR_STATE_DIR)/reset.log
	grep -q '^FOUR-STATE PASS' $(FOUR_STATE_DIR)/reset.log

# The check must fail on RTL whose write response valid has lost its reset
four-state-bad:
	mkdir -p $(CHECKS_DIR)/four_state_bad
	python3 tests/cases/four_state_bad/drop_reset.py rtl/registers.sv \
	    $(CHECKS_DIR)/four_state_bad/registers.sv s_axil_bvalid
	! $(MAKE) --no-print-directory four-state NETLIST= FOUR_STATE_DIR=$(CHECKS_DIR)/four_state_bad \
	    FOUR_STATE_RTL="$(filter-out rtl/registers.sv,$(RTL)) $(CHECKS_DIR)/four_state_bad/registers.sv"
	grep -q '^FOUR-STATE FAIL' $(CHECKS_DIR)/four_state_bad/reset.log

# Top-level testbench in four states with assertions, one run after another
# The runs start in a folder that links tests/ and the build folder, because
# the base bench reads tests/cases/ and the revision 1 copy reads
# build/eco/src/tests/cases/ from where it starts. A run that prints BENCH FAIL
# still exits with 0, so the verdict line is checked too.
BENCH_DIR ?= $(CHECKS_DIR)/four_state_bench
FOUR_STATE_BENCH ?= $(POWER_BENCH)
FOUR_STATE_DESIGN ?= design.json
bench_runs = $(shell python3 -c 'import json, sys; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(FOUR_STATE_DESIGN))

four-state-bench:
	test -n "$(strip $(bench_runs))" || { echo 'FOUR-STATE BENCH FAIL: no runs in $(FOUR_STATE_DESIGN)'; exit 1; }
	mkdir -p $(BENCH_DIR)/start
	ln -sfn $(abspath $(BUILD)) $(BENCH_DIR)/start/build
	ln -sfn $(CURDIR)/tests $(BENCH_DIR)/start/tests
	printf '%s\n' $(CHECK_DEFINES) $(check_models) $(abspath $(FOUR_STATE_RTL) $(FOUR_STATE_BENCH)) >$(BENCH_DIR)/files.f
	for run in $(bench_runs); do \
	    status=0; \
	    (cd $(BENCH_DIR)/start && \
	        $(call check_sim,$(abspath $(BENCH_DIR))/files.f,meander_tb) +test=$$run) \
	        >$(BENCH_DIR)/$$run.log 2>&1 || status=$$?; \
	    if [ $$status = 0 ] && grep -q '^BENCH PASS' $(BENCH_DIR)/$$run.log && \
	        ! grep -q 'assertion failed' $(BENCH_DIR)/$$run.log; then \
	        echo "$$run: pass"; \
	    else \
	        echo "$$run: fail, exit code $$status, $$(grep -c 'assertion failed' $(BENCH_DIR)/$$run.log) assertion failures"; \
	    fi; \
	done | tee $(BENCH_DIR)/summary.log
	if grep -q ': fail' $(BENCH_DIR)/summary.log; then \
	    echo 'FOUR-STATE BENCH FAIL' | tee -a $(BENCH_DIR)/summary.log; exit 1; \
	fi
	echo 'FOUR-STATE BENCH PASS' | tee -a $(BENCH_DIR)/summary.log

# The check must fail on a phase unit that captures the reference word on the
# first edge after the read, one edge before the multicycle path allows. The
# zero-delay simulation still gives the right words, so only the assertions
# can catch it. One run is enough.
four-state-bench-bad:
	mkdir -p $(CHECKS_DIR)/four_state_bench_bad
	python3 tests/cases/four_state_bench_bad/move_capture.py rtl/phase_unit.sv \
	    $(CHECKS_DIR)/four_state_bench_bad/phase_unit.sv
	! $(MAKE) --no-print-directory four-state-bench BENCH_DIR=$(CHECKS_DIR)/four_state_bench_bad \
	    FOUR_STATE_RTL="$(filter-out rtl/phase_unit.sv,$(RTL)) $(CHECKS_DIR)/four_state_bench_bad/phase_unit.sv" \
	    bench_runs=idle
	grep -q '^idle: fail' $(CHECKS_DIR)/four_state_bench_bad/summary.log
	grep -q 'reference_capture_edge' $(CHECKS_DIR)/four_state_bench_bad/idle.log

# Idle to full load power
# The workload runs once to find the bench's windows, then once more for each
# window with activity recorded from its start to its end.
POWER_DIR ?= $(CHECKS_DIR)/idle_power
POWER_BENCH ?= tb/meander_tb.sv
POWER_NETLIST = $(or $(NETLIST),$(CHECKS_RESULTS)/6_final.v)
POWER_SPEF = $(or $(SPEF),$(wildcard $(basename $(POWER_NETLIST)).spef))

power_report = . $(POWER_DIR)/windows.sh && $(2) \
    LIB_FILES="$(check_typical_libs)" NETLIST=$(POWER_NETLIST) SPEF_FILE=$(POWER_SPEF) \
    SDC_FILE=constraints/meander.sdc LOAD_SAIF=$(POWER_DIR)/load_pins.saif \
    IDLE_SAIF=$(POWER_DIR)/idle_pins.saif LOAD_NS=$$LOAD_NS IDLE_NS=$$IDLE_NS \
    LIMIT_PCT=$(1) $(POWER_ANALYSIS) scripts/idle_power.tcl

idle-power: idle-power-activity
	$(call power_report,$(POWER_LIMIT_PCT)) 2>&1 | tee $(POWER_DIR)/report.log
	grep -q '^IDLE POWER PASS' $(POWER_DIR)/report.log

# A recording run stops at the end of its window with a non-zero exit, so its
# exit code is ignored here and the report checks each file's duration.
idle-power-activity:
	mkdir -p $(POWER_DIR)
	rm -f $(POWER_DIR)/*.saif $(POWER_DIR)/windows.sh
	printf '%s\n' $(CHECK_DEFINES) $(check_models) $(POWER_NETLIST) $(POWER_BENCH) >$(POWER_DIR)/files.f
	$(call check_sim_netlist,$(POWER_DIR)/files.f,meander_tb) +test=workload >$(POWER_DIR)/workload.log 2>&1
	python3 scripts/idle_power.py windows $(POWER_DIR)/workload.log $(POWER_DIR)/windows.sh
	. $(POWER_DIR)/windows.sh && \
	    $(call check_sim_netlist,$(POWER_DIR)/files.f,meander_tb) +test=workload \
	    $(call check_sim_activity,$(POWER_DIR)/load.saif,$$LOAD_START_PS,$$LOAD_END_PS) \
	    >$(POWER_DIR)/load.log 2>&1 || true
	. $(POWER_DIR)/windows.sh && \
	    $(call check_sim_netlist,$(POWER_DIR)/files.f,meander_tb) +test=workload \
	    $(call check_sim_activity,$(POWER_DIR)/idle.saif,$$IDLE_START_PS,$$IDLE_END_PS) \
	    >$(POWER_DIR)/idle.log 2>&1 || true
	for window in load idle; do \
	    python3 scripts/idle_power.py pins $(POWER_NETLIST) $(POWER_DIR)/$$window.saif \
	        $(POWER_DIR)/$${window}_pins.saif || exit 1; \
	done

# The report must fail at a limit of 1%, on the activity of the last idle-power run
idle-power-bad:
	$(call power_report,1,!) >$(POWER_DIR)/report_bad.log 2>&1
	grep -q '^IDLE POWER FAIL' $(POWER_DIR)/report_bad.log
