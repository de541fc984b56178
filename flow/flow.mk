include tools/tools.mk

FLOW_BUILD ?= build/flow
# the layout repeats exactly only at one thread count
FLOW_THREADS ?= 8
FLOW_SDC ?= constraints/bagley_func.sdc
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
OPENROAD ?= openroad

export FLOW_BUILD FLOW_THREADS FLOW_SDC

# the constraints may source files beside them
CONSTRAINTS = $(sort $(FLOW_SDC) $(wildcard $(dir $(FLOW_SDC))*.sdc))
FLOW_SCRIPTS = flow/settings.tcl flow/setup.tcl tools/tools.mk

.PHONY: synth floorplan place cts route eco start final gds clock-report check-clock check-clock-tight handoff check-floorplan check-floorplan-flipped \
    check-sources check-sources-moved early FORCE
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

# global and detailed routing
route: $(FLOW_BUILD)/route/bagley_chip.odb

$(FLOW_BUILD)/route/inputs.md5: $(FLOW_BUILD)/cts/bagley_chip.odb FORCE
	$(call inputs_digest,$< $(CONSTRAINTS) $(FLOW_SCRIPTS) flow/route.tcl)

$(FLOW_BUILD)/route/bagley_chip.odb: $(FLOW_BUILD)/route/inputs.md5
	$(call layout,flow/route.tcl,$(@D)/route.log) || { grep -E '^route:|^Error|ERROR' $(@D)/route.log; exit 1; }
	@grep -E '^route:' $(@D)/route.log

$(FLOW_BUILD)/route/bagley_chip.def $(FLOW_BUILD)/route/bagley_chip.v: $(FLOW_BUILD)/route/bagley_chip.odb ;

# engineering change on the routed design, for the last timing and electrical misses of a mode
ECO_SDC ?= constraints/bagley_shift.sdc
eco: $(FLOW_BUILD)/eco/bagley_chip.odb

$(FLOW_BUILD)/eco/inputs.md5: $(FLOW_BUILD)/route/bagley_chip.odb FORCE
	$(call inputs_digest,$< $(CONSTRAINTS) $(FLOW_SCRIPTS) flow/eco.tcl)

$(FLOW_BUILD)/eco/bagley_chip.odb: $(FLOW_BUILD)/eco/inputs.md5
	mkdir -p $(@D)
	ECO_SDC=$(ECO_SDC) $(call layout,flow/eco.tcl,$(@D)/eco.log) || { grep -E '^eco:|^Error|ERROR' $(@D)/eco.log; exit 1; }
	@grep -E '^eco:' $(@D)/eco.log

# final database of the layout flow, from the timing repair or, with FINAL_STAGE=route, from the router
FINAL_STAGE ?= eco
START = $(FLOW_BUILD)/final
FINAL ?= $(START)
start: $(START)/bagley_chip.odb

$(START)/bagley_chip.odb: $(FLOW_BUILD)/$(FINAL_STAGE)/bagley_chip.odb
	mkdir -p $(@D)
	cp $(FLOW_BUILD)/$(FINAL_STAGE)/bagley_chip.def $(FLOW_BUILD)/$(FINAL_STAGE)/bagley_chip.v $(@D)/
	cp $< $@

$(START)/bagley_chip.def $(START)/bagley_chip.v: $(START)/bagley_chip.odb ;

final: $(FINAL)/bagley_chip.odb $(FINAL)/bagley_chip.png

$(FINAL)/bagley_chip.png: $(FINAL)/bagley_chip.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL)/bagley_chip.def PICTURE_FILE=$@ \
	    $(OPENROAD) -exit flow/picture.tcl > $(@D)/picture.log 2>&1

# GDS: the routed DEF with the kit's cells, pads and memories, the kit's seal ring, then fill. The
# kit's fill script had not finished the metals of this die after 15 minutes, so the fill is our own.
KLAYOUT ?= klayout
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
kit_klayout = PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/$(1)
gds: $(FINAL)/bagley_chip.gds

