# abacus_wss build: simulation, protocol models, flow to GDS and sign-off
.DEFAULT_GOAL := help

BUILD ?= build
NUM_CORES ?= 8

include $(sort $(wildcard mk/*.mk))

help:
	@echo "targets: check test model synth place cts route final signoff"

.PHONY: help
