SHELL := /bin/bash
BUILD ?= build

ifndef BENCH_FILES
include tb/bench.mk
endif

GATES_DIR ?= $(BUILD)/gates
GATES_BAD_DIR ?= $(BUILD)/gates_bad
RING_DIR ?= $(BUILD)/ring
GATES_TIMEOUT ?= 300

# clock gates of release 1.1: file, generate block (- for none), instance and instance count.
# The read gate of the 1024x64 macro wrapper stands in the two score banks and in the word-link
# record macro, the three wrappers that set GATED_READ.
GATES_NEW := \
	wlr_unit.v:next_groups:u_gate:16 \
	wlr_unit.v:pending_groups:u_gate:16 \
	wlr_unit.v:-:u_record_gate:1 \
	bagley_sram_1024x64.v:gated_read:u_read_gate:3 \
	mem_port.v:-:u_request_gate:1 \
	mem_port.v:-:u_fill_word_gate:1 \
	engine_ctrl.v:-:u_cost_base_gate:1 \
	engine_ctrl.v:-:u_frame_count_gate:1 \
	score_writer.v:-:u_score_dropped_gate:1
GATES_TOTAL := $(shell echo $$(( $(foreach gate,$(GATES_NEW),$(lastword $(subst :, ,$(gate))) +) 0 )))

GATES_WATCH := tests/gates/bagley_gate_check.v tests/gates/wlr_gate_watch.v tests/gates/mem_port_gate_watch.v \
	tests/gates/engine_ctrl_gate_watch.v tests/gates/score_writer_gate_watch.v tests/gates/score_store_gate_watch.v
RING_PROBE := tests/ring/bagley_ring_probe.v

GATES_ARGS_workload := +case=workload +dq_gaps=25 +rck_phase=5
GATES_ARGS_ring_wrap := +case=ring_wrap +record_sample=4

# the watches and the probe bind into the design, so they build apart from the sign-off bench
# $(call gates_build,folder,design files,bound files)
gates_build = mkdir -p $(1) && verilator --binary --timing -j $(BENCH_JOBS) --top-module bagley_tb \
	-DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	--Mdir $(1)/obj -o ../Vbagley_tb $(KIT_MODELS) $(2) $(BENCH_FILES) $(3) > $(1)/build.log 2>&1 \
	|| { tail -30 $(1)/build.log; exit 1; }

# $(call gates_run,folder,log name,plusargs)
gates_run = timeout $(GATES_TIMEOUT) $(1)/Vbagley_tb $(3) +period_ns=10 +verilator+quiet > $(1)/$(2).log 2>&1; \
	echo $$? > $(1)/$(2).status

# the summaries follow the pass line, because they print as the simulation ends
bench_passed = { [ "$$(cat $(1).status)" = 0 ] && grep -qx 'BENCH PASS' $(1).log && ! grep -q 'BENCH FAIL' $(1).log; }

# the watched gates add up over the summary lines, each without a violation
gate_summaries = sed -nE 's/^gate watch [a-z_]+ [][a-z_.0-9]+: gates ([0-9]+), .*, violations 0$$/\1/p' $(1).log \
	| awk '{ total += $$1 } END { print total + 0 }'

ring_passed = $(call bench_passed,$(1)) && ! grep -q '^ring probe: MISSED' $(1).log \
	&& grep -qE '^ring probe: [0-9]+ records, ring wrap seen [1-9]' $(1).log \
	&& grep -q '^ring probe: groups with a slot reused after a swap 16 of 16 ' $(1).log \
	&& grep -qE '^ring probe: all-live reached in [1-9][0-9]* cycles \(maps full in [1-9][0-9]* cycles\), [1-9][0-9]* successors' $(1).log

.PHONY: check-gates check-gates-bad check-ring check-ring-bad

$(GATES_DIR)/Vbagley_tb: $(BENCH_RTL) $(BENCH_FILES) $(GATES_WATCH)
	@$(call gates_build,$(GATES_DIR),$(BENCH_RTL),$(GATES_WATCH))

$(RING_DIR)/Vbagley_tb: $(BENCH_RTL) $(BENCH_FILES) $(RING_PROBE)
	@$(call gates_build,$(RING_DIR),$(BENCH_RTL),$(RING_PROBE))

# every gate of the list watched in the workload and in the ring case
check-gates: $(GATES_DIR)/Vbagley_tb
	@$(call gates_run,$(GATES_DIR),workload,$(GATES_ARGS_workload))
	@$(call gates_run,$(GATES_DIR),ring_wrap,$(GATES_ARGS_ring_wrap))
	@failed=0; \
	for run in workload ring_wrap; do \
	    grep -E '^gate watch' $(GATES_DIR)/$$run.log | sed "s/^/$$run: /"; \
	    if $(call bench_passed,$(GATES_DIR)/$$run) && \
	        [ $$($(call gate_summaries,$(GATES_DIR)/$$run)) -eq $(GATES_TOTAL) ]; then \
	        echo "check-gates: $$run passed"; \
	    else \
	        echo "check-gates: $$run FAILED"; grep -m 5 'BENCH FAIL' $(GATES_DIR)/$$run.log; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0

