# the reset run with the restart watch on the two cases that outlast the bench's watchdog
SHELL := /bin/bash
BUILD ?= build

ifndef RESTART_BENCH
include tests/restart.mk
endif

RESTART_LONG_DIR ?= $(BUILD)/restart_long
RESTART_LONG_BAD_DIR ?= $(BUILD)/restart_long_bad
RESTART_LONG_TIMEOUT ?= 300
RESTART_LONG_CASES := full_bank ring_wrap

# The reset test runs frame 0 to its end twice and into its drain once, and the host reads the
# 1,024 records of ring_wrap's frame 0 over SPI at both ends. So full_bank takes 1,504,118 cycles
# and ring_wrap 2,057,579, past the 1,500,000 at which the bench's watchdog stops a run by default.
RESTART_LONG_LIMIT := 4000000
RESTART_LONG_ARGS := +test=reset_rst +dq_gaps=25 +dq_jitter +sck_phase=5 +limit_cycles=$(RESTART_LONG_LIMIT)

# The bad copy: the arc fetch's count of tokens that wait for their node request keeps its value
# through RST_N (the first assignment of the two is removed), so after the cut walk the arc fetch
# asks for the node of a queue entry that RST_N cleared. The token reader's copy of
# check-restart-bad fails full_bank but not ring_wrap, whose walk is cut with no bin looked ahead.
RESTART_LONG_UNIT := rtl/arc_fetch.v
RESTART_LONG_BAD_EDIT := 0,/wait_count <= 3'd0;/s//\/\/ wait_count keeps its value through RST_N/

# $(call restart_long_run,bench binary,folder): each case in its own folder, the two side by side
restart_long_run = for case in $(RESTART_LONG_CASES); do \
	    mkdir -p $(2)/$$case; rm -f $(2)/$$case/reset_rst.*; \
	    ( start=$$(date +%s.%N); \
	      timeout $(RESTART_LONG_TIMEOUT) $(1) +case=$$case $(RESTART_LONG_ARGS) +period_ns=10 +verilator+quiet \
	          > $(2)/$$case/reset_rst.log 2>&1; echo $$? > $(2)/$$case/reset_rst.status; \
	      awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }" > $(2)/$$case/reset_rst.seconds ) & \
	done; wait

.PHONY: check-restart-long check-restart-long-bad

# On the RTL both runs pass, and the watch checks at least five releases in each with none wrong.
check-restart-long: $(RESTART_DIR)/Vbagley_bench
	@$(call restart_long_run,$(RESTART_DIR)/Vbagley_bench,$(RESTART_LONG_DIR))
	@failed=0; \
	for case in $(RESTART_LONG_CASES); do \
	    folder=$(RESTART_LONG_DIR)/$$case; summary=$$($(call restart_summary,$$folder)); \
	    echo "$$case: $$(grep -m 1 '^reset_rst/.* cycles$$' $$folder/reset_rst.log || echo 'no pass line'), $$(cat $$folder/reset_rst.seconds) s"; \
	    echo "$$case: $$(grep -m 1 '^restart watch: releases' $$folder/reset_rst.log || echo 'no summary line')"; \
	    if [ -z "$$summary" ]; then echo "check-restart-long: $$case printed no summary"; failed=1; continue; fi; \
	    read checked wrong <<< "$$summary"; \
	    if ! $(call restart_passed,$$folder); then \
	        echo "check-restart-long: $$case FAILED"; grep -m 5 'BENCH FAIL' $$folder/reset_rst.log; failed=1; \
	    elif [ $$checked -lt 5 ] || [ $$wrong -ne 0 ]; then \
	        echo "check-restart-long: $$case has $$checked releases checked, $$wrong wrong"; failed=1; \
	    else echo "check-restart-long: $$case passed"; fi; \
	done; \
	test $$failed -eq 0

# The copy must fail both runs on the watch alone.
check-restart-long-bad:
	@mkdir -p $(RESTART_LONG_BAD_DIR)/next $(RESTART_LONG_BAD_DIR)/rtl
	@cp $(BENCH_RTL) $(RESTART_LONG_BAD_DIR)/next/
	@sed -i "$(RESTART_LONG_BAD_EDIT)" $(RESTART_LONG_BAD_DIR)/next/$(notdir $(RESTART_LONG_UNIT))
	@changed=$$(diff $(RESTART_LONG_UNIT) $(RESTART_LONG_BAD_DIR)/next/$(notdir $(RESTART_LONG_UNIT)) | grep -c '^[<>]'); \
	if [ "$$changed" != 2 ]; then echo "check-restart-long-bad: the edit changed $$((changed / 2)) lines"; exit 1; fi; \
	diff $(RESTART_LONG_UNIT) $(RESTART_LONG_BAD_DIR)/next/$(notdir $(RESTART_LONG_UNIT)) | sed -nE 's/^([0-9]+)c.*/check-restart-long-bad: line \1 of the copy of $(notdir $(RESTART_LONG_UNIT)):/p; s/^> */  /p'
	@for file in $(RESTART_LONG_BAD_DIR)/next/*.v; do \
	    cmp -s $$file $(RESTART_LONG_BAD_DIR)/rtl/$$(basename $$file) || cp $$file $(RESTART_LONG_BAD_DIR)/rtl/; \
	done
	@if [ ! -x $(RESTART_LONG_BAD_DIR)/Vbagley_bench ] || \
	    [ -n "$$(find $(RESTART_LONG_BAD_DIR)/rtl $(BENCH_FILES) $(RESTART_BENCH) -newer $(RESTART_LONG_BAD_DIR)/Vbagley_bench)" ]; then \
	    $(call restart_build,$(RESTART_LONG_BAD_DIR),$(addprefix $(RESTART_LONG_BAD_DIR)/rtl/,$(notdir $(BENCH_RTL)))); \
	fi
	@$(call restart_long_run,$(RESTART_LONG_BAD_DIR)/Vbagley_bench,$(RESTART_LONG_BAD_DIR))
	@failed=0; \
	for case in $(RESTART_LONG_CASES); do \
	    folder=$(RESTART_LONG_BAD_DIR)/$$case; log=$$folder/reset_rst.log; \
	    echo "$$case: $$(grep -m 1 '^restart watch: the first' $$log || echo 'the watch found no wrong request'), $$(cat $$folder/reset_rst.seconds) s"; \
	    grep 'BENCH FAIL' $$log | head -3 | sed "s/^/$$case: /"; \
	    if $(call restart_passed,$$folder); then \
	        echo "check-restart-long-bad: $$case passed on the copy"; failed=1; \
	    elif grep 'BENCH FAIL' $$log | grep -vq 'restart watch'; then \
	        echo "check-restart-long-bad: $$case failed on the copy, but not on the watch alone"; failed=1; \
	    elif ! grep -q 'BENCH FAIL.*restart watch' $$log; then \
	        echo "check-restart-long-bad: $$case did not pass, but the watch did not fail it"; failed=1; \
	    else echo "check-restart-long-bad: the watch failed $$case on the copy, as it must"; fi; \
	done; \
	test $$failed -eq 0
