# the token reader runs only in the walk of a frame, also across an RST_N that cuts a walk
SHELL := /bin/bash
BUILD ?= build

ifndef BENCH_FILES
include tb/bench.mk
endif

WALK_DIR ?= $(BUILD)/walk
WALK_BAD_DIR ?= $(BUILD)/walk_bad
WALK_TIMEOUT ?= 300
WALK_PROCESSES ?= 4
WALK_WATCH := tests/walk/token_walk_watch.v
WALK_UNIT := rtl/token_reader.v

# The reset test on the workload case puts RST_N into the token walk of frame 1 while the reader
# holds a looked-ahead bin; the three-arc case of the bench's own reset run never does.
WALK_RUNS := $(BENCH_RUNS) ring_wrap reset_walk
WALK_ARGS_ring_wrap := +case=ring_wrap +record_sample=4
WALK_ARGS_reset_walk := +test=reset_rst +case=workload +dq_gaps=25 +dq_jitter +sck_phase=5

# the bad copy: the reader's look-ahead flag loses its reset, the first assignment of the three
WALK_BAD_LINE := ahead_valid <= 1'b0;
WALK_BAD_EDIT := 0,/ahead_valid <= 1'b0;/s//\/\/ ahead_valid keeps its value through RST_N/

# $(call walk_build,folder,design files)
walk_build = mkdir -p $(1) && verilator --binary --timing -j $(BENCH_JOBS) --top-module bagley_tb \
	-DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	--Mdir $(1)/obj -o ../Vbagley_tb $(KIT_MODELS) $(2) $(BENCH_FILES) $(WALK_WATCH) > $(1)/build.log 2>&1 \
	|| { tail -30 $(1)/build.log; exit 1; }

# $(call walk_run,folder,runs), four at a time
walk_run = rm -f $(foreach run,$(2),$(1)/$(run).log $(1)/$(run).status); \
	printf '%s\n' $(foreach run,$(2),"$(run) $(or $(ARGS_$(run)),$(WALK_ARGS_$(run)))") | xargs -P $(WALK_PROCESSES) -L 1 \
	bash -c 'timeout $(WALK_TIMEOUT) "$$0"/Vbagley_tb "$${@:2}" +period_ns=10 +verilator+quiet \
	    > "$$0/$$1.log" 2>&1; echo $$? > "$$0/$$1.status"' $(1)

walk_passed = { [ "$$(cat $(1).status)" = 0 ] && grep -qx 'BENCH PASS' $(1).log && ! grep -q 'BENCH FAIL' $(1).log; }

# the summary line of a run: walks, reads, tokens, resets in a walk, with a bin looked ahead, violations
walk_summary = sed -nE 's/^token walk watch: walks ([0-9]+), store reads ([0-9]+), tokens ([0-9]+), RST_N in a walk ([0-9]+) \(with a bin looked ahead ([0-9]+)\), violations ([0-9]+)$$/\1 \2 \3 \4 \5 \6/p' $(1).log

.PHONY: check-walk check-walk-bad

$(WALK_DIR)/Vbagley_tb: $(BENCH_RTL) $(BENCH_FILES) $(WALK_WATCH)
	@$(call walk_build,$(WALK_DIR),$(BENCH_RTL))

