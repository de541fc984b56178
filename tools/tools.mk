# synthesis, place and route
SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr

# $(call synthesize,source list,constraints,output folder)
synthesize = $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) $(FLOW_THREADS) > $(3)/synth.log 2>&1

# $(call layout,script,log)
layout = $(LAYOUT) -exit $(1) > $(2) 2>&1