# the same runs on a copy of the RTL with every listed gate held open must fail on each instance
check-gates-bad:
	@rm -rf $(GATES_BAD_DIR)/next
	@mkdir -p $(GATES_BAD_DIR)/next $(GATES_BAD_DIR)/rtl
	@cp $(BENCH_RTL) $(GATES_BAD_DIR)/next/
	@opened=0; \
	for gate in $(GATES_NEW); do \
	    IFS=: read file block instance count <<< "$$gate"; \
	    if [ "$$block" = - ]; then range="/bagley_clock_gate *$$instance\b/,/\.enable/"; \
	    else range="/begin *: *$$block\b/,/endgenerate/{/bagley_clock_gate *$$instance\b/,/\.enable/"; fi; \
	    close=$$([ "$$block" = - ] || echo '}'); \
	    sed -i "$$range{s/\.enable *(.*)/.enable (1'b1)/}$$close" $(GATES_BAD_DIR)/next/$$file; \
	    if sed -n "$$range{/\.enable/p}$$close" $(GATES_BAD_DIR)/next/$$file | grep -q "\.enable (1'b1)"; then \
	        opened=$$((opened + count)); \
	    else echo "check-gates-bad: $$block $$instance not found in $$file"; fi; \
	done; \
	echo "check-gates-bad: $$opened gates held open, $(GATES_TOTAL) listed"; \
	test $$opened -eq $(GATES_TOTAL)
	@for file in $(GATES_BAD_DIR)/next/*.v; do \
	    cmp -s $$file $(GATES_BAD_DIR)/rtl/$$(basename $$file) || cp $$file $(GATES_BAD_DIR)/rtl/; \
	done
	@if [ ! -x $(GATES_BAD_DIR)/Vbagley_tb ] || \
	    [ -n "$$(find $(GATES_BAD_DIR)/rtl $(BENCH_FILES) $(GATES_WATCH) -newer $(GATES_BAD_DIR)/Vbagley_tb)" ]; then \
	    $(call gates_build,$(GATES_BAD_DIR),$(addprefix $(GATES_BAD_DIR)/rtl/,$(notdir $(BENCH_RTL))),$(GATES_WATCH)); \
	fi
	@$(call gates_run,$(GATES_BAD_DIR),workload,$(GATES_ARGS_workload))
	@$(call gates_run,$(GATES_BAD_DIR),ring_wrap,$(GATES_ARGS_ring_wrap))
	@failed=0; \
	for run in workload ring_wrap; do \
	    flagged=$$(grep -E '^gate watch: .* passed an edge ' $(GATES_BAD_DIR)/$$run.log | cut -d' ' -f3-4 | sort -u | wc -l); \
	    grep -m 1 'BENCH FAIL' $(GATES_BAD_DIR)/$$run.log | sed "s/^/$$run: /"; \
	    if $(call bench_passed,$(GATES_BAD_DIR)/$$run); then \
	        echo "check-gates-bad: $$run passed with the gates held open"; failed=1; \
	    elif [ $$flagged -ne $(GATES_TOTAL) ]; then \
	        echo "check-gates-bad: $$run flagged $$flagged of $(GATES_TOTAL) gates"; failed=1; \
	    else \
	        echo "check-gates-bad: $$run failed as it must, all $$flagged gates flagged"; \
	    fi; \
	done; \
	test $$failed -eq 0

# the ring case wraps the ring, reuses a freed slot in every group and fills the ring
check-ring: $(RING_DIR)/Vbagley_tb
	@$(call gates_run,$(RING_DIR),ring_wrap,$(GATES_ARGS_ring_wrap))
	@grep '^ring probe' $(RING_DIR)/ring_wrap.log
	@if $(call ring_passed,$(RING_DIR)/ring_wrap); then echo "check-ring: passed"; \
	else echo "check-ring: FAILED"; grep -m 5 'BENCH FAIL' $(RING_DIR)/ring_wrap.log; exit 1; fi

# Two frames of the ring case stop short of the wrap and the reuse, and the workload reaches
# none of the three. Both runs still pass the bench, so only the probe can fail them.
check-ring-bad: $(RING_DIR)/Vbagley_tb
	@$(call gates_run,$(RING_DIR),ring_short,$(GATES_ARGS_ring_wrap) +frames=2)
	@$(call gates_run,$(RING_DIR),ring_workload,$(GATES_ARGS_workload))
	@failed=0; \
	for run in ring_short:2 ring_workload:3; do \
	    IFS=: read name misses <<< "$$run"; \
	    grep '^ring probe: MISSED' $(RING_DIR)/$$name.log | sed "s/^/$$name: /"; \
	    if ! $(call bench_passed,$(RING_DIR)/$$name); then \
	        echo "check-ring-bad: the bench failed $$name"; grep -m 5 'BENCH FAIL' $(RING_DIR)/$$name.log; failed=1; \
	    elif $(call ring_passed,$(RING_DIR)/$$name); then \
	        echo "check-ring-bad: the probe passed $$name"; failed=1; \
	    elif [ $$(grep -c '^ring probe: MISSED' $(RING_DIR)/$$name.log) -ne $$misses ]; then \
	        echo "check-ring-bad: $$name does not show $$misses misses"; failed=1; \
	    fi; \
	done; \
	test $$failed -eq 0 && echo "check-ring-bad: the probe failed both runs"
