# equivalence of the placed netlist, scan flops and chains included, with the RTL
EQUIVALENCE ?= eqcheck
EQUIVALENCE_BUILD ?= $(FLOW_BUILD)/equivalence
EQUIVALENCE_WALL ?= 1800

comma := ,
space := $(subst ,, )
KIT_VIEWS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
MACRO_CELLS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
CELL_LIBERTY = $(KIT_VIEWS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
PAD_LIBERTY = $(KIT_VIEWS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
MACRO_LIBERTY = $(foreach macro,$(MACRO_CELLS),$(KIT_VIEWS)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)

# scan output pads, whose inputs the chains drive and the RTL ties low
drop_scan_outputs = awk '/^ *sg13g2_IOPad[A-Za-z0-9]* u_pad_SCAN_OUT_[0-9]+ \(/ { skip = 1 } \
    skip { if (/\);$$/) skip = 0; next } { print }'

# The kit marks the input pad as a pad cell, which the checker takes as a black box, so that the
# constants and clocks on the ports would stop at the pads. A run-time copy of the pad view drops
# the mark, and the pad then reads as its function (p2c = pad).
#
# Job keys that narrow the claim:
#   mode replace with free registers, since the lockup latches of the chains have no partner in the
#     RTL and pairing register by register refuses them (the golden powers up in whatever state serves)
#   constants SCAN_EN and TEST_MODE at 0, for functional mode, in which chains and test clock muxes idle
#   control_rule off, since there are four clocks, so glitches on clocks and resets are left unchecked
#   coarse_cells, since the reference holds the word-level cells that synthesis writes for it
#
# The checker runs in the real folder, since it refuses a path through a link, with its inputs one
# folder below.
.PHONY: equivalence
equivalence: $(EQUIVALENCE_BUILD)/equivalent

$(EQUIVALENCE_BUILD)/equivalent: $(FLOW_BUILD)/place/bagley_chip.v $(RTL_FILES) tools/equivalence.mk
	rm -rf $(@D)
	mkdir -p $(@D)/in
	$(SYNTHESIS) ref --top bagley_chip $(foreach lib,$(CELL_LIBERTY) $(PAD_LIBERTY) $(MACRO_LIBERTY),--lib $(lib)) \
	    --all-boxes --remove-port SCAN_OUT --findings $(@D)/in/findings.txt --threads $(FLOW_THREADS) \
	    -o $(@D)/in/rtl.v $(RTL_FILES) > $(@D)/reference.log 2>&1
	$(drop_scan_outputs) $(@D)/in/rtl.v > $(@D)/in/reference.v
	sed -e '/^ *SCAN_OUT,$$/d' -e 's/^ *output \[3:0\] SCAN_OUT;/ wire [3:0] SCAN_OUT;/' $< \
	    | $(drop_scan_outputs) > $(@D)/in/netlist.v
	sed -e '/cell *(sg13g2_IOPadIn)/,/pad_cell/{/pad_cell : true;/d}' $(PAD_LIBERTY) > $(@D)/in/pads.lib
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/reference.v', 'in/rtl.v.boxes']" \
	    "  - ['in/netlist.v', 'in/rtl.v.boxes']" \
	    "verilog_design1_top: bagley_chip" \
	    "verilog_design2_top: bagley_chip" \
	    "liberty_files: [$(subst $(space),$(comma)$(space),$(strip $(CELL_LIBERTY) in/pads.lib $(MACRO_LIBERTY)))]" \
	    "mode: replace" \
	    "golden_x: free" \
	    "coarse_cells: true" \
	    "clock: [CLK_IN, RCK, SCK, SCLK]" \
	    "constants: {SCAN_EN: 0, TEST_MODE: 0}" \
	    "control_rule: off" \
	    "threads: $(FLOW_THREADS)" \
	    "budget_wall_s: $(EQUIVALENCE_WALL)" \
	    "report_json: report.json" \
	    "log_file: eqcheck.log" \
	    > $(@D)/job.yaml
	cd $$(realpath $(@D)) && $(EQUIVALENCE) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -h 'Verdict:' run.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: not proved (exit $$status), see $(@D)/run.log"; exit 1; fi
	touch $@
