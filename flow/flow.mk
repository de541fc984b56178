include tools/tools.mk

FLOW_BUILD ?= build/flow
FLOW_THREADS ?= 4
FLOW_SDC ?= constraints/bagley_func.sdc
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
OPENROAD ?= openroad

export FLOW_BUILD FLOW_THREADS FLOW_SDC

# the constraints may source files beside them
CONSTRAINTS = $(sort $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc))
FLOW_SCRIPTS = flow/settings.tcl flow/setup.tcl tools/tools.mk

.PHONY: synth floorplan place cts check-floorplan check-floorplan-flipped early FORCE
.DELETE_ON_ERROR:
synth: $(FLOW_BUILD)/synth/bagley_chip.v
floorplan: $(FLOW_BUILD)/floorplan/bagley_chip.odb
place: $(FLOW_BUILD)/place/bagley_chip.odb $(FLOW_BUILD)/place/bagley_chip.png

# each stage keeps the digest of its inputs, rewritten only when their content changes, so make
# redoes a stage only for a real change
define inputs_digest
	@mkdir -p $(@D)
	@md5sum $(1) > $@.files
	@md5sum < $@.files > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(FLOW_BUILD)/synth/sources.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(abspath $(RTL_FILES)) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_BUILD)/synth/inputs.md5: $(FLOW_BUILD)/synth/sources.f FORCE
	$(call inputs_digest,$(RTL_FILES) $< $(CONSTRAINTS) tools/synth.tcl tools/tools.mk)

$(FLOW_BUILD)/synth/bagley_chip.v: $(FLOW_BUILD)/synth/inputs.md5
	$(call synthesize,$(FLOW_BUILD)/synth/sources.f,$(FLOW_SDC),$(@D))
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/results.txt

# floorplan, scan flops and power grid
$(FLOW_BUILD)/floorplan/inputs.md5: $(FLOW_BUILD)/synth/bagley_chip.v FORCE
	$(call inputs_digest,$< $(CONSTRAINTS) $(FLOW_SCRIPTS) flow/floorplan.tcl flow/scan.tcl flow/pdn.tcl)

$(FLOW_BUILD)/floorplan/bagley_chip.odb: $(FLOW_BUILD)/floorplan/inputs.md5
	FLOW_NETLIST=$(FLOW_BUILD)/synth/bagley_chip.v $(call layout,flow/floorplan.tcl,$(@D)/floorplan.log)
	@grep -E '^(floorplan|pdn):' $(@D)/floorplan.log

# scan chains and placement
$(FLOW_BUILD)/place/inputs.md5: $(FLOW_BUILD)/floorplan/bagley_chip.odb FORCE
	$(call inputs_digest,$< $(CONSTRAINTS) $(FLOW_SCRIPTS) flow/scan.tcl flow/place.tcl flow/checks.tcl)

$(FLOW_BUILD)/place/bagley_chip.odb: $(FLOW_BUILD)/place/inputs.md5
	$(call layout,flow/place.tcl,$(@D)/place.log) || { grep -E '^check: FAIL|^Error' $(@D)/place.log; exit 1; }
	@grep -E '^scan:|^worst slack|^tns' $(@D)/place.log

$(FLOW_BUILD)/place/bagley_chip.def $(FLOW_BUILD)/place/bagley_chip.v: $(FLOW_BUILD)/place/bagley_chip.odb ;

$(FLOW_BUILD)/place/bagley_chip.png: $(FLOW_BUILD)/place/bagley_chip.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_BUILD)/place/bagley_chip.def PICTURE_FILE=$@ \
	    $(OPENROAD) -exit flow/picture.tcl > $(@D)/picture.log 2>&1

# clock tree and repair, not yet part of the checks
cts: $(FLOW_BUILD)/cts/bagley_chip.odb

$(FLOW_BUILD)/cts/inputs.md5: $(FLOW_BUILD)/place/bagley_chip.odb FORCE
	$(call inputs_digest,$< $(CONSTRAINTS) $(FLOW_SCRIPTS) flow/scan.tcl flow/cts.tcl)

$(FLOW_BUILD)/cts/bagley_chip.odb: $(FLOW_BUILD)/cts/inputs.md5
	CTS_OPTIONS="$(CTS_OPTIONS)" $(call layout,flow/cts.tcl,$(@D)/cts.log)
	@grep -E '^cts:' $(@D)/cts.log

# the placed design against the floorplan and scan targets
check-floorplan: $(FLOW_BUILD)/place/bagley_chip.odb
	CHECK_DEF=$(FLOW_BUILD)/place/bagley_chip.def $(OPENROAD) -exit tests/check_floorplan.tcl \
	    > $(FLOW_BUILD)/place/check_floorplan.log 2>&1 || { grep -E ' (pass|FAIL) |failed' $(FLOW_BUILD)/place/check_floorplan.log; exit 1; }
	@grep -E ' (pass|FAIL) |failed' $(FLOW_BUILD)/place/check_floorplan.log

# the same check must fail once a score macro is flipped to face away from the logic
check-floorplan-flipped: $(FLOW_BUILD)/place/bagley_chip.odb
	sed -E '/u_score_store[./]u_bank0[./]u_sram [A-Z]/s/\) N ;/) FS ;/' $(FLOW_BUILD)/place/bagley_chip.def \
	    > $(FLOW_BUILD)/place/flipped.def
	@if CHECK_DEF=$(FLOW_BUILD)/place/flipped.def $(OPENROAD) -exit tests/check_floorplan.tcl \
	    > $(FLOW_BUILD)/place/check_flipped.log 2>&1; then \
	    echo "the check passed a flipped macro"; exit 1; fi
	@grep FAIL $(FLOW_BUILD)/place/check_flipped.log
	@grep -q 'FAIL  u_score_store/u_bank0 MX, pins not on the south edge' $(FLOW_BUILD)/place/check_flipped.log

# sign-off's early run on the placed design, which passes only as PARTIAL with no failed check
SIGNOFF_CONFIG ?= signoff/bagley.toml
early: $(FLOW_BUILD)/place/bagley_chip.def
	signoff run $(SIGNOFF_CONFIG) --early $< --out $(FLOW_BUILD)/early > $(FLOW_BUILD)/early.log 2>&1; \
	    tail -n 1 $(FLOW_BUILD)/early.log
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    failed = [name for name, check in report["checks"].items() if check["status"] not in ("pass", "n/a")]; \
	    print("early: " + ("failed " + " ".join(failed) if failed else report["verdict"])); \
	    sys.exit(report["verdict"] != "PARTIAL" or bool(failed))' $(FLOW_BUILD)/early/report.json

FORCE:

include tools/equivalence.mk
