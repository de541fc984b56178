# testbench runs, from the project root: make -f tb/bench.mk bench (or bench-RUN)

BENCH_DIR ?= build/bench
BENCH_RTL ?= $(wildcard rtl/*.v)
BENCH_JOBS ?= 2

BENCH_FILES := tb/bagley_memory.v tb/bagley_score_host.v tb/bagley_spi_host.v tb/bagley_tb.v

# the engine clock gate watch binds into the design, which the sign-off bench may not do, so only
# this build compiles it and it never runs on a netlist
BENCH_WATCH := tb/bagley_gate_watch.v

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_SRAM := $(KIT_LIBS)/sg13g2_sram/verilog
KIT_MODELS := \
	$(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT_LIBS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(wildcard models/sg13g2_IOPad*.v) \
	$(KIT_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(KIT_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT_SRAM)/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
	$(KIT_SRAM)/RM_IHPSG13_1P_512x16_c2_bm_bist.v \
	$(KIT_SRAM)/RM_IHPSG13_2P_1024x32_c2_bm_bist.v

BENCH_RUNS := workload three_arc full_bank alias_bignode records long_costs \
	reset_rst reset_engine reset_score spi score_port record_race

ARGS_workload      := +case=workload +dq_gaps=25 +rck_phase=5
ARGS_three_arc     := +case=three_arc +dq_gaps=40 +gap_seed=3 +dq_jitter +sck_phase=5
ARGS_full_bank     := +case=full_bank
ARGS_alias_bignode := +case=alias_bignode +dq_gaps=15 +dq_jitter
ARGS_records       := +test=records +case=records
ARGS_long_costs    := +case=long_costs +dq_gaps=50 +gap_seed=7 +dq_jitter +rck_phase=5 +sck_phase=5
ARGS_reset_rst     := +test=reset_rst +case=three_arc +dq_gaps=25 +dq_jitter +sck_phase=5
ARGS_reset_engine  := +test=reset_engine +case=basic +dq_gaps=30 +rck_phase=5
ARGS_reset_score   := +test=reset_score +case=basic +sck_phase=15
ARGS_spi           := +test=spi +case=basic +dq_gaps=10 +rck_phase=7.5
ARGS_score_port    := +test=score_port +case=basic +sd_jitter +dq_jitter
ARGS_record_race   := +test=record_race +case=basic

BENCH_BINARY := $(BENCH_DIR)/Vbagley_tb

$(BENCH_BINARY): $(BENCH_RTL) $(BENCH_FILES) $(BENCH_WATCH)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -j $(BENCH_JOBS) --top-module bagley_tb \
		-DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
		--Mdir $(BENCH_DIR)/obj -o ../Vbagley_tb \
		$(KIT_MODELS) $(BENCH_RTL) $(BENCH_FILES) $(BENCH_WATCH) > $(BENCH_DIR)/build.log 2>&1 \
		|| (tail -30 $(BENCH_DIR)/build.log; exit 1)

bench-%: $(BENCH_BINARY)
	@start=$$(date +%s.%N); \
	$(BENCH_BINARY) $(ARGS_$*) +period_ns=10 +verilator+quiet > $(BENCH_DIR)/$*.log 2>&1; \
	end=$$(date +%s.%N); \
	seconds=$$(awk "BEGIN { printf \"%.1f\", $$end - $$start }"); \
	if [ "$$(grep -v '^- ' $(BENCH_DIR)/$*.log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BENCH_DIR)/$*.log; then \
		echo "$* pass $$seconds s"; \
	else \
		echo "$* FAIL $$seconds s"; grep -m 5 "BENCH FAIL" $(BENCH_DIR)/$*.log; tail -n 2 $(BENCH_DIR)/$*.log; exit 1; \
	fi

bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
		$(MAKE) --no-print-directory -f tb/bench.mk bench-$$run || failed=$$((failed + 1)); \
	done; \
	echo "$$failed of $(words $(BENCH_RUNS)) runs failed"; \
	test $$failed -eq 0

.PHONY: bench

# The engine clock gate watch, in reset_engine. Its failing case is a copy of the RTL whose engine
# gate is always open.
GATE_BAD_DIR ?= $(BENCH_DIR)_gate_bad

check-gate:
	@$(MAKE) --no-print-directory -f tb/bench.mk bench-reset_engine
	@grep -m 2 'engine clock gave' $(BENCH_DIR)/reset_engine.log
	@grep -qE 'engine clock gave 0 edges in [1-9][0-9]* idle clk cycles' $(BENCH_DIR)/reset_engine.log

check-gate-bad:
	@mkdir -p $(GATE_BAD_DIR)/rtl
	cp $(BENCH_RTL) $(GATE_BAD_DIR)/rtl/
	sed -i 's/\.enable *(frame_active | engine_reset_busy | engine_clock_request)/.enable (1'"'"'b1)/' \
	    $(GATE_BAD_DIR)/rtl/engine_ctrl.v
	@grep -q "\.enable (1'b1)" $(GATE_BAD_DIR)/rtl/engine_ctrl.v
	@if $(MAKE) --no-print-directory -f tb/bench.mk bench-reset_engine BENCH_DIR=$(GATE_BAD_DIR) \
	    BENCH_RTL="$(addprefix $(GATE_BAD_DIR)/rtl/,$(notdir $(BENCH_RTL)))"; then \
	    echo "the watch passed an engine clock that never stops"; exit 1; fi
	@grep -q 'engine clock runs while the engine is idle' $(GATE_BAD_DIR)/reset_engine.log

.PHONY: check-gate check-gate-bad
