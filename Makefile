# ------------------------------------------------------------------
# Makefile: build, check and sign off Lorient-ACB
# ------------------------------------------------------------------

SHELL  := /bin/bash
ROOT   := $(abspath .)
BUILD  := build
LEVELS := bank_group copy_engine acb

.PHONY: all help ci check-bench check-early check-floorplan signoff clean

all: help

help:
	@echo "make ci               checks that run on every landing"
	@echo "make synth-LEVEL      synthesis of acb, bank_group or copy_engine"
	@echo "make place-LEVEL      floorplan, grid and global placement"
	@echo "make eq-LEVEL         equivalence of the synthesised netlist with the RTL"
	@echo "make model            protocol and pipeline models (outside CI)"
	@echo "make signoff          every level from a clean checkout, then sign-off"

# ------------------------------------------------------------------
# Tool and flow includes
# ------------------------------------------------------------------

include tools/tools.mk
include flow/flow.mk
include model/model.mk

# ------------------------------------------------------------------
# Checks on every landing
# ------------------------------------------------------------------

ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
