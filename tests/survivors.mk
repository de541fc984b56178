# stands in, by simulation, for the sign-off's proof of three surviving mutants that change no
# output: one each of the word-link record unit, the beam threshold unit and the frame sequencer,
# whose unit's registers must match the original's in every cycle of every bench run
SHELL := /bin/bash
BUILD ?= build

ifndef BENCH_FILES
include tb/bench.mk
endif

SURVIVORS_DIR ?= $(BUILD)/survivors
SURVIVORS_TIMEOUT ?= 300
SURVIVORS_PROCESSES ?= 4
SURVIVORS_TRACE := tests/survivors/wlr_state_trace.v tests/survivors/threshold_state_trace.v \
	tests/survivors/engine_state_trace.v

SURVIVORS_RUNS := $(BENCH_RUNS) ring_wrap
SURVIVORS_ARGS_ring_wrap := +case=ring_wrap +record_sample=4

# mutants: the unit that each one changes, the lines of it that change and the edit of each line,
# in the same order and separated by |
SURVIVORS_MUTANTS := 28 12 19
SURVIVORS_UNIT_28 := rtl/wlr_unit.v
SURVIVORS_LINES_28 := assign update_bit = {1023'd0, update_valid} << update_slot;
SURVIVORS_EDITS_28 := s/update_valid}/1'b1}/
# Mutant 12 inverts bit 3 of the multiplexer after the frame start's branch, which holds the
# reload, the decrement and the hold alike: the three lines below give the same next count.
SURVIVORS_UNIT_12 := rtl/threshold_unit.v
SURVIVORS_LINES_12 := divide_count <= 5'd16;|end else if (divide_busy) begin|divide_count <= divide_count - 5'd1;
SURVIVORS_EDITS_12 := s/5'd16;/5'd16 ^ 5'd8;/|s/if (divide_busy) begin/if (!divide_busy) begin divide_count <= divide_count ^ 5'd8; end else begin/|s/divide_count - 5'd1;/(divide_count - 5'd1) ^ 5'd8;/
# Mutant 19 drops the guard of the release against a release in the cycle before. A release
# clears release_pending, and the branches that set it again exclude the release in that cycle.
SURVIVORS_UNIT_19 := rtl/engine_ctrl.v
SURVIVORS_LINES_19 := end else if (release_pending & held_valid & ~release_bank) begin
SURVIVORS_EDITS_19 := s/ \& ~release_bank)/)/

# failing cases: the next map never updated, the divider reloaded with 24 alone, and the held bank
# released without a pending release, each with the runs that reach its register (the divider runs
# only where a frame's arc sum passes 2,048, which of the bench's runs only full_bank does)
SURVIVORS_BAD := bad bad_divider bad_release
SURVIVORS_BAD_RUNS_bad := workload ring_wrap
SURVIVORS_BAD_RUNS_bad_divider := full_bank
SURVIVORS_BAD_RUNS_bad_release := reset_engine
SURVIVORS_BAD_RUNS := $(sort $(foreach bad,$(SURVIVORS_BAD),$(SURVIVORS_BAD_RUNS_$(bad))))
SURVIVORS_UNIT_bad := rtl/wlr_unit.v
SURVIVORS_LINES_bad := $(SURVIVORS_LINES_28)
SURVIVORS_EDITS_bad := s/update_valid}/1'b0}/
SURVIVORS_UNIT_bad_divider := rtl/threshold_unit.v
SURVIVORS_LINES_bad_divider := divide_count <= 5'd16;
SURVIVORS_EDITS_bad_divider := s/5'd16;/5'd24;/
SURVIVORS_UNIT_bad_release := rtl/engine_ctrl.v
SURVIVORS_LINES_bad_release := $(SURVIVORS_LINES_19)
SURVIVORS_EDITS_bad_release := s/release_pending \& held_valid/held_valid/

# the trace of a mutant's unit, and its fields
survivors_trace = $(if $(filter rtl/threshold_unit.v,$(SURVIVORS_UNIT_$(1))),threshold.trace,$(if $(filter rtl/engine_ctrl.v,$(SURVIVORS_UNIT_$(1))),engine.trace,trace))
survivors_fields = $(if $(filter rtl/threshold_unit.v,$(SURVIVORS_UNIT_$(1))),cycle index limit signature,$(if $(filter rtl/engine_ctrl.v,$(SURVIVORS_UNIT_$(1))),cycle state pending registers,cycle head count signature))

