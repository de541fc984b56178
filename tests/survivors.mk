# stands in, by simulation, for the sign-off's proof of the two surviving mutants of the word-link
# record unit, whose registers must match the original's in every cycle of every bench run
SHELL := /bin/bash
BUILD ?= build

ifndef BENCH_FILES
include tb/bench.mk
endif

SURVIVORS_DIR ?= $(BUILD)/survivors
SURVIVORS_TIMEOUT ?= 300
SURVIVORS_PROCESSES ?= 4
SURVIVORS_TRACE := tests/survivors/wlr_state_trace.v
SURVIVORS_UNIT := rtl/wlr_unit.v

SURVIVORS_RUNS := $(BENCH_RUNS) ring_wrap
SURVIVORS_BAD_RUNS := workload ring_wrap
SURVIVORS_ARGS_ring_wrap := +case=ring_wrap +record_sample=4

# mutants: the line of the unit that each one changes and the edit of that line
SURVIVORS_MUTANTS := 4 31
SURVIVORS_LINE_4 := assign update_bit = {1023'd0, update_valid} << update_slot;
SURVIVORS_EDIT_4 := s/update_valid}/1'b1}/
SURVIVORS_LINE_31 := end else if ((wlr_count != 11'd0) & !head_pending & !store_valid & head_first[4]) begin
SURVIVORS_EDIT_31 := s/ !head_pending / 1'b1 /
SURVIVORS_LINE_bad := $(SURVIVORS_LINE_4)
SURVIVORS_EDIT_bad := s/update_valid}/1'b0}/

# $(call survivors_build,folder,design files)
survivors_build = mkdir -p $(1) && verilator --binary --timing -j $(BENCH_JOBS) --top-module bagley_tb \
	-DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	--Mdir $(1)/obj -o ../Vbagley_tb $(KIT_MODELS) $(2) $(BENCH_FILES) $(SURVIVORS_TRACE) > $(1)/build.log 2>&1 \
	|| { tail -30 $(1)/build.log; exit 1; }

# $(call survivors_run,folder,runs)
survivors_run = rm -f $(foreach run,$(2),$(1)/$(run).log $(1)/$(run).trace $(1)/$(run).status); \
	printf '%s\n' $(foreach run,$(2),"$(run) $(or $(ARGS_$(run)),$(SURVIVORS_ARGS_$(run)))") | xargs -P $(SURVIVORS_PROCESSES) -L 1 \
	bash -c 'timeout $(SURVIVORS_TIMEOUT) "$$0"/Vbagley_tb "$${@:2}" +state_trace="$$0/$$1.trace" \
	    +period_ns=10 +verilator+quiet > "$$0/$$1.log" 2>&1; echo $$? > "$$0/$$1.status"' $(1)

survivors_passed = { [ "$$(cat $(1).status 2>/dev/null)" = 0 ] && grep -qsx 'BENCH PASS' $(1).log && ! grep -q 'BENCH FAIL' $(1).log; }

# $(call survivors_compare,mutant,runs) counts the runs and cycles whose traces match the original
survivors_compare = runs=0; cycles=0; differ=0; missed=0; \
	for run in $(2); do \
	    original=$(SURVIVORS_DIR)/original/$$run; copy=$(SURVIVORS_DIR)/mutant_$(1)/$$run; \
	    if ! $(call survivors_passed,$$original); then \
	        echo "check-survivors: $$run FAILED on the original"; grep -m 5 'BENCH FAIL' $$original.log; failed=1; continue; \
	    fi; \
	    if [ ! -s $$original.trace ] || [ ! -e $$copy.trace ]; then \
	        echo "check-survivors: $$run left no trace"; failed=1; continue; \
	    fi; \
	    length=$$(wc -l < $$original.trace); \
	    if ! $(call survivors_passed,$$copy); then \
	        missed=$$((missed + 1)); echo "mutant $(1): $$run does not pass the bench"; grep -m 1 'BENCH FAIL' $$copy.log; \
	    fi; \
	    if cmp -s $$original.trace $$copy.trace; then \
	        runs=$$((runs + 1)); cycles=$$((cycles + length)); \
	    else \
	        differ=$$((differ + 1)); \
	        line=$$(cmp $$original.trace $$copy.trace 2>&1 | sed -nE 's/.* line ([0-9]+)$$/\1/p'); \
	        echo "mutant $(1): $$run differs from trace line $${line:-?}, cycle head count signature"; \
	        echo "  original $$(sed -n "$${line:-1}p" $$original.trace)"; \
	        echo "  mutant   $$(sed -n "$${line:-1}p" $$copy.trace)"; \
	    fi; \
	done

.PHONY: check-survivors check-survivors-bad

$(SURVIVORS_DIR)/original/Vbagley_tb: $(BENCH_RTL) $(BENCH_FILES) $(SURVIVORS_TRACE)
	@$(call survivors_build,$(SURVIVORS_DIR)/original,$(BENCH_RTL))

# The copy must differ from the unit in exactly the one line of the mutant, so an edit that
# misses or matches twice stops the build.
$(SURVIVORS_DIR)/mutant_%/Vbagley_tb: $(BENCH_RTL) $(BENCH_FILES) $(SURVIVORS_TRACE) tests/survivors.mk
	@test -n "$(SURVIVORS_EDIT_$*)" || { echo "check-survivors: no mutant $*"; exit 1; }
	@rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl && cp $(BENCH_RTL) $(@D)/rtl/
	@line=$$(grep -nF -- "$(SURVIVORS_LINE_$*)" $(SURVIVORS_UNIT) | cut -d: -f1); \
	if [ "$$(echo $$line | wc -w)" != 1 ]; then \
	    echo "check-survivors: the line of mutant $* is not found exactly once"; exit 1; \
	fi; \
	sed -i "$${line}$(SURVIVORS_EDIT_$*)" $(@D)/rtl/wlr_unit.v; \
	changed=$$(diff $(SURVIVORS_UNIT) $(@D)/rtl/wlr_unit.v | grep -c '^[<>]'); \
	if [ "$$changed" != 2 ]; then echo "check-survivors: the edit of mutant $* changed $$((changed / 2)) lines"; exit 1; fi; \
	diff $(SURVIVORS_UNIT) $(@D)/rtl/wlr_unit.v | sed -n 's/^> *//p' | sed "s/^/mutant $*: /"
	@$(call survivors_build,$(@D),$(addprefix $(@D)/rtl/,$(notdir $(BENCH_RTL))))

check-survivors: $(SURVIVORS_DIR)/original/Vbagley_tb $(foreach mutant,$(SURVIVORS_MUTANTS),$(SURVIVORS_DIR)/mutant_$(mutant)/Vbagley_tb)
	@for build in original $(addprefix mutant_,$(SURVIVORS_MUTANTS)); do \
	    $(call survivors_run,$(SURVIVORS_DIR)/$$build,$(SURVIVORS_RUNS)); \
	done
	@failed=0; \
	for mutant in $(SURVIVORS_MUTANTS); do \
	    $(call survivors_compare,$$mutant,$(SURVIVORS_RUNS)); \
	    echo "check-survivors: mutant $$mutant, $$runs of $(words $(SURVIVORS_RUNS)) runs and $$cycles cycles identical, $$differ runs differ, $$missed bench failures"; \
	    [ $$runs -eq $(words $(SURVIVORS_RUNS)) ] && [ $$missed -eq 0 ] || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "check-survivors: passed"; else echo "check-survivors: FAILED"; exit 1; fi

# a mutant that leaves the next map empty must show in the traces, whether the bench fails or not
check-survivors-bad: $(SURVIVORS_DIR)/original/Vbagley_tb $(SURVIVORS_DIR)/mutant_bad/Vbagley_tb
	@for build in original mutant_bad; do \
	    $(call survivors_run,$(SURVIVORS_DIR)/$$build,$(SURVIVORS_BAD_RUNS)); \
	done
	@failed=0; \
	$(call survivors_compare,bad,$(SURVIVORS_BAD_RUNS)); \
	echo "check-survivors-bad: $$runs of $(words $(SURVIVORS_BAD_RUNS)) runs identical, $$differ runs differ, $$missed bench failures"; \
	if [ $$failed -eq 0 ] && [ $$differ -eq $(words $(SURVIVORS_BAD_RUNS)) ]; then \
	    echo "check-survivors-bad: the comparison found the mutant in every run"; \
	else echo "check-survivors-bad: FAILED"; exit 1; fi
