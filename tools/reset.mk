# four-state reset simulation of the RTL and of the routed netlist
SIMULATOR ?= poppy
SIMULATION_THREADS ?= 4
RESET_BUILD ?= build/reset
RESET_NETLIST ?= $(FINAL)/bagley_chip.v
RESET_SEED ?= 1
RESET_RTL ?= $(shell jq -r '.files[]' design.json)
RESET_BENCH = tests/reset/bagley_reset_tb.v

# kit cells, memories and pads
RESET_KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
RESET_SRAM = $(RESET_KIT)/sg13g2_sram/verilog
RESET_MACROS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist
RESET_LIBRARY = \
	$(RESET_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(RESET_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(RESET_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(RESET_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(foreach macro,$(RESET_MACROS),$(RESET_SRAM)/$(macro).v) \
	$(sort $(wildcard models/sg13g2_IOPad*.v))

# The cell models' timing checks are off, since no delays are annotated and a notifier would put
# an X into a register for a zero-delay race rather than for a missing reset.
# $(call reset_files,design files,file list)
reset_files = mkdir -p $(dir $(2)) && printf '%s\n' +define+FUNCTIONAL -nospecify \
    $(foreach file,$(RESET_LIBRARY),'-v $(file)') $(1) $(RESET_BENCH) > $(2)

# $(call reset_simulate,file list,log,plusargs)
reset_simulate = $(SIMULATOR) sim -f $(1) --top bagley_reset_tb --seed $(RESET_SEED) --timescale 1ns/1ps \
    --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS) $(3) > $(2) 2>&1

# a run passes on exit 0 with the bench's pass line
reset_verdict = status=$$?; grep -E '^checked|^at the end|RESET (PASS|FAIL)' $(1); \
    if [ $$status -ne 0 ] || ! grep -qx 'RESET PASS' $(1); then \
    grep -m 5 -E 'ERROR|error' $(1); echo "reset simulation failed (exit $$status), see $(1)"; exit 1; fi

.PHONY: check-reset check-reset-rtl check-reset-netlist check-reset-bad

check-reset: check-reset-rtl check-reset-netlist

check-reset-rtl:
	@$(call reset_files,$(RESET_RTL),$(RESET_BUILD)/rtl/files.f)
	@echo "reset simulation of the RTL"
	@$(call reset_simulate,$(RESET_BUILD)/rtl/files.f,$(RESET_BUILD)/rtl/sim.log); \
	    $(call reset_verdict,$(RESET_BUILD)/rtl/sim.log)

# The netlist is not a prerequisite, so that this check never starts the layout flow.
check-reset-netlist:
	@test -f $(RESET_NETLIST) || { echo "reset simulation: no netlist $(RESET_NETLIST)"; exit 1; }
	@$(call reset_files,$(RESET_NETLIST),$(RESET_BUILD)/netlist/files.f)
	@echo "reset simulation of $(RESET_NETLIST)"
	@$(call reset_simulate,$(RESET_BUILD)/netlist/files.f,$(RESET_BUILD)/netlist/sim.log); \
	    $(call reset_verdict,$(RESET_BUILD)/netlist/sim.log)

# the same bench on the RTL must fail when RST_N is never asserted
check-reset-bad:
	@$(call reset_files,$(RESET_RTL),$(RESET_BUILD)/no_reset/files.f)
	@if $(call reset_simulate,$(RESET_BUILD)/no_reset/files.f,$(RESET_BUILD)/no_reset/sim.log,+no_reset); then \
	    echo "the reset simulation passed with RST_N never asserted"; exit 1; fi
	@grep -o 'RESET FAIL.*' $(RESET_BUILD)/no_reset/sim.log