# $(call survivors_build,folder,design files)
survivors_build = mkdir -p $(1) && verilator --binary --timing -j $(BENCH_JOBS) --top-module bagley_tb \
	-DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	--Mdir $(1)/obj -o ../Vbagley_tb $(KIT_MODELS) $(2) $(BENCH_FILES) $(SURVIVORS_TRACE) > $(1)/build.log 2>&1 \
	|| { tail -30 $(1)/build.log; exit 1; }

# $(call survivors_run,folder,runs)
survivors_run = rm -f $(foreach run,$(2),$(1)/$(run).log $(1)/$(run).trace $(1)/$(run).threshold.trace $(1)/$(run).engine.trace $(1)/$(run).status); \
	printf '%s\n' $(foreach run,$(2),"$(run) $(or $(ARGS_$(run)),$(SURVIVORS_ARGS_$(run)))") | xargs -P $(SURVIVORS_PROCESSES) -L 1 \
	bash -c 'timeout $(SURVIVORS_TIMEOUT) "$$0"/Vbagley_tb "$${@:2}" +state_trace="$$0/$$1.trace" \
	    +threshold_trace="$$0/$$1.threshold.trace" +engine_trace="$$0/$$1.engine.trace" +period_ns=10 +verilator+quiet > "$$0/$$1.log" 2>&1; echo $$? > "$$0/$$1.status"' $(1)

survivors_passed = { [ "$$(cat $(1).status 2>/dev/null)" = 0 ] && grep -qsx 'BENCH PASS' $(1).log && ! grep -q 'BENCH FAIL' $(1).log; }

# $(call survivors_compare,mutant,runs) counts the runs and cycles whose traces of the mutant's
# unit match the original's
survivors_compare = runs=0; cycles=0; differ=0; missed=0; trace=$(call survivors_trace,$(1)); \
	for run in $(2); do \
	    original=$(SURVIVORS_DIR)/original/$$run; copy=$(SURVIVORS_DIR)/mutant_$(1)/$$run; \
	    if ! $(call survivors_passed,$$original); then \
	        echo "check-survivors: $$run FAILED on the original"; grep -m 5 'BENCH FAIL' $$original.log; failed=1; continue; \
	    fi; \
	    if [ ! -s $$original.$$trace ] || [ ! -e $$copy.$$trace ]; then \
	        echo "check-survivors: $$run left no $$trace"; failed=1; continue; \
	    fi; \
	    length=$$(wc -l < $$original.$$trace); \
	    if ! $(call survivors_passed,$$copy); then \
	        missed=$$((missed + 1)); echo "mutant $(1): $$run does not pass the bench"; grep -m 1 'BENCH FAIL' $$copy.log; \
	    fi; \
	    if cmp -s $$original.$$trace $$copy.$$trace; then \
	        runs=$$((runs + 1)); cycles=$$((cycles + length)); \
	    else \
	        differ=$$((differ + 1)); \
	        line=$$(cmp $$original.$$trace $$copy.$$trace 2>&1 | sed -nE 's/.* line ([0-9]+)$$/\1/p'); \
	        echo "mutant $(1): $$run differs from $$trace line $${line:-?}, $(call survivors_fields,$(1))"; \
	        echo "  original $$(sed -n "$${line:-1}p" $$original.$$trace)"; \
	        echo "  mutant   $$(sed -n "$${line:-1}p" $$copy.$$trace)"; \
	    fi; \
	done

.PHONY: check-survivors check-survivors-bad

$(SURVIVORS_DIR)/original/Vbagley_tb: $(BENCH_RTL) $(BENCH_FILES) $(SURVIVORS_TRACE)
	@$(call survivors_build,$(SURVIVORS_DIR)/original,$(BENCH_RTL))

