# the scan outputs held at 0 in func, on the routed netlist in the workload run
SHELL := /bin/bash
BUILD ?= build

ifndef BENCH_FILES
include tb/bench.mk
endif
ifndef SCAN_MODELS
include tests/scan.mk
endif

SCAN_LOW_NETLIST ?= $(FINAL)/bagley_chip.v
SCAN_LOW_DIR ?= $(BUILD)/scan_low
SCAN_LOW_JOBS ?= 4
SCAN_LOW_TIMEOUT ?= 900
SCAN_LOW_SEED ?= 2
SCAN_LOW_BENCH := tests/scan_low/scan_low_bench.v
SCAN_LOW_ARGS := $(ARGS_workload) +period_ns=10

# the cells of check-scan, and the kit's memory models of the design's bench, since the
# memories of check-scan read 0
SCAN_LOW_MODELS = $(SCAN_DIR)/cells.v $(sort $(wildcard models/sg13g2_IOPad*.v)) tests/scan/sg13g2_slgcp_1.v \
	$(filter $(KIT_SRAM)/%,$(KIT_MODELS))

.PHONY: check-scan-low check-scan-low-bypass

# a copy of each netlist, renewed only when it changes
$(SCAN_LOW_DIR)/final/bagley_chip.v: FORCE
	@test -f $(SCAN_LOW_NETLIST) || { echo "check-scan-low: netlist $(SCAN_LOW_NETLIST) missing"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(SCAN_LOW_NETLIST) $@ || cp $(SCAN_LOW_NETLIST) $@

# the bad copy: the four ANDs in front of the scan output pads see 1 in place of TEST_MODE
$(SCAN_LOW_DIR)/bypass/bagley_chip.v: $(SCAN_LOW_DIR)/final/bagley_chip.v
	@mkdir -p $(@D)
	@perl -0pe 's/(sg13g2_and2_\d+\s+scan_out_gate_\d+\s*\([^;]*?\.B\()[^)]*\)/$${1}1\x27b1)/g' $< > $@.new
	@changed=$$(diff $< $@.new | grep -c '^>'); \
	if [ "$$changed" != 4 ]; then echo "check-scan-low-bypass: the edit changed $$changed lines, not 4"; rm $@.new; exit 1; fi
	@mv $@.new $@

$(SCAN_LOW_DIR)/%/Vscan_low_bench: $(SCAN_LOW_DIR)/%/bagley_chip.v $(SCAN_LOW_MODELS) $(BENCH_FILES) $(SCAN_LOW_BENCH)
	@rm -rf $(@D)/obj
	@start=$$(date +%s); \
	timeout $(SCAN_LOW_TIMEOUT) verilator --binary --timing -j $(SCAN_LOW_JOBS) --top-module scan_low_bench \
		--timescale 1ns/1ps --x-initial unique --x-assign unique \
		-Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
		--Mdir $(@D)/obj -o ../Vscan_low_bench \
		$(SCAN_LOW_MODELS) $(BENCH_FILES) $(SCAN_LOW_BENCH) $< > $(@D)/build.log 2>&1 \
		|| { tail -20 $(@D)/build.log; echo "scan low: build of $* failed"; exit 1; }; \
	echo "scan low: $* built in $$(( $$(date +%s) - start )) s"

# Verilator is two-state, so flops, latches and memories start at random values in place of the
# unknowns of power-up. RST_N is low from time 0.
# $(call scan_low_run,folder)
scan_low_run = start=$$(date +%s); \
	timeout $(SCAN_LOW_TIMEOUT) $(SCAN_LOW_DIR)/$(1)/Vscan_low_bench $(SCAN_LOW_ARGS) \
		+verilator+rand+reset+2 +verilator+seed+$(SCAN_LOW_SEED) +verilator+quiet \
		> $(SCAN_LOW_DIR)/$(1)/workload.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	grep -E '^scan low watch|BENCH (PASS|FAIL)|^bench stopped' $(SCAN_LOW_DIR)/$(1)/workload.log | head -8; \
	echo "scan low: workload run on $(1) ended with status $$status in $$seconds s"

# values other than 0 from the watch's summary line, empty when the run ended without one
scan_low_count = sed -nE 's/^scan low watch: ([0-9]+) values other than 0 on SCAN_OUT .*/\1/p' $(SCAN_LOW_DIR)/$(1)/workload.log

# the bench's own verdict, with the watch's line left out
scan_low_bench_passed = { grep -qx 'BENCH PASS' $(SCAN_LOW_DIR)/$(1)/workload.log \
	&& ! grep 'BENCH FAIL' $(SCAN_LOW_DIR)/$(1)/workload.log | grep -qv '^BENCH FAIL scan low watch:'; }

check-scan-low: $(SCAN_LOW_DIR)/final/Vscan_low_bench
	@$(call scan_low_run,final); \
	count=$$($(call scan_low_count,final)); \
	if [ $$status -ne 0 ] || [ -z "$$count" ]; then \
		echo "check-scan-low: FAIL, the run did not end with the watch's summary (exit status $$status)"; exit 1; \
	elif ! $(call scan_low_bench_passed,final); then \
		echo "check-scan-low: FAIL, the workload run did not pass"; exit 1; \
	elif [ $$count -ne 0 ] || grep -q 'BENCH FAIL' $(SCAN_LOW_DIR)/final/workload.log; then \
		echo "check-scan-low: FAIL, SCAN_OUT left 0 $$count times in func"; exit 1; \
	fi; \
	echo "check-scan-low: passed, SCAN_OUT held 0 through the workload run"

# The copy whose scan output gates are bypassed must pass the workload run and fail on the watch
# alone.
check-scan-low-bypass: $(SCAN_LOW_DIR)/bypass/Vscan_low_bench
	@$(call scan_low_run,bypass); \
	count=$$($(call scan_low_count,bypass)); \
	if [ $$status -ne 0 ] || [ -z "$$count" ]; then \
		echo "check-scan-low-bypass: FAIL, the run did not end with the watch's summary (exit status $$status)"; exit 1; \
	elif ! $(call scan_low_bench_passed,bypass); then \
		echo "check-scan-low-bypass: FAIL, the workload run failed, but not on the watch alone"; exit 1; \
	elif [ $$count -eq 0 ] || ! grep -q '^BENCH FAIL scan low watch:' $(SCAN_LOW_DIR)/bypass/workload.log; then \
		echo "check-scan-low-bypass: FAIL, the watch passed a netlist whose scan outputs follow the chains"; exit 1; \
	fi; \
	echo "check-scan-low-bypass: passed, the watch failed the bypassed netlist with $$count values other than 0"
