SHELL := /bin/bash
BUILD ?= build
SIGNOFF ?= signoff
SIGNOFF_CONFIG ?= signoff/bagley.toml
SIGNOFF_CORES ?= 8

.PHONY: all ci signoff signoff-verdict function

all: place

include model/cases.mk
include tb/bench.mk
include tests/gates.mk
include tests/survivors.mk
include tests/walk.mk
include tests/restart.mk
include tests/restart_long.mk
include tests/races.mk
include tests/antenna.mk
include flow/flow.mk
include tests/scan.mk
include tests/scan_low.mk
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

# runs each step, counts the failures and goes on
define count_steps
	@passed=0; failed=0; \
	for step in $(1); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# every check of continuous integration
CI_STEPS = check-model function check-gate check-gate-bad check-gates check-gates-bad check-ring check-ring-bad check-survivors check-survivors-bad check-walk check-walk-bad check-restart check-restart-bad check-restart-long check-restart-long-bad check-races check-races-bad check-reset-rtl check-reset-bad place check-floorplan check-floorplan-flipped \
    check-sources check-sources-moved equivalence early

ci:
	$(call count_steps,$(CI_STEPS))

# the project's own checks of the finished layout, each beside the case that it must fail
OWN_CHECKS = check-sources check-sources-moved check-clock check-clock-tight clock-report check-scan check-scan-cut check-scan-low check-scan-low-bypass \
    check-reset check-reset-bad check-gate check-gate-bad check-gates check-gates-bad check-ring check-ring-bad check-survivors check-survivors-bad check-walk check-walk-bad check-restart check-restart-bad check-restart-long check-restart-long-bad check-races check-races-bad check-races-low check-em check-em-bad check-layout check-layout-bad handoff

# the whole level from a clean checkout to GDS, then the sign-off and the project's own checks
signoff: final gds
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --out $(BUILD)/signoff/bagley \
	    > $(BUILD)/signoff.log 2>&1; grep -E '^(PASS|FAIL|N/A|OPEN) |^figures|^SIGNOFF' $(BUILD)/signoff.log
	$(call count_steps,$(OWN_CHECKS) signoff-verdict)

signoff-verdict:
	@$(call signoff_verdict,$(BUILD)/signoff.log)