$(FINAL)/bagley_chip.gds: $(FINAL)/bagley_chip.odb flow/gds_merge.py flow/gds_fill.py
	$(KLAYOUT) -zz -r flow/gds_merge.py -rd def_file=$(FINAL)/bagley_chip.def -rd top_name=bagley_chip \
	    -rd output=$(FINAL)/merged.gds > $(FINAL)/gds.log 2>&1
	die=$$(awk '/^UNITS DISTANCE MICRONS/ { units = $$4 } /^DIEAREA/ { print $$7 / units }' $(FINAL)/bagley_chip.def); \
	    $(call kit_klayout,sealring.py) -rd width=$$die -rd height=$$die -rd input=$(FINAL)/merged.gds \
	    -rd output=$(FINAL)/sealed.gds >> $(FINAL)/gds.log 2>&1
	$(KLAYOUT) -zz -r flow/gds_fill.py -rd input_file=$(FINAL)/sealed.gds -rd def_file=$(FINAL)/bagley_chip.def \
	    -rd output_file=$(FINAL)/filled.gds >> $(FINAL)/gds.log 2>&1
	mv $(FINAL)/filled.gds $@
	rm $(FINAL)/merged.gds $(FINAL)/sealed.gds
	@grep -E '^(gds|fill):' $(FINAL)/gds.log

# the report of memory clock pins and their flops, and the clock targets
CLOCK_REPORT = $(FINAL)/clock_report.txt
clock-report: $(CLOCK_REPORT)

$(CLOCK_REPORT): $(FINAL)/bagley_chip.odb flow/clock_report.tcl
	FINAL_ODB=$< CLOCK_REPORT=$@ CLOCK_SINKS=$(FINAL)/clock_sinks.tsv $(call layout,flow/clock_report.tcl,$(FINAL)/clock_report.log) \
	    || { grep -E '^Error' $(FINAL)/clock_report.log; exit 1; }

check-clock: $(FINAL)/bagley_chip.odb
	CHECK_ODB=$< $(call layout,tests/check_clock.tcl,$(FINAL)/check_clock.log) \
	    || { grep -E ' (pass|FAIL) |^Error' $(FINAL)/check_clock.log; exit 1; }
	@grep -E ' (pass|FAIL) ' $(FINAL)/check_clock.log

# the same check must fail on each figure once its limit lies below what the tree reaches
check-clock-tight: $(FINAL)/bagley_chip.odb
	@if CHECK_ODB=$< CHECK_INSERTION=2.0 CHECK_SPREAD=0.3 CHECK_HOLD_SHARE=0.1 \
	    $(call layout,tests/check_clock.tcl,$(FINAL)/check_clock_tight.log); then \
	    echo "the check passed figures over their limits"; exit 1; fi
	@grep -E ' FAIL ' $(FINAL)/check_clock_tight.log
	@grep -qE 'insertion +FAIL  slow corner' $(FINAL)/check_clock_tight.log
	@grep -qE 'spread +FAIL  slow corner' $(FINAL)/check_clock_tight.log
	@grep -qE 'hold_cells +FAIL ' $(FINAL)/check_clock_tight.log

# hand-off views
HANDOFF ?= build/handoff
HANDOFF_CORNERS = slow typical fast
SIGNOFF_CORNER_slow = slow_1p08V_125C
SIGNOFF_CORNER_typical = typ_1p20V_25C
SIGNOFF_CORNER_fast = fast_1p32V_m40C
handoff: $(HANDOFF)/bagley_chip.gds $(HANDOFF)/bagley_chip.v $(HANDOFF)/bagley_chip.lef $(HANDOFF)/pads.txt \
    $(HANDOFF)/clock_report.txt $(addprefix $(HANDOFF)/,$(notdir $(CONSTRAINTS))) \
    $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/bagley_chip_$(corner).lib $(HANDOFF)/bagley_chip_$(corner).spef)

$(HANDOFF)/bagley_chip.gds: $(FINAL)/bagley_chip.gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/bagley_chip.v: $(FINAL)/bagley_chip.v
	mkdir -p $(@D)
	cp $< $@

