# abacus_wss build: simulation, protocol models, flow to GDS and sign-off
.DEFAULT_GOAL := help

BUILD ?= build
NUM_CORES ?= 8

include $(sort $(wildcard mk/*.mk))

help:
	@echo "targets: test model synth place route final signoff views clean"

.PHONY: help
