# ------------------------------------------------------------------
# flow.mk: floorplan, grid and placement of every level
# ------------------------------------------------------------------

FLOW_DIR      := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_REPO     := $(abspath $(FLOW_DIR)/..)
FLOW_BUILD    ?= build
FLOW_CORES    := 4
FLOW_PYTHON   ?= python3
FLOW_PICTURE  ?= openroad

# The platform sets its own list, so this one goes on the command line.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

FLOW_LEVELS   := bank_group copy_engine acb

# Scripts that read a stage and change nothing in it
FLOW_REPORTS  := $(addprefix $(FLOW_DIR)/common/,abstract.tcl export_def.tcl picture.tcl report_paths.tcl \
                   placed_checks.tcl report_place.tcl)

# ------------------------------------------------------------------
# One level: netlist and constraints in, placed DEF and picture out
# ------------------------------------------------------------------

# $(1) level
define FLOW_LEVEL

FLOW_NETLIST_$(1) ?= $(FLOW_BUILD)/$(1)/synth/$(1).v
FLOW_SDC_$(1)     ?= $(FLOW_REPO)/constraints/$(1).sdc
FLOW_WORK_$(1)    := $(abspath $(FLOW_BUILD))/$(1)/orfs
FLOW_RESULTS_$(1) := $(abspath $(FLOW_BUILD))/$(1)/orfs/results/asap7/$(1)/base
FLOW_HOOKS_$(1)   := $(filter-out $(FLOW_REPORTS),$(wildcard $(FLOW_DIR)/$(1)/*.tcl $(FLOW_DIR)/$(1)/config.mk $(FLOW_DIR)/common/*.tcl))
FLOW_INPUTS_$(1)  ?=
FLOW_DESIGN_$(1)  := $(shell sed -n 's/^export DESIGN_NAME *= *//p' $(FLOW_DIR)/$(1)/config.mk)

FLOW_ORFS_$(1) = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
  WORK_HOME=$$(FLOW_WORK_$(1)) \
  NUM_CORES=$(FLOW_CORES) \
  FLOW_NETLIST=$$(abspath $$(FLOW_NETLIST_$(1))) \
  CONSTRAINTS_SDC=$$(abspath $$(FLOW_SDC_$(1))) \
  FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  $(if $(OPENROAD_EXE),OPENROAD_EXE=$(OPENROAD_EXE)) \
  -o $$(FLOW_RESULTS_$(1))/1_2_yosys.v \
  -o $$(FLOW_RESULTS_$(1))/1_2_yosys.sdc

# A new netlist, new constraints or a changed hook start the level over
$$(FLOW_RESULTS_$(1))/1_2_yosys.v: $$(FLOW_NETLIST_$(1)) $$(FLOW_SDC_$(1)) $$(FLOW_HOOKS_$(1)) $$(FLOW_INPUTS_$(1))
	mkdir -p $$(FLOW_RESULTS_$(1))
	rm -f $$(FLOW_RESULTS_$(1))/1_synth.* $$(FLOW_RESULTS_$(1))/2_* $$(FLOW_RESULTS_$(1))/3_*
	cp $$(FLOW_SDC_$(1)) $$(FLOW_RESULTS_$(1))/1_2_yosys.sdc
	cp $$(FLOW_NETLIST_$(1)) $$@

.PHONY: floorplan-$(1) place-$(1) check-floorplan-$(1) timing-$(1) abstract-$(1)

floorplan-$(1): $$(FLOW_RESULTS_$(1))/1_2_yosys.v
	$$(FLOW_ORFS_$(1)) floorplan

place-$(1): $(FLOW_BUILD)/$(1)/placed.def $(FLOW_BUILD)/$(1)/placed.png

$(FLOW_BUILD)/$(1)/placed.def: $$(FLOW_RESULTS_$(1))/1_2_yosys.v
	$$(FLOW_ORFS_$(1)) 3_3_place_gp
	$$(FLOW_ORFS_$(1)) run RUN_SCRIPT=$(FLOW_DIR)/common/export_def.tcl \
	  RUN_LOG_NAME_STEM=3_3_export FLOW_STAGE=3_3_place_gp FLOW_DEF=$$(abspath $$@)

$(FLOW_BUILD)/$(1)/placed.png: $(FLOW_BUILD)/$(1)/placed.def
	QT_QPA_PLATFORM=offscreen FLOW_LEFS="$$$$(cat $(FLOW_BUILD)/$(1)/placed.lefs)" \
	  FLOW_DEF=$$< FLOW_IMAGE=$$@ $(FLOW_PICTURE) -exit -no_splash $(FLOW_DIR)/common/picture.tcl

timing-$(1): $(FLOW_BUILD)/$(1)/placed.def
	$$(FLOW_ORFS_$(1)) run RUN_SCRIPT=$(FLOW_DIR)/common/report_place.tcl \
	  RUN_LOG_NAME_STEM=3_3_timing FLOW_STAGE=3_3_place_gp FLOW_STAGE_SDC=2_floorplan.sdc

# Repair of the placement (resize and legalisation), then the clock tree
# and the repair after it; each stage is reported as the placement is
.PHONY: repair-$(1) cts-$(1) timing-repair-$(1) timing-cts-$(1)

repair-$(1): $(FLOW_BUILD)/$(1)/placed.def
	$$(FLOW_ORFS_$(1)) place

cts-$(1): $(FLOW_BUILD)/$(1)/cts.def

$(FLOW_BUILD)/$(1)/cts.def: $(FLOW_BUILD)/$(1)/placed.def
	$$(FLOW_ORFS_$(1)) place
	$$(FLOW_ORFS_$(1)) cts
	$$(FLOW_ORFS_$(1)) run RUN_SCRIPT=$(FLOW_DIR)/common/export_def.tcl \
	  RUN_LOG_NAME_STEM=4_1_export FLOW_STAGE=4_1_cts FLOW_DEF=$$(abspath $$@)

timing-repair-$(1): repair-$(1)
	$$(FLOW_ORFS_$(1)) run RUN_SCRIPT=$(FLOW_DIR)/common/report_place.tcl \
	  RUN_LOG_NAME_STEM=3_5_timing FLOW_STAGE=3_5_place_dp FLOW_STAGE_SDC=3_place.sdc

timing-cts-$(1): $(FLOW_BUILD)/$(1)/cts.def
	$$(FLOW_ORFS_$(1)) run RUN_SCRIPT=$(FLOW_DIR)/common/report_place.tcl \
	  RUN_LOG_NAME_STEM=4_1_timing FLOW_STAGE=4_1_cts FLOW_STAGE_SDC=4_cts.sdc
	$(FLOW_PYTHON) $(FLOW_REPO)/scripts/check_floorplan.py --level $(1) --stage cts \
	  --def $(FLOW_BUILD)/$(1)/cts.def --config $(FLOW_DIR)/$(1)/config.mk \
	  --lefs $(FLOW_BUILD)/$(1)/cts.lefs | grep -E "^FIGURE (core|cell|macro|utilisation)"

# Failing paths by start and end, split into logic, buffers and wire
.PHONY: paths-repair-$(1) paths-cts-$(1)

paths-repair-$(1): repair-$(1)
	$$(FLOW_ORFS_$(1)) run RUN_SCRIPT=$(FLOW_DIR)/common/report_paths.tcl \
	  RUN_LOG_NAME_STEM=3_5_paths FLOW_STAGE=3_5_place_dp FLOW_STAGE_SDC=3_place.sdc

paths-cts-$(1): $(FLOW_BUILD)/$(1)/cts.def
	$$(FLOW_ORFS_$(1)) run RUN_SCRIPT=$(FLOW_DIR)/common/report_paths.tcl \
	  RUN_LOG_NAME_STEM=4_1_paths FLOW_STAGE=4_1_cts FLOW_STAGE_SDC=4_cts.sdc

# Each corner's view in a session of its own, so that none borrows
# another's clock-to-output; all come from the repaired clock tree stage.
# The typical view is for the top's sign-off, not for the layout.
abstract-$(1): $(FLOW_BUILD)/$(1)/abstract/.done

$(FLOW_BUILD)/$(1)/abstract/.done: $(FLOW_BUILD)/$(1)/cts.def
	$$(FLOW_ORFS_$(1)) run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl CORNERS=slow \
	  RUN_LOG_NAME_STEM=abstract_slow FLOW_STAGE=4_1_cts FLOW_ABSTRACT=$(abspath $(FLOW_BUILD))/$(1)/abstract
	$$(FLOW_ORFS_$(1)) run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl CORNERS=fast \
	  RUN_LOG_NAME_STEM=abstract_fast FLOW_STAGE=4_1_cts FLOW_ABSTRACT=$(abspath $(FLOW_BUILD))/$(1)/abstract
	$$(FLOW_ORFS_$(1)) run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl CORNERS=typical \
	  RUN_LOG_NAME_STEM=abstract_typical FLOW_STAGE=4_1_cts FLOW_ABSTRACT=$(abspath $(FLOW_BUILD))/$(1)/abstract
	test -s $(FLOW_BUILD)/$(1)/abstract/$$(FLOW_DESIGN_$(1))_slow.lib
	test -s $(FLOW_BUILD)/$(1)/abstract/$$(FLOW_DESIGN_$(1))_fast.lib
	test -s $(FLOW_BUILD)/$(1)/abstract/$$(FLOW_DESIGN_$(1))_typical.lib
	test -s $(FLOW_BUILD)/$(1)/abstract/$$(FLOW_DESIGN_$(1)).lef
	touch $$@

# Constraints, macros and supplies of the placed database. The flow's
# run target hides the tool's exit status, so the script leaves a verdict.
.PHONY: placed-checks-$(1)
placed-checks-$(1): FLOW_CHECK_SDC_$(1) ?= $$(FLOW_SDC_$(1))
placed-checks-$(1): $(FLOW_BUILD)/$(1)/placed.def
	rm -f $$(FLOW_RESULTS_$(1))/placed_checks.verdict
	$$(FLOW_ORFS_$(1)) run RUN_SCRIPT=$(FLOW_DIR)/common/placed_checks.tcl \
	  RUN_LOG_NAME_STEM=3_3_placed_checks FLOW_STAGE=3_3_place_gp \
	  FLOW_CHECK_SDC=$$(abspath $$(FLOW_CHECK_SDC_$(1))) \
	  FLOW_VERDICT=$$(FLOW_RESULTS_$(1))/placed_checks.verdict
	test "$$$$(cat $$(FLOW_RESULTS_$(1))/placed_checks.verdict 2>/dev/null)" = pass

check-floorplan-$(1): $(FLOW_BUILD)/$(1)/placed.def
	$(FLOW_PYTHON) $(FLOW_REPO)/scripts/check_floorplan.py --level $(1) \
	  --def $(FLOW_BUILD)/$(1)/placed.def --config $(FLOW_DIR)/$(1)/config.mk \
	  --lefs $(FLOW_BUILD)/$(1)/placed.lefs

endef

# The top starts from the abstracts of the partitions' repaired placements
FLOW_INPUTS_acb := $(foreach level,bank_group copy_engine,$(FLOW_BUILD)/$(level)/abstract/.done)

$(foreach level,$(FLOW_LEVELS),$(eval $(call FLOW_LEVEL,$(level))))

# ------------------------------------------------------------------
# The floorplan check on a bad placement, which must fail
# ------------------------------------------------------------------

.PHONY: check-floorplan-bad-input
check-floorplan-bad-input:
	$(FLOW_PYTHON) $(FLOW_REPO)/scripts/check_floorplan.py --level bank_group \
	  --def $(FLOW_REPO)/tests/cases/check_floorplan_bad/placed.def \
	  --config $(FLOW_REPO)/tests/cases/check_floorplan_bad/config.mk \
	  --lefs $(FLOW_REPO)/tests/cases/check_floorplan_bad/lefs.txt

# ------------------------------------------------------------------
# The placed checks on constraints that name a missing port, which
# must fail
# ------------------------------------------------------------------

.PHONY: placed-checks-bad-input
placed-checks-bad-input:
	$(MAKE) --no-print-directory placed-checks-bank_group \
	  FLOW_CHECK_SDC_bank_group=$(FLOW_REPO)/tests/cases/placed_checks_bad/bank_group.sdc