$(addprefix $(HANDOFF)/,$(notdir $(CONSTRAINTS))): $(HANDOFF)/%: $(dir $(FLOW_SDC))%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/clock_report.txt: $(CLOCK_REPORT)
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/pads.txt: $(FINAL)/bagley_chip.def flow/pad_list.py
	mkdir -p $(@D)
	python3 flow/pad_list.py $< > $@

# the sign-off's own extraction of the final layout at each corner, in a run of its own
HANDOFF_SIGNOFF = $(BUILD)/signoff/handoff
$(HANDOFF_SIGNOFF)/report.json: $(FINAL)/bagley_chip.odb
	mkdir -p $(@D)
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --only parasitics --out $(@D) > $(@D).log 2>&1; \
	    grep -E '^(PASS|FAIL) +parasitics' $(@D).log
	@grep -qE '^PASS +parasitics' $(@D).log

$(HANDOFF)/bagley_chip_%.spef: $(HANDOFF_SIGNOFF)/report.json
	mkdir -p $(@D)
	cp $(HANDOFF_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$*).spef $@

# each corner's timing view in a session of its own, since with several corners loaded a view takes
# the slow corner's delays; the slow session also writes the abstract
$(HANDOFF)/bagley_chip_%.lib: $(FINAL)/bagley_chip.odb $(HANDOFF)/bagley_chip_%.spef flow/views.tcl
	mkdir -p $(@D)
	FINAL_ODB=$(FINAL)/bagley_chip.odb VIEW_CORNER=$* VIEW_SPEF=$(HANDOFF)/bagley_chip_$*.spef HANDOFF=$(HANDOFF) \
	    $(call layout,flow/views.tcl,$(HANDOFF)/views_$*.log) || { grep -E '^Error' $(HANDOFF)/views_$*.log; exit 1; }

$(HANDOFF)/bagley_chip.lef: $(HANDOFF)/bagley_chip_slow.lib ;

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

# the sign-off configuration feeds VDD and VSS at the points that the grid script printed
SOURCES_CONFIG ?= signoff/bagley_common.toml
check-sources: $(FLOW_BUILD)/floorplan/bagley_chip.odb
	python3 tests/check_sources.py $(FLOW_BUILD)/floorplan/floorplan.log $(SOURCES_CONFIG)

# the same check must fail once a feed point is moved
check-sources-moved: $(FLOW_BUILD)/floorplan/bagley_chip.odb
	sed -E '/^sources.VDD/s/\["TopMetal2", ([0-9.]+), /["TopMetal2", 1\1, /' $(SOURCES_CONFIG) > $(FLOW_BUILD)/floorplan/moved.toml
	@if python3 tests/check_sources.py $(FLOW_BUILD)/floorplan/floorplan.log $(FLOW_BUILD)/floorplan/moved.toml \
	    > $(FLOW_BUILD)/floorplan/check_moved.log; then echo "the check passed a moved feed point"; exit 1; fi
	@grep 'sources FAIL  VDD' $(FLOW_BUILD)/floorplan/check_moved.log

# sign-off's early run on the placed design, which passes only as PARTIAL with no failed check
FLOW_SIGNOFF_CONFIG ?= signoff/bagley.toml
early: $(FLOW_BUILD)/place/bagley_chip.def
	signoff run $(FLOW_SIGNOFF_CONFIG) --early $< --out $(FLOW_BUILD)/early > $(FLOW_BUILD)/early.log 2>&1; \
	    tail -n 1 $(FLOW_BUILD)/early.log
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	    failed = [name for name, check in report["checks"].items() if check["status"] not in ("pass", "n/a")]; \
	    print("early: " + ("failed " + " ".join(failed) if failed else report["verdict"])); \
	    sys.exit(report["verdict"] != "PARTIAL" or bool(failed))' $(FLOW_BUILD)/early/report.json

FORCE:

include tools/equivalence.mk

# the small picture of the final layout that the README shows
runs/bagley_layout.png: $(FINAL)/bagley_chip.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL)/bagley_chip.def PICTURE_FILE=$@ PICTURE_WIDTH=480 \
	    $(OPENROAD) -exit flow/picture.tcl > $(FINAL)/small_picture.log 2>&1
