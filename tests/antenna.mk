# antenna ratios of the final GDS by a strict copy of the kit's antenna deck, which also judges the
# pad inputs that the sign-off's antenna check does not see (their LEF gives no gate area)
SHELL := /bin/bash
BUILD ?= build
FINAL ?= $(BUILD)/flow/final
ANTENNA_DIR ?= $(BUILD)/antenna
ANTENNA_THREADS ?= 2
KLAYOUT ?= klayout
PYTHON_EXE ?= python3
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

# The kit's deck counts a source or drain that only a higher metal joins as a diode at every
# layer, so it passes most unprotected gates. The copy, made at run time in build/ as the
# sign-off's help "closing" (section ihp-sg13g2) gives it, counts a diode only where it is larger
# than 0.16 um2 and joined at that layer, and judges every net against the ratio of 200.
ANTENNA_EDIT := -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(\#{var})/area(d) > 0.16 ? 0 : &/' \
	-e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|"

.PHONY: check-antenna

$(ANTENNA_DIR)/strict.drc: $(KIT_DECKS)/antenna.drc
	@mkdir -p $(@D)
	sed $(ANTENNA_EDIT) $< > $@.new
	@edits=$$(diff $< $@.new | grep -c '^>'); \
	if [ "$$edits" != 4 ]; then echo "check-antenna: the deck edit changed $$edits lines, not 4"; exit 1; fi
	mv $@.new $@

# $(call antenna_run,name,gds): the deck on a GDS, its report and log in build/antenna
antenna_run = $(KLAYOUT) -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(2) -rd topcell=bagley_chip \
	-rd report=$(abspath $(ANTENNA_DIR))/$(1).lyrdb -rd threads=$(ANTENNA_THREADS) > $(ANTENNA_DIR)/$(1).log 2>&1; \
	echo $$? > $(ANTENNA_DIR)/$(1).status

# The final GDS must show no marker. Its failing case, run beside it, is a copy without any of the
# antenna diodes (the router's, 8 in release 1.3, and the 13 in front of the output pads), which must show at
# least one. A third copy, without the 13 pad diodes alone, is run beside them and its markers are
# reported, not judged: it shows what those diodes add. About an hour (51 minutes on release 1.3).
ANTENNA_RUNS := final no_diodes no_pad_diodes

check-antenna: $(ANTENNA_DIR)/strict.drc $(FINAL)/bagley_chip.gds $(FINAL)/bagley_chip.def
	rm -f $(foreach run,$(ANTENNA_RUNS),$(ANTENNA_DIR)/$(run).*)
	$(PYTHON_EXE) tests/antenna/drop_diodes.py all $(FINAL)/bagley_chip.def $(FINAL)/bagley_chip.gds \
	    $(ANTENNA_DIR)/no_diodes.gds | tail -n 1
	$(PYTHON_EXE) tests/antenna/drop_diodes.py pads $(FINAL)/bagley_chip.def $(FINAL)/bagley_chip.gds \
	    $(ANTENNA_DIR)/no_pad_diodes.gds | tail -n 1
	@{ $(call antenna_run,final,$(FINAL)/bagley_chip.gds); } & \
	{ $(call antenna_run,no_diodes,$(ANTENNA_DIR)/no_diodes.gds); } & \
	{ $(call antenna_run,no_pad_diodes,$(ANTENNA_DIR)/no_pad_diodes.gds); } & \
	wait
	@failed=0; \
	for run in $(ANTENNA_RUNS); do \
	    if [ "$$(cat $(ANTENNA_DIR)/$$run.status)" != 0 ]; then \
	        echo "check-antenna: the deck stopped on $$run"; tail -n 3 $(ANTENNA_DIR)/$$run.log; failed=1; continue; fi; \
	    python3 tests/antenna/markers.py $(ANTENNA_DIR)/$$run.lyrdb $(ANTENNA_DIR)/$$run.log \
	        > $(ANTENNA_DIR)/$$run.markers || { cat $(ANTENNA_DIR)/$$run.markers; failed=1; continue; }; \
	    sed "s/^/$$run: /" $(ANTENNA_DIR)/$$run.markers; \
	done; \
	test $$failed -eq 0 || exit 1; \
	final=$$(sed -n 's/^antenna markers //p' $(ANTENNA_DIR)/final.markers); \
	bad=$$(sed -n 's/^antenna markers //p' $(ANTENNA_DIR)/no_diodes.markers); \
	pads=$$(sed -n 's/^antenna markers //p' $(ANTENNA_DIR)/no_pad_diodes.markers); \
	echo "check-antenna: without the pad diodes alone, $$pads markers (reported, not judged)"; \
	if [ "$$final" != 0 ]; then echo "check-antenna: $$final markers on the final GDS"; exit 1; \
	elif [ "$$bad" = 0 ]; then echo "check-antenna: the copy without the antenna diodes shows no marker"; exit 1; \
	else echo "check-antenna: final GDS clean, the copy without the antenna diodes $$bad markers, as it must"; fi