# The copy must differ from the unit in exactly the listed lines, each found once, so an edit
# that misses or matches twice stops the build.
$(SURVIVORS_DIR)/mutant_%/Vbagley_tb: $(BENCH_RTL) $(BENCH_FILES) $(SURVIVORS_TRACE) tests/survivors.mk
	@test -n "$(SURVIVORS_EDITS_$*)" || { echo "check-survivors: no mutant $*"; exit 1; }
	@rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl && cp $(BENCH_RTL) $(@D)/rtl/
	@unit=$(SURVIVORS_UNIT_$*); copy=$(@D)/rtl/$$(basename $$unit); \
	IFS='|' read -ra lines <<< "$(SURVIVORS_LINES_$*)"; \
	IFS='|' read -ra edits <<< "$(SURVIVORS_EDITS_$*)"; \
	if [ $${#lines[@]} -ne $${#edits[@]} ]; then \
	    echo "check-survivors: mutant $* lists $${#lines[@]} lines and $${#edits[@]} edits"; exit 1; \
	fi; \
	for k in $${!lines[@]}; do \
	    line=$$(grep -nF -- "$${lines[$$k]}" $$unit | cut -d: -f1); \
	    if [ "$$(echo $$line | wc -w)" != 1 ]; then \
	        echo "check-survivors: line $$((k + 1)) of mutant $* is not found exactly once"; exit 1; \
	    fi; \
	    sed -i "$${line}$${edits[$$k]}" $$copy; \
	done; \
	changed=$$(diff $$unit $$copy | grep -c '^>'); \
	if [ "$$changed" != $${#lines[@]} ]; then \
	    echo "check-survivors: the edits of mutant $* changed $$changed of $${#lines[@]} lines"; exit 1; \
	fi; \
	diff $$unit $$copy | sed -n 's/^> *//p' | sed "s/^/mutant $*: /"
	@$(call survivors_build,$(@D),$(addprefix $(@D)/rtl/,$(notdir $(BENCH_RTL))))

check-survivors: $(SURVIVORS_DIR)/original/Vbagley_tb $(foreach mutant,$(SURVIVORS_MUTANTS),$(SURVIVORS_DIR)/mutant_$(mutant)/Vbagley_tb)
	@for build in original $(addprefix mutant_,$(SURVIVORS_MUTANTS)); do \
	    $(call survivors_run,$(SURVIVORS_DIR)/$$build,$(SURVIVORS_RUNS)); \
	done
	@failed=0; \
	$(foreach mutant,$(SURVIVORS_MUTANTS),$(call survivors_compare,$(mutant),$(SURVIVORS_RUNS)); \
	    echo "check-survivors: mutant $(mutant) ($(notdir $(SURVIVORS_UNIT_$(mutant)))), $$runs of $(words $(SURVIVORS_RUNS)) runs and $$cycles cycles identical, $$differ runs differ, $$missed bench failures"; \
	    [ $$runs -eq $(words $(SURVIVORS_RUNS)) ] && [ $$missed -eq 0 ] || failed=1;) \
	if [ $$failed -eq 0 ]; then echo "check-survivors: passed"; else echo "check-survivors: FAILED"; exit 1; fi

# Mutants that do change a traced unit must show in its traces, whether the bench fails or not:
# one leaves the next map empty, one reloads the divider's count with 24 and nothing else, and one
# releases the held bank as soon as it is taken.
check-survivors-bad: $(SURVIVORS_DIR)/original/Vbagley_tb $(foreach bad,$(SURVIVORS_BAD),$(SURVIVORS_DIR)/mutant_$(bad)/Vbagley_tb)
	@$(call survivors_run,$(SURVIVORS_DIR)/original,$(SURVIVORS_BAD_RUNS))
	@$(foreach bad,$(SURVIVORS_BAD),$(call survivors_run,$(SURVIVORS_DIR)/mutant_$(bad),$(SURVIVORS_BAD_RUNS_$(bad)));)
	@failed=0; \
	$(foreach bad,$(SURVIVORS_BAD),$(call survivors_compare,$(bad),$(SURVIVORS_BAD_RUNS_$(bad))); \
	    echo "check-survivors-bad: $(bad) ($(notdir $(SURVIVORS_UNIT_$(bad)))), $$runs of $(words $(SURVIVORS_BAD_RUNS_$(bad))) runs identical, $$differ runs differ, $$missed bench failures"; \
	    [ $$differ -eq $(words $(SURVIVORS_BAD_RUNS_$(bad))) ] || failed=1;) \
	if [ $$failed -eq 0 ]; then \
	    echo "check-survivors-bad: the comparison found each mutant in every run"; \
	else echo "check-survivors-bad: FAILED"; exit 1; fi
