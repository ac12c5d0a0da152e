# ------------------------------------------------------------------
# Makefile: build, check and sign off Lorient-ACB
# ------------------------------------------------------------------

SHELL  := /bin/bash
ROOT   := $(abspath .)
BUILD  := build
LEVELS := bank_group copy_engine acb

.PHONY: all help ci signoff layouts wake-seeds pictures clean

all: help

help:
	@echo "make ci               checks that run on every landing"
	@echo "make layouts          every level from synthesis to GDS"
	@echo "make signoff          layouts, the sign-off command at every level and the own checks"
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

# ------------------------------------------------------------------
# Layouts and sign-off of every level
# ------------------------------------------------------------------

# The partitions first, their views, then the top on those views
layouts:
	$(MAKE) --no-print-directory -j 2 final-bank_group final-copy_engine
	$(MAKE) --no-print-directory -j 2 abstract-bank_group abstract-copy_engine
	$(MAKE) --no-print-directory final-acb

# Each level is signed off whole, the partitions before the top, one run at
# a time; then the own checks run on the routed netlists and the sign-off
# command's parasitics. A failed item still lets the rest run, and the
# target fails at the end if any did.
SIGNOFF_CORES ?= 8

signoff: layouts
	status=0; \
	for level in bank_group copy_engine acb; do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) > $(BUILD)/signoff_$$level.log 2>&1 || status=1; \
	  tail -n 3 $(BUILD)/signoff_$$level.log; \
	done; \
	for target in scan-sim-bank_group scan-sim-copy_engine scan-sim-acb xprop-sim top-spef flat-timing \
	    measure-clocks measure-vt-bank_group measure-vt-copy_engine measure-vt-acb \
	    check-routed-bank_group check-routed-copy_engine check-routed-acb; do \
	  echo "--- $$target"; \
	  $(MAKE) --no-print-directory $$target \
	    SCAN_NETLIST_bank_group=$(BUILD)/bank_group/final/bank_group.v \
	    SCAN_NETLIST_copy_engine=$(BUILD)/copy_engine/final/copy_engine.v \
	    SCAN_NETLIST_acb=$(BUILD)/acb/final/acb.v \
	    $(SIGNOFF_TOP_SPEF) || status=1; \
	done; \
	exit $$status

# The top's route does not close yet, and sign-off's parasitics of it cannot
# be read (run 017): flat timing takes the router's extraction of the top.
SIGNOFF_TOP_SPEF = FLAT_TOP_SPEF_slow=$(BUILD)/flat/top.spef FLAT_TOP_SPEF_fast=$(BUILD)/flat/top.spef

# The pictures in doc/images are the routed layouts of each level, scaled
pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/$(level).png)
	convert $(BUILD)/acb/final/acb.png -resize 800x doc/images/acb_routed.png
	convert $(BUILD)/bank_group/final/bank_group.png -resize 600x doc/images/bank_group_routed.png
	convert $(BUILD)/copy_engine/final/copy_engine.png -resize 220x doc/images/copy_engine_routed.png

clean:
	rm -rf $(BUILD)/*
