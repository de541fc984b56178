SHELL := /bin/bash
BUILD ?= build
THREADS ?= 4

.PHONY: all cases check-model bench synth floorplan place ci signoff clean

all: place

-include model/cases.mk
-include tb/bench.mk
-include tools/tools.mk
-include flow/flow.mk

clean:
	rm -rf $(BUILD)/*