# The bench's twelve runs, the ring case and the reset run on the workload case pass with no
# token outside a walk, and the last puts at least one RST_N into a walk with a bin looked ahead.
check-walk: $(WALK_DIR)/Vbagley_tb
	@$(call walk_run,$(WALK_DIR),$(WALK_RUNS))
	@failed=0; \
	for run in $(WALK_RUNS); do \
	    log=$(WALK_DIR)/$$run; summary=$$($(call walk_summary,$$log)); \
	    echo "$$run: $$(grep -m 1 '^token walk watch: walks' $$log.log || echo 'no summary line')"; \
	    if [ -z "$$summary" ]; then echo "check-walk: $$run printed no summary"; failed=1; continue; fi; \
	    read walks reads tokens resets ahead violations <<< "$$summary"; \
	    if ! $(call walk_passed,$$log); then \
	        echo "check-walk: $$run FAILED"; grep -m 5 'BENCH FAIL' $$log.log; failed=1; \
	    elif [ $$walks -eq 0 ] || [ $$tokens -eq 0 ] || [ $$violations -ne 0 ]; then \
	        echo "check-walk: $$run shows no walk, no token or a violation"; failed=1; \
	    elif [ $$run = reset_walk ] && [ $$ahead -eq 0 ]; then \
	        echo "check-walk: $$run put no RST_N into a walk with a bin looked ahead"; failed=1; \
	    else echo "check-walk: $$run passed"; fi; \
	done; \
	test $$failed -eq 0

# The copy whose look-ahead flag keeps its value through RST_N, a fault that the twelve runs of
# tb/bench.mk do not catch, must fail the reset run on the watch, and only on the watch. It is not
# the sign-off's mutant 11: that mutant makes the flag a flip-flop without reset, whose next value
# follows the walk logic while RST_N holds the rest of the reader, and the flag then clears at the
# first engine clock edge inside the reset.
check-walk-bad:
	@mkdir -p $(WALK_BAD_DIR)/next $(WALK_BAD_DIR)/rtl
	@cp $(BENCH_RTL) $(WALK_BAD_DIR)/next/
	@sed -i "$(WALK_BAD_EDIT)" $(WALK_BAD_DIR)/next/$(notdir $(WALK_UNIT))
	@changed=$$(diff $(WALK_UNIT) $(WALK_BAD_DIR)/next/$(notdir $(WALK_UNIT)) | grep -c '^[<>]'); \
	if [ "$$changed" != 2 ]; then echo "check-walk-bad: the edit changed $$((changed / 2)) lines"; exit 1; fi; \
	diff $(WALK_UNIT) $(WALK_BAD_DIR)/next/$(notdir $(WALK_UNIT)) | sed -nE 's/^([0-9]+)c.*/check-walk-bad: line \1 of the copy of $(notdir $(WALK_UNIT)):/p; s/^> */  /p'
	@for file in $(WALK_BAD_DIR)/next/*.v; do \
	    cmp -s $$file $(WALK_BAD_DIR)/rtl/$$(basename $$file) || cp $$file $(WALK_BAD_DIR)/rtl/; \
	done
	@if [ ! -x $(WALK_BAD_DIR)/Vbagley_tb ] || \
	    [ -n "$$(find $(WALK_BAD_DIR)/rtl $(BENCH_FILES) $(WALK_WATCH) -newer $(WALK_BAD_DIR)/Vbagley_tb)" ]; then \
	    $(call walk_build,$(WALK_BAD_DIR),$(addprefix $(WALK_BAD_DIR)/rtl/,$(notdir $(BENCH_RTL)))); \
	fi
	@$(call walk_run,$(WALK_BAD_DIR),reset_walk)
	@log=$(WALK_BAD_DIR)/reset_walk.log; \
	grep -m 1 '^token walk watch:' $$log; \
	grep 'BENCH FAIL' $$log | head -3; \
	if $(call walk_passed,$(WALK_BAD_DIR)/reset_walk); then \
	    echo "check-walk-bad: reset_walk passed on the copy"; exit 1; \
	elif grep 'BENCH FAIL' $$log | grep -vq 'token walk watch'; then \
	    echo "check-walk-bad: reset_walk failed on the copy, but not on the watch alone"; exit 1; \
	elif ! grep -q 'BENCH FAIL.*token walk watch' $$log; then \
	    echo "check-walk-bad: reset_walk did not pass, but the watch did not fail it"; exit 1; \
	else echo "check-walk-bad: the watch failed reset_walk on the copy, as it must"; fi
