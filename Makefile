# ------------------------------------------------------------------
# Makefile: build, check and sign off Lorient-ACB
# ------------------------------------------------------------------

SHELL  := /bin/bash
ROOT   := $(abspath .)
BUILD  := build
LEVELS := bank_group copy_engine acb

.PHONY: all help ci wake-seeds pictures clean

all: help

help:
	@echo "make ci               checks that run on every landing"
	@echo "make synth-LEVEL      synthesis of acb, bank_group or copy_engine"
	@echo "make place-LEVEL      floorplan, grid and global placement"
	@echo "make eq-LEVEL         equivalence of the synthesised netlist with the RTL"
	@echo "make model            protocol and pipeline models (outside CI)"
	@echo "make wake-seeds       workload wake latency over ten seeds (outside CI)"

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

wake-seeds:
	bash scripts/wake_seeds.sh

# The pictures in doc/images are the placed layouts of each level, scaled
pictures:
	convert $(BUILD)/acb/placed.png -resize 800x doc/images/acb_placed.png
	convert $(BUILD)/bank_group/placed.png -resize 600x doc/images/bank_group_placed.png
	convert $(BUILD)/copy_engine/placed.png -resize 220x doc/images/copy_engine_placed.png

clean:
	rm -rf $(BUILD)/*
