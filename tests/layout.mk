BUILD ?= build
FINAL ?= $(BUILD)/flow/final
SIGNOFF_OUT ?= $(BUILD)/signoff/bagley
EM_CURRENTS ?= $(SIGNOFF_OUT)/ir
LAYOUT_DEF ?= $(FINAL)/bagley_chip.def
LAYOUT_GDS ?= $(FINAL)/bagley_chip.gds
EM_DEF ?= $(SIGNOFF_OUT)/layout/final.def
LAYOUT_BUILD ?= $(BUILD)/em
KIT_VIEWS ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref

.PHONY: check-em check-em-bad check-layout check-layout-bad

LAYOUT_LEFS = --tech-lef $(KIT_VIEWS)/sg13g2_stdcell/lef/sg13g2_tech.lef \
	--cell-lef $(KIT_VIEWS)/sg13g2_stdcell/lef/sg13g2_stdcell.lef --cell-lef $(KIT_VIEWS)/sg13g2_io/lef/sg13g2_io.lef \
	$(foreach lef,$(sort $(wildcard $(KIT_VIEWS)/sg13g2_sram/lef/*.lef)),--cell-lef $(lef))
CHECK_EM = python3 tests/check_em.py --def $(EM_DEF) $(LAYOUT_LEFS)
# the keep-out item reads the GDS, which takes the kit's layout viewer module
PYTHON_EXE ?= python3
CHECK_LAYOUT = $(PYTHON_EXE) tests/check_layout.py $(LAYOUT_LEFS)

# current density of the supply grid, from the sign-off run's current files and the DEF it analysed
check-em:
	@mkdir -p $(LAYOUT_BUILD)
	$(CHECK_EM) --currents $(EM_CURRENTS) > $(LAYOUT_BUILD)/check_em.log 2>&1 \
	    || { grep -E '^em ' $(LAYOUT_BUILD)/check_em.log || tail -n 5 $(LAYOUT_BUILD)/check_em.log; exit 1; }
	@grep -E '^em ' $(LAYOUT_BUILD)/check_em.log

# the same check must fail once one Metal1 segment of VDD carries 1 mA
check-em-bad:
	@mkdir -p $(LAYOUT_BUILD)/bad
	awk -F, -v OFS=, 'NR > 1 && $$1 == "Metal1" && $$4 == "Metal1" && !done { $$7 = "1.0e-03"; done = 1 } { print }' \
	    $(EM_CURRENTS)/VDD.current.csv > $(LAYOUT_BUILD)/bad/VDD.current.csv
	@if $(CHECK_EM) --currents $(LAYOUT_BUILD)/bad --nets VDD > $(LAYOUT_BUILD)/check_em_bad.log 2>&1; then \
	    echo "the check passed a segment over its limit"; exit 1; fi
	@grep -E '^em  FAIL' $(LAYOUT_BUILD)/check_em_bad.log
	@grep -qE '^em  FAIL  Metal1 (cell pins )?worst .*, 1 over the limit$$' $(LAYOUT_BUILD)/check_em_bad.log

# routing and strap layers and utilization of the final layout, and the keep-out in its GDS
check-layout:
	@mkdir -p $(LAYOUT_BUILD)
	$(CHECK_LAYOUT) --def $(LAYOUT_DEF) --gds $(LAYOUT_GDS) > $(LAYOUT_BUILD)/check_layout.log 2>&1 \
	    || { grep -E ' (pass|FAIL) |failed' $(LAYOUT_BUILD)/check_layout.log \
	    || tail -n 5 $(LAYOUT_BUILD)/check_layout.log; exit 1; }
	@grep -E ' (pass|FAIL) |failed' $(LAYOUT_BUILD)/check_layout.log

# the same check must fail on a copy with one signal wire moved to TopMetal1, one strap to Metal4
# and the rows below 1000 um taken out, which shrinks the core, and on a GDS with a TopMetal2 square
# in the keep-out
check-layout-bad:
	@mkdir -p $(LAYOUT_BUILD)/bad
	$(PYTHON_EXE) tests/add_shape.py $(LAYOUT_GDS) $(LAYOUT_BUILD)/bad/bagley_chip.gds 134 0 3000 3000 10 \
	    > $(LAYOUT_BUILD)/add_shape.log 2>&1 || { cat $(LAYOUT_BUILD)/add_shape.log; exit 1; }
	awk '/^NETS /{ nets = 1 } /^END NETS/ { nets = 0 } /^SPECIALNETS /{ special = 1 } /^END SPECIALNETS/ { special = 0 } \
	    /^UNITS DISTANCE MICRONS/ { units = $$4 } /^ROW / && $$5 < 1000 * units { next } \
	    nets && !wire && /NEW Metal3 \( [0-9]+ [0-9]+ \) \(/ { sub(/NEW Metal3/, "NEW TopMetal1"); wire = 1 } \
	    special && !strap && /Metal5 [0-9]+ \+ SHAPE STRIPE \( [0-9]+ [0-9]+ \) \(/ { sub(/Metal5/, "Metal4"); strap = 1 } \
	    { print }' $(LAYOUT_DEF) > $(LAYOUT_BUILD)/bad/bagley_chip.def
	@if $(CHECK_LAYOUT) --def $(LAYOUT_BUILD)/bad/bagley_chip.def --gds $(LAYOUT_BUILD)/bad/bagley_chip.gds \
	    > $(LAYOUT_BUILD)/check_layout_bad.log 2>&1; then \
	    echo "the check passed a signal wire on TopMetal1, a strap on Metal4, a smaller core and a shape in the keep-out"; exit 1; fi
	@grep FAIL $(LAYOUT_BUILD)/check_layout_bad.log
	@grep -qE '^signal layers +FAIL  1 wires or vias outside .*, first TopMetal1 ' $(LAYOUT_BUILD)/check_layout_bad.log
	@grep -qE '^strap layers +FAIL  1 supply wires off .*, first STRIPE Metal4 ' $(LAYOUT_BUILD)/check_layout_bad.log
	@grep -qE '^utilization +FAIL  ' $(LAYOUT_BUILD)/check_layout_bad.log
	@grep -qE '^keep-out +FAIL  1 layers with shapes in the .*: 134/0 1 shapes 0 texts$$' $(LAYOUT_BUILD)/check_layout_bad.log
