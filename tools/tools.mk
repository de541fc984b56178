# synthesis, place and route
SYNTHESIS ?= gatesyn
LAYOUT ?= laypnr

# $(call synthesize,source list,constraints,output folder)
synthesize = $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) $(FLOW_THREADS) > $(3)/synth.log 2>&1

# $(call layout,script,log)
layout = $(LAYOUT) -exit $(1) > $(2) 2>&1

# The layout tool's tree builder spends skew on data paths unless it is bounded, and the memories'
# lead and the spread over all clock pins need a tight tree.
CTS_OPTIONS ?= -max_skew 0.3
