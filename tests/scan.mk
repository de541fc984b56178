BUILD ?= build
FINAL ?= $(BUILD)/flow/final
SCAN_NETLIST ?= $(FINAL)/bagley_chip.v
SCAN_DIR ?= $(BUILD)/scan
SCAN_LIBERTY ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SCAN_JOBS ?= 4
SCAN_TIMEOUT ?= 900
SCAN_SEED ?= 1
SCAN_CUT_CHAIN ?= 1

.PHONY: check-scan check-scan-cut FORCE

SCAN_MODELS = $(SCAN_DIR)/cells.v $(sort $(wildcard models/sg13g2_IOPad*.v)) tests/scan/sg13g2_slgcp_1.v \
	$(sort $(wildcard tests/scan/RM_IHPSG13_*.v))
SCAN_TRACE = python3 tests/scan/trace_chains.py
SCAN_RUN = timeout $(SCAN_TIMEOUT) $(SCAN_DIR)/$(1)/Vscan_bench $$(cat $(SCAN_DIR)/$(2)/chains.args) \
	+verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) > $(SCAN_DIR)/$(1)/scan.log 2>&1

# the clock gate has no function in the Liberty, so it has a model of its own
$(SCAN_DIR)/cells.v: $(SCAN_LIBERTY)
	mkdir -p $(@D)
	TMPDIR=/tmp yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@.new" > $(SCAN_DIR)/cells.log 2>&1
	mv $@.new $@

# a copy of the netlist, renewed only when it changes
$(SCAN_DIR)/chip/bagley_chip.v: FORCE
	@test -f $(SCAN_NETLIST) || { echo "check-scan: netlist $(SCAN_NETLIST) missing"; exit 1; }
	@mkdir -p $(@D)
	@cmp -s $(SCAN_NETLIST) $@ || cp $(SCAN_NETLIST) $@

$(SCAN_DIR)/cut/bagley_chip.v: $(SCAN_DIR)/chip/bagley_chip.v $(SCAN_MODELS) tests/scan/cut_chain.py tests/scan/trace_chains.py
	mkdir -p $(@D)
	PYTHONDONTWRITEBYTECODE=1 python3 tests/scan/cut_chain.py $< --models $(SCAN_MODELS) --chain $(SCAN_CUT_CHAIN) --out $@.new
	mv $@.new $@

$(SCAN_DIR)/%/chains.args: $(SCAN_DIR)/%/bagley_chip.v $(SCAN_MODELS) tests/scan/trace_chains.py
	$(SCAN_TRACE) $< --models $(SCAN_MODELS) --args $@.new > $(@D)/trace.log
	mv $@.new $@

$(SCAN_DIR)/%/Vscan_bench: $(SCAN_DIR)/%/bagley_chip.v $(SCAN_MODELS) tests/scan/scan_bench.v
	rm -rf $(@D)/obj
	timeout $(SCAN_TIMEOUT) verilator --binary --timing -j $(SCAN_JOBS) --top-module scan_bench \
		--timescale 1ns/1ps --x-initial unique --x-assign unique \
		-Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
		--Mdir $(@D)/obj -o ../Vscan_bench \
		$(SCAN_MODELS) tests/scan/scan_bench.v $< > $(@D)/build.log 2>&1 \
		|| { tail -20 $(@D)/build.log; exit 1; }

# every chain shifts a pattern from its scan input to its scan output, delayed by its traced length
check-scan: $(SCAN_DIR)/chip/Vscan_bench $(SCAN_DIR)/chip/chains.args
	@cat $(SCAN_DIR)/chip/trace.log
	@$(call SCAN_RUN,chip,chip); status=$$?; \
	grep -E '^chain |passed|^scan:' $(SCAN_DIR)/chip/scan.log; \
	if [ $$status -ne 0 ] || ! grep -qx '4 passed, 0 failed' $(SCAN_DIR)/chip/scan.log; then \
		echo "check-scan: FAIL (exit status $$status)"; exit 1; \
	fi; \
	echo "check-scan: passed"

# the cut copy must lose the cut chain, both in its trace and in the simulation against the
# lengths traced on the intact netlist, and keep the other three
check-scan-cut: $(SCAN_DIR)/cut/Vscan_bench $(SCAN_DIR)/cut/chains.args $(SCAN_DIR)/chip/chains.args
	@grep -x 'chain $(SCAN_CUT_CHAIN): broken, .*' $(SCAN_DIR)/cut/trace.log \
		|| { echo "check-scan-cut: the trace of the cut copy finds chain $(SCAN_CUT_CHAIN) intact"; exit 1; }
	@$(call SCAN_RUN,cut,chip); status=$$?; \
	grep -E '^chain |passed|^scan:' $(SCAN_DIR)/cut/scan.log; \
	if [ $$status -eq 0 ] || [ $$status -eq 124 ]; then \
		echo "check-scan-cut: FAIL, the cut copy was not rejected (exit status $$status)"; exit 1; \
	fi; \
	if ! grep -qE '^chain $(SCAN_CUT_CHAIN): .*, FAIL$$' $(SCAN_DIR)/cut/scan.log \
		|| ! grep -qx '3 passed, 1 failed' $(SCAN_DIR)/cut/scan.log; then \
		echo "check-scan-cut: FAIL, chain $(SCAN_CUT_CHAIN) alone should fail"; exit 1; \
	fi; \
	echo "check-scan-cut: passed, the cut copy fails on chain $(SCAN_CUT_CHAIN)"
