DIST_ENTRIES ?= 16
BUILD ?= build

.PHONY: cases check-model

cases:
	python3 model/gen_cases.py --dist-entries $(DIST_ENTRIES) --out tests/cases

# each injected fault must be rejected by the image checks
check-model:
	python3 model/gen_cases.py --quiet --dist-entries $(DIST_ENTRIES) --check tests/cases
	python3 tests/cases/races/gen_race_cases.py --check tests/cases/races > /dev/null
	python3 tests/cases/record_pops/gen_record_pops.py --check tests/cases/record_pops > /dev/null
	mkdir -p $(BUILD)/model
	for fault in odd-arc-start wide-node; do \
		if python3 model/gen_cases.py --quiet --dist-entries $(DIST_ENTRIES) --inject $$fault > $(BUILD)/model/inject-$$fault.log 2>&1; then \
			echo "check-model: image with fault $$fault accepted"; exit 1; \
		fi; \
		grep -E "odd address|does not fit 16 bits" $(BUILD)/model/inject-$$fault.log || exit 1; \
	done
	@echo "check-model: passed"
