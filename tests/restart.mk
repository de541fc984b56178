# the restart watch of the design's bench: the first memory request after RST_N reads the start node
SHELL := /bin/bash
BUILD ?= build

ifndef BENCH_FILES
include tb/bench.mk
endif

RESTART_DIR ?= $(BUILD)/restart
RESTART_BAD_DIR ?= $(BUILD)/restart_bad
RESTART_TIMEOUT ?= 300
RESTART_BENCH := tests/restart/bagley_bench.v
RESTART_UNIT := rtl/token_reader.v

# the reset run of the design's own list (design.json), on the workload case
RESTART_ARGS := +test=reset_rst +case=workload +dq_gaps=25 +dq_jitter +sck_phase=5

# the bad copy: the token reader's look-ahead flag keeps its value through RST_N (the first
# assignment of the three is removed), so the reader walks on from the cut frame after the reset.
# This is the copy of check-walk-bad, a stronger fault than the sign-off's mutant 11 (see there).
RESTART_BAD_EDIT := 0,/ahead_valid <= 1'b0;/s//\/\/ ahead_valid keeps its value through RST_N/

# $(call restart_build,folder,design files): the bench as design.json names it, top bagley_bench
restart_build = mkdir -p $(1) && verilator --binary --timing -j $(BENCH_JOBS) --top-module bagley_bench \
	-DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	--Mdir $(1)/obj -o ../Vbagley_bench $(KIT_MODELS) $(2) $(BENCH_FILES) $(RESTART_BENCH) > $(1)/build.log 2>&1 \
	|| { tail -30 $(1)/build.log; exit 1; }

# $(call restart_run,folder): the reset run, its status and its log
restart_run = timeout $(RESTART_TIMEOUT) $(1)/Vbagley_bench $(RESTART_ARGS) +period_ns=10 +verilator+quiet \
	> $(1)/reset_rst.log 2>&1; echo $$? > $(1)/reset_rst.status

restart_passed = { [ "$$(cat $(1)/reset_rst.status)" = 0 ] && [ "$$(grep -v '^- ' $(1)/reset_rst.log | grep -v '^restart watch: releases' | tail -n 1)" = "BENCH PASS" ] \
	&& ! grep -q 'BENCH FAIL' $(1)/reset_rst.log; }

# releases checked and wrong first requests, from the watch's summary line
restart_summary = sed -nE 's/^restart watch: releases checked ([0-9]+), wrong first requests ([0-9]+)$$/\1 \2/p' $(1)/reset_rst.log

.PHONY: check-restart check-restart-bad

$(RESTART_DIR)/Vbagley_bench: $(BENCH_RTL) $(BENCH_FILES) $(RESTART_BENCH)
	@$(call restart_build,$(RESTART_DIR),$(BENCH_RTL))

# On the RTL the reset run passes, and the watch checks the first request after at least five of
# its releases with none wrong (two of its eight releases are cut again before any request).
check-restart: $(RESTART_DIR)/Vbagley_bench
	@$(call restart_run,$(RESTART_DIR))
	@summary=$$($(call restart_summary,$(RESTART_DIR))); \
	grep -m 1 '^restart watch: releases' $(RESTART_DIR)/reset_rst.log || echo 'check-restart: no summary line'; \
	if [ -z "$$summary" ]; then echo "check-restart: the watch printed no summary"; exit 1; fi; \
	read checked wrong <<< "$$summary"; \
	if ! $(call restart_passed,$(RESTART_DIR)); then \
	    echo "check-restart: reset_rst FAILED"; grep -m 5 'BENCH FAIL' $(RESTART_DIR)/reset_rst.log; exit 1; \
	elif [ $$checked -lt 5 ] || [ $$wrong -ne 0 ]; then \
	    echo "check-restart: $$checked releases checked, $$wrong wrong"; exit 1; \
	else echo "check-restart: reset_rst passed, $$checked releases checked"; fi

# The copy whose look-ahead flag keeps its value through RST_N must fail the reset run on the
# watch alone.
check-restart-bad:
	@mkdir -p $(RESTART_BAD_DIR)/next $(RESTART_BAD_DIR)/rtl
	@cp $(BENCH_RTL) $(RESTART_BAD_DIR)/next/
	@sed -i "$(RESTART_BAD_EDIT)" $(RESTART_BAD_DIR)/next/$(notdir $(RESTART_UNIT))
	@changed=$$(diff $(RESTART_UNIT) $(RESTART_BAD_DIR)/next/$(notdir $(RESTART_UNIT)) | grep -c '^[<>]'); \
	if [ "$$changed" != 2 ]; then echo "check-restart-bad: the edit changed $$((changed / 2)) lines"; exit 1; fi; \
	diff $(RESTART_UNIT) $(RESTART_BAD_DIR)/next/$(notdir $(RESTART_UNIT)) | sed -nE 's/^([0-9]+)c.*/check-restart-bad: line \1 of the copy of $(notdir $(RESTART_UNIT)):/p; s/^> */  /p'
	@for file in $(RESTART_BAD_DIR)/next/*.v; do \
	    cmp -s $$file $(RESTART_BAD_DIR)/rtl/$$(basename $$file) || cp $$file $(RESTART_BAD_DIR)/rtl/; \
	done
	@if [ ! -x $(RESTART_BAD_DIR)/Vbagley_bench ] || \
	    [ -n "$$(find $(RESTART_BAD_DIR)/rtl $(BENCH_FILES) $(RESTART_BENCH) -newer $(RESTART_BAD_DIR)/Vbagley_bench)" ]; then \
	    $(call restart_build,$(RESTART_BAD_DIR),$(addprefix $(RESTART_BAD_DIR)/rtl/,$(notdir $(BENCH_RTL)))); \
	fi
	@$(call restart_run,$(RESTART_BAD_DIR))
	@log=$(RESTART_BAD_DIR)/reset_rst.log; \
	grep -m 1 '^restart watch: the first' $$log; \
	grep 'BENCH FAIL' $$log | head -3; \
	if $(call restart_passed,$(RESTART_BAD_DIR)); then \
	    echo "check-restart-bad: reset_rst passed on the copy"; exit 1; \
	elif grep 'BENCH FAIL' $$log | grep -vq 'restart watch'; then \
	    echo "check-restart-bad: reset_rst failed on the copy, but not on the watch alone"; exit 1; \
	elif ! grep -q 'BENCH FAIL.*restart watch' $$log; then \
	    echo "check-restart-bad: reset_rst did not pass, but the watch did not fail it"; exit 1; \
	else echo "check-restart-bad: the watch failed reset_rst on the copy, as it must"; fi
