SHELL := /bin/bash
BUILD ?= build
SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/bagley.toml
SIGNOFF_CORES ?= 8

.PHONY: all ci signoff function

all: place

include model/cases.mk
include tb/bench.mk
include flow/flow.mk
include tests/scan.mk
include tools/reset.mk
include tests/layout.mk

# a run passes here when the verdict names no failed check
signoff_verdict = grep -E '^SIGNOFF (PASS|OPEN|PARTIAL)' $(1) && ! grep -qE '^FAIL ' $(1)

# lock, design, bench, coverage and mutants on the RTL
function:
	mkdir -p $(BUILD)/ci
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) \
	    --out $(BUILD)/ci/function > $(BUILD)/ci/function.log 2>&1; \
	    grep -E '^(PASS|FAIL|N/A|OPEN) |^figures|^SIGNOFF' $(BUILD)/ci/function.log; \
	    $(call signoff_verdict,$(BUILD)/ci/function.log)

# every check of continuous integration, each counted
CI_STEPS = check-model function check-reset-rtl check-reset-bad place check-floorplan check-floorplan-flipped \
    equivalence early

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the whole level from a clean checkout to GDS, then the sign-off and the project's own checks
signoff: final gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/bagley \
	    > $(BUILD)/signoff.log 2>&1; grep -E '^(PASS|FAIL|N/A|OPEN) |^figures|^SIGNOFF' $(BUILD)/signoff.log
	$(MAKE) --no-print-directory check-clock clock-report
