# scan outputs held low in functional mode, as a change on the layout flow's final database: new
# cells in place of filler, the changed nets routed alone and spliced in, then the database read back
ECO_BUILD ?= build/eco
TECH_LEF = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef

.PHONY: eco-place eco-route

eco-place: $(ECO_BUILD)/place/bagley_chip.def
eco-route: $(ECO_BUILD)/route/spliced.def

$(ECO_BUILD)/place/inputs.md5: $(START)/bagley_chip.odb FORCE
	$(call inputs_digest,$< $(FLOW_SCRIPTS) flow/scan_out_eco.tcl)

$(ECO_BUILD)/place/bagley_chip.def: $(ECO_BUILD)/place/inputs.md5
	ECO_START=$(START)/bagley_chip.odb ECO_OUTPUT=$(@D) $(call layout,flow/scan_out_eco.tcl,$(@D)/eco.log) \
	    || { grep -E '^eco:|^Error|ERROR' $(@D)/eco.log; exit 1; }
	@grep -E '^eco:' $(@D)/eco.log

$(ECO_BUILD)/place/changed_nets.txt: $(ECO_BUILD)/place/bagley_chip.def ;

$(ECO_BUILD)/route/inputs.md5: $(ECO_BUILD)/place/bagley_chip.def FORCE
	$(call inputs_digest,$< $(ECO_BUILD)/place/changed_nets.txt $(FLOW_SCRIPTS) flow/eco_nets.py flow/scan_out_route.tcl)

$(ECO_BUILD)/route/routed.def: $(ECO_BUILD)/route/inputs.md5
	python3 flow/eco_nets.py held $(ECO_BUILD)/place/bagley_chip.def --lef $(TECH_LEF) \
	    --changed $(ECO_BUILD)/place/changed_nets.txt --output $(@D)/scratch.def
	ECO_SCRATCH=$(@D)/scratch.def ECO_OUTPUT=$(@D) $(call layout,flow/scan_out_route.tcl,$(@D)/route.log) \
	    || { grep -E '^eco:|^Error|ERROR' $(@D)/route.log; exit 1; }
	@grep -E '^eco:' $(@D)/route.log
	rm $(@D)/scratch.def

$(ECO_BUILD)/route/spliced.def: $(ECO_BUILD)/route/routed.def
	python3 flow/eco_nets.py splice $(ECO_BUILD)/place/bagley_chip.def --routed $< \
	    --changed $(ECO_BUILD)/place/changed_nets.txt --output $@.new
	mv $@.new $@

$(FINAL)/inputs.md5: $(ECO_BUILD)/route/spliced.def FORCE
	$(call inputs_digest,$< $(CONSTRAINTS) $(FLOW_SCRIPTS) flow/scan_out_final.tcl)

$(FINAL)/bagley_chip.odb: $(FINAL)/inputs.md5
	ECO_DEF=$(ECO_BUILD)/route/spliced.def ECO_CHANGED=$(ECO_BUILD)/place/changed_nets.txt ECO_OUTPUT=$(@D) \
	    $(call layout,flow/scan_out_final.tcl,$(@D)/final.log) || { grep -E '^eco:|^Error|ERROR' $(@D)/final.log; exit 1; }
	@grep -E '^eco:' $(@D)/final.log

$(FINAL)/bagley_chip.def $(FINAL)/bagley_chip.v: $(FINAL)/bagley_chip.odb ;
