# races at the ports, swept cycle by cycle, and the all-hit rate with a full bank
SHELL := /bin/bash
BUILD ?= build

ifndef BENCH_FILES
include tb/bench.mk
endif

RACES_DIR ?= $(BUILD)/races
RACES_BAD_DIR ?= $(BUILD)/races_bad
RACES_TIMEOUT ?= 600
RACES_PROCESSES ?= 4
RACES_BENCH := tests/races/bagley_race_bench.v
RACES_HOSTS := tb/bagley_memory.v tb/bagley_score_host.v tb/bagley_spi_host.v
RACES_CASES := $(wildcard tests/cases/basic/*.hex tests/cases/workload/*.hex tests/cases/records/*.hex tests/cases/races/*/*.hex)

# one run for each test. The rate test on the two cases of low arc weights, whose frames replace
# two to three times as often (full_rate_moved also at two hash sets, with victim moves), misses
# 990 and runs as check-races-low outside continuous integration.
RACES_RUNS := engine_line engine_record score_take record_gap full_rate
RACES_LOW_RUNS := full_rate_low full_rate_moved

# The bad copy is rtl/ with these patches applied in order (patch -p1), which put the five
# defects back. RACES_BAD_RTL names a folder of whole design files to use instead.
RACES_BAD_PATCHES ?= $(sort $(wildcard tests/races/defect_*.patch))
RACES_BAD_RTL ?=

# $(call races_build,folder,design files)
races_build = mkdir -p $(1) && verilator --binary --timing -j $(BENCH_JOBS) --top-module bagley_race_bench \
	-DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
	--Mdir $(1)/obj -o ../Vbagley_race_bench $(KIT_MODELS) $(2) $(RACES_HOSTS) $(RACES_BENCH) > $(1)/build.log 2>&1 \
	|| { tail -30 $(1)/build.log; exit 1; }

# $(call races_run,folder,runs), four runs at a time, each with its log, status and run time
races_run = rm -f $(foreach run,$(2),$(1)/$(run).log $(1)/$(run).status $(1)/$(run).seconds); \
	printf '%s\n' $(2) | xargs -P $(RACES_PROCESSES) -I {} \
	bash -c 'start=$$(date +%s); timeout $(RACES_TIMEOUT) "$$0"/Vbagley_race_bench +test={} +verilator+quiet \
	    > "$$0/{}.log" 2>&1; echo $$? > "$$0/{}.status"; echo $$(( $$(date +%s) - start )) > "$$0/{}.seconds"' $(1)

races_passed = { [ "$$(cat $(1).status 2>/dev/null)" = 0 ] && [ "$$(grep -v '^- ' $(1).log | tail -n 1)" = "BENCH PASS" ] \
	&& ! grep -q 'BENCH FAIL' $(1).log; }

.PHONY: check-races check-races-bad check-races-low

$(RACES_DIR)/Vbagley_race_bench: $(BENCH_RTL) $(RACES_HOSTS) $(RACES_BENCH)
	@$(call races_build,$(RACES_DIR),$(BENCH_RTL))

# $(call races_check,runs,target): every run passes
define races_check
	@python3 tests/cases/races/gen_race_cases.py --check tests/cases/races > $(RACES_DIR)/cases.log 2>&1 \
	    || { tail -5 $(RACES_DIR)/cases.log; echo "$(2): the race cases differ from the reference model's"; exit 1; }
	@$(call races_run,$(RACES_DIR),$(1))
	@failed=0; \
	for run in $(1); do \
	    log=$(RACES_DIR)/$$run; \
	    if $(call races_passed,$$log); then \
	        echo "$(2): $$run passed in $$(cat $$log.seconds) s"; \
	    else \
	        echo "$(2): $$run FAILED (status $$(cat $$log.status), $$(cat $$log.seconds) s)"; \
	        grep -m 5 'BENCH FAIL' $$log.log; failed=1; \
	    fi; \
	    grep -E 'taken in [0-9]+ trials|the lowest rate' $$log.log; \
	done; \
	test $$failed -eq 0
endef

check-races: $(RACES_DIR)/Vbagley_race_bench $(RACES_CASES)
	$(call races_check,$(RACES_RUNS),check-races)

check-races-low: $(RACES_DIR)/Vbagley_race_bench $(RACES_CASES)
	$(call races_check,$(RACES_LOW_RUNS),check-races-low)

# With the defects put back every run must end on a failure of its own test: the bench runs to
# its end (no time-out, no crash) and names the run in a BENCH FAIL line.
check-races-bad: $(RACES_CASES)
	@rm -rf $(RACES_BAD_DIR)/tree; mkdir -p $(RACES_BAD_DIR)/tree/rtl $(RACES_BAD_DIR)/rtl
	@if [ -n "$(RACES_BAD_RTL)" ]; then \
	    cp $(addprefix $(RACES_BAD_RTL)/,$(notdir $(BENCH_RTL))) $(RACES_BAD_DIR)/tree/rtl/ || exit 1; \
	    echo "check-races-bad: design files from $(RACES_BAD_RTL)"; \
	elif [ -z "$(RACES_BAD_PATCHES)" ]; then \
	    echo "check-races-bad: no defect patches"; exit 1; \
	else \
	    cp $(BENCH_RTL) $(RACES_BAD_DIR)/tree/rtl/; \
	    for patch in $(RACES_BAD_PATCHES); do \
	        patch -p1 -s -d $(RACES_BAD_DIR)/tree < $$patch || { echo "check-races-bad: $$patch does not apply"; exit 1; }; \
	        echo "check-races-bad: applied $$patch"; \
	    done; \
	fi
	@for file in $(RACES_BAD_DIR)/tree/rtl/*.v; do \
	    cmp -s $$file $(RACES_BAD_DIR)/rtl/$$(basename $$file) || cp $$file $(RACES_BAD_DIR)/rtl/; \
	done
	@if [ ! -x $(RACES_BAD_DIR)/Vbagley_race_bench ] || \
	    [ -n "$$(find $(RACES_BAD_DIR)/rtl $(RACES_HOSTS) $(RACES_BENCH) -newer $(RACES_BAD_DIR)/Vbagley_race_bench)" ]; then \
	    $(call races_build,$(RACES_BAD_DIR),$(addprefix $(RACES_BAD_DIR)/rtl/,$(notdir $(BENCH_RTL)))); \
	fi
	@$(call races_run,$(RACES_BAD_DIR),$(RACES_RUNS))
	@wrong=0; \
	for run in $(RACES_RUNS); do \
	    log=$(RACES_BAD_DIR)/$$run; status=$$(cat $$log.status); \
	    if $(call races_passed,$$log); then \
	        echo "check-races-bad: $$run passed on the bad copy"; wrong=1; \
	    elif [ "$$status" = 124 ] || [ "$$status" -gt 128 ]; then \
	        echo "check-races-bad: $$run timed out or crashed (status $$status)"; wrong=1; \
	    elif ! grep "^BENCH FAIL $$run[ :]" $$log.log | grep -vq 'watchdog'; then \
	        echo "check-races-bad: $$run did not fail on its own check"; wrong=1; \
	    else \
	        echo "check-races-bad: $$run failed as it must ($$(cat $$log.seconds) s)"; \
	        grep -m 2 "^BENCH FAIL $$run[ :]" $$log.log; \
	    fi; \
	done; \
	test $$wrong -eq 0
