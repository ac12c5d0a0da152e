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
# The platform bars every weak xp cell; this list bars them all but the HB
# delay cells, which repair hold with fewer cells than buffers (run 014).
FLOW_WEAK     := A2O1A1I A2O1A1O1I AOI HA INV MAJI NAND NOR O2A1O1I OAI XNOR XOR
FLOW_DONT_USE := *x1p*_ASAP7* $(addsuffix *xp*_ASAP7*,$(FLOW_WEAK)) SDF* ICG* DFFHQx4_ASAP7*

FLOW_LEVELS   := bank_group copy_engine acb

# Scripts that read a stage and change nothing in it
FLOW_REPORTS  := $(addprefix $(FLOW_DIR)/common/,abstract.tcl export_def.tcl picture.tcl report_paths.tcl \
                   placed_checks.tcl report_place.tcl flat_timing.tcl measure_clock.tcl \
                   extract_spef.tcl strip_cut.tcl handoff.tcl)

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
# The repair stage on the routed wires, for a level whose settings give it
# a slew margin
FLOW_ECO_$(1)     := $(if $(shell grep -l '^export ECO_SLEW_MARGIN' $(FLOW_DIR)/$(1)/config.mk),$(FLOW_DIR)/eco/routed_eco.tcl)

FLOW_ORFS_$(1) = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(FLOW_DIR)/$(1)/config.mk \
  WORK_HOME=$$(FLOW_WORK_$(1)) \
  NUM_CORES=$(FLOW_CORES) \
  FLOW_NETLIST=$$(abspath $$(FLOW_NETLIST_$(1))) \
  CONSTRAINTS_SDC=$$(abspath $$(FLOW_SDC_$(1))) \
  FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
  DONT_USE_CELLS='$(FLOW_DONT_USE)' \
  $(if $(OPENROAD_EXE),OPENROAD_EXE=$(OPENROAD_EXE)) \
  $(FLOW_TOOL_SETTINGS_$(1)) \
  -o $$(FLOW_RESULTS_$(1))/1_2_yosys.v \
  -o $$(FLOW_RESULTS_$(1))/1_2_yosys.sdc

# The router's own settings are kept in a file that changes only with them
$(FLOW_BUILD)/$(1)/tool_settings: FORCE
	mkdir -p $$(@D)
	echo '$$(FLOW_TOOL_SETTINGS_$(1))' | cmp -s - $$@ || echo '$$(FLOW_TOOL_SETTINGS_$(1))' > $$@

# A new netlist, new constraints, a changed hook or new settings start the
# level over
$$(FLOW_RESULTS_$(1))/1_2_yosys.v: $$(FLOW_NETLIST_$(1)) $$(FLOW_SDC_$(1)) $$(FLOW_HOOKS_$(1)) $$(FLOW_INPUTS_$(1)) \
    $$(FLOW_ECO_$(1)) $(FLOW_BUILD)/$(1)/tool_settings $(FLOW_TOOL_FILES_$(1))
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

$(FLOW_BUILD)/$(1)/final/$(1).png: $(FLOW_BUILD)/$(1)/final/$(1).def
	QT_QPA_PLATFORM=offscreen FLOW_LEFS="$$$$(cat $(FLOW_BUILD)/$(1)/final/$(1).lefs)" \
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

# Global route with its repair, detailed route and fill, then the repair
# stage on the routed wires where the level has one (flow/eco, run once for
# each new route), then the final database, its reports and the GDS. The
# final report skips extraction, which refuses a layout with a short, so
# that a faulty layout still gets its GDS; sign-off extracts its own
# parasitics.
.PHONY: route-$(1) final-$(1) groute-$(1)

# Global route alone, to judge a floorplan before detailed routing
groute-$(1): $(FLOW_BUILD)/$(1)/cts.def
	$$(FLOW_ORFS_$(1)) grt

route-$(1): $(FLOW_BUILD)/$(1)/cts.def
	$$(FLOW_ORFS_$(1)) route

final-$(1): $(FLOW_BUILD)/$(1)/final/$(1).def

$(FLOW_BUILD)/$(1)/final/$(1).def: $(FLOW_BUILD)/$(1)/cts.def
	$$(FLOW_ORFS_$(1)) route
	$$(if $$(FLOW_ECO_$(1)),test $$(FLOW_RESULTS_$(1))/5_4_eco.odb -nt $$(FLOW_RESULTS_$(1))/5_3_fillcell.odb || \
	  $$(FLOW_ORFS_$(1)) run RUN_SCRIPT=$$(FLOW_ECO_$(1)) RUN_LOG_NAME_STEM=5_4_eco FLOW_STAGE=5_route)
	$$(if $$(FLOW_ECO_$(1)),test $$(FLOW_RESULTS_$(1))/5_4_eco.odb -nt $$(FLOW_RESULTS_$(1))/5_3_fillcell.odb)
	$$(FLOW_ORFS_$(1)) finish RCX_RULES=
	mkdir -p $(FLOW_BUILD)/$(1)/final
	$$(FLOW_ORFS_$(1)) run RUN_SCRIPT=$(FLOW_DIR)/common/export_def.tcl \
	  RUN_LOG_NAME_STEM=6_export FLOW_STAGE=6_final FLOW_DEF=$$(abspath $$@)
	cp $$(FLOW_RESULTS_$(1))/6_final.gds $(FLOW_BUILD)/$(1)/final/$(1).gds

# Any read-only script on any stage: make script-LEVEL FLOW_SCRIPT=... FLOW_STAGE=...
.PHONY: script-$(1)
script-$(1):
	$$(FLOW_ORFS_$(1)) run RUN_SCRIPT=$$(abspath $$(FLOW_SCRIPT)) RUN_LOG_NAME_STEM=script_$$(FLOW_STAGE) \
	  FLOW_STAGE=$$(FLOW_STAGE) FLOW_STAGE_SDC=$$(FLOW_STAGE_SDC)

# Failing paths by start and end, split into logic, buffers and wire
.PHONY: paths-repair-$(1) paths-cts-$(1)

paths-repair-$(1): repair-$(1)
	$$(FLOW_ORFS_$(1)) run RUN_SCRIPT=$(FLOW_DIR)/common/report_paths.tcl \
	  RUN_LOG_NAME_STEM=3_5_paths FLOW_STAGE=3_5_place_dp FLOW_STAGE_SDC=3_place.sdc

paths-cts-$(1): $(FLOW_BUILD)/$(1)/cts.def
	$$(FLOW_ORFS_$(1)) run RUN_SCRIPT=$(FLOW_DIR)/common/report_paths.tcl \
	  RUN_LOG_NAME_STEM=4_1_paths FLOW_STAGE=4_1_cts FLOW_STAGE_SDC=4_cts.sdc

# Each corner's view in a session of its own, so that none borrows
# another's clock-to-output. The views come from the final routed
# database once it exists; FLOW_ABSTRACT_STAGE=4_1_cts lets the top start
# from the clock tree stage. The typical view is for the top's sign-off.
FLOW_ABSTRACT_STAGE ?= 6_final

abstract-$(1): $(FLOW_BUILD)/$(1)/abstract/.done

$(FLOW_BUILD)/$(1)/abstract/.done: $$(if $$(filter 6_final,$$(FLOW_ABSTRACT_STAGE)),$(FLOW_BUILD)/$(1)/final/$(1).def,$(FLOW_BUILD)/$(1)/cts.def)
	rm -rf $(FLOW_BUILD)/$(1)/abstract
	$$(foreach corner,slow fast typical,$$(FLOW_ORFS_$(1)) run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl \
	  CORNERS=$$(corner) RUN_LOG_NAME_STEM=abstract_$$(corner) FLOW_STAGE=$$(FLOW_ABSTRACT_STAGE) \
	  FLOW_ABSTRACT=$(abspath $(FLOW_BUILD))/$(1)/abstract &&) true
	test -s $(FLOW_BUILD)/$(1)/abstract/$$(FLOW_DESIGN_$(1))_slow.lib
	test -s $(FLOW_BUILD)/$(1)/abstract/$$(FLOW_DESIGN_$(1))_fast.lib
	test -s $(FLOW_BUILD)/$(1)/abstract/$$(FLOW_DESIGN_$(1))_typical.lib
	test -s $(FLOW_BUILD)/$(1)/abstract/$$(FLOW_DESIGN_$(1)).lef
	touch $$@

# Constraints, macros and supplies of the placed database. The session
# ends normally when a check fails, so the script leaves a verdict.
.PHONY: placed-checks-$(1)
placed-checks-$(1): FLOW_CHECK_SDC_$(1) ?= $$(FLOW_SDC_$(1))
placed-checks-$(1): $(FLOW_BUILD)/$(1)/placed.def
	rm -f $$(FLOW_RESULTS_$(1))/placed_checks.verdict
	$$(FLOW_ORFS_$(1)) run RUN_SCRIPT=$(FLOW_DIR)/common/placed_checks.tcl \
	  RUN_LOG_NAME_STEM=3_3_placed_checks FLOW_STAGE=3_3_place_gp \
	  FLOW_CHECK_SDC=$$(abspath $$(FLOW_CHECK_SDC_$(1))) \
	  FLOW_VERDICT=$$(FLOW_RESULTS_$(1))/placed_checks.verdict
	test "$$$$(cat $$(FLOW_RESULTS_$(1))/placed_checks.verdict 2>/dev/null)" = pass

# The same targets held on the routed design
.PHONY: check-routed-$(1)
check-routed-$(1): $(FLOW_BUILD)/$(1)/final/$(1).def
	$(FLOW_PYTHON) $(FLOW_REPO)/scripts/check_floorplan.py --level $(1) --stage routed \
	  --def $$< --config $(FLOW_DIR)/$(1)/config.mk --lefs $(FLOW_BUILD)/$(1)/final/$(1).lefs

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

# ------------------------------------------------------------------
# Flat timing of the top over its partitions
# ------------------------------------------------------------------

# Each level's netlist and parasitics come from its sign-off folder.
# The timer is the open one unless the tool include names another.
FLAT_TIMER        ?= sta
FLAT_BUILD        ?= $(FLOW_BUILD)/flat
FLAT_SUMMARY      ?= $(FLAT_BUILD)/summary.csv
FLAT_CORNERS      := slow fast
FLAT_MODES        ?= func shift
FLAT_UNANNOTATED  ?= 8

FLAT_SIGNOFF_acb         ?= $(FLOW_BUILD)/signoff/acb
FLAT_SIGNOFF_bank_group  ?= $(FLOW_BUILD)/signoff/bank_group
FLAT_SIGNOFF_copy_engine ?= $(FLOW_BUILD)/signoff/copy_engine

FLAT_TOP          ?= $(FLOW_DESIGN_acb)
FLAT_NETLISTS     ?= $(FLAT_SIGNOFF_bank_group)/layout/final.v $(FLAT_SIGNOFF_copy_engine)/layout/final.v \
                     $(FLAT_SIGNOFF_acb)/layout/final.v
FLAT_BANK_GROUPS  ?= u_bank_group_0 u_bank_group_1 u_bank_group_2 u_bank_group_3
FLAT_COPY_ENGINES ?= u_copy_engine
FLAT_SDC_func     ?= $(FLOW_REPO)/constraints/acb_func.sdc
FLAT_SDC_shift    ?= $(FLOW_REPO)/constraints/acb_shift.sdc

FLAT_BUDGETS_bank_group  ?= $(FLOW_REPO)/signoff/bank_group.toml
FLAT_BUDGETS_copy_engine ?= $(FLOW_REPO)/signoff/copy_engine.toml

# The platform's own lists of each corner, with the partitions' macros
FLAT_LIBRARIES_slow := SLOW_LIB_FILES
FLAT_LIBRARIES_fast := FAST_LIB_FILES
FLAT_LIBRARY_LEVELS ?= bank_group copy_engine

.PHONY: flat-timing flat-timing-slow flat-timing-fast measure-clocks

# Sign-off names its parasitics by the kit's corner
FLAT_SPEF_slow := SS
FLAT_SPEF_fast := FF

# $(1) corner
define FLAT_CORNER

FLAT_TOP_SPEF_$(1)   ?= $$(FLAT_SIGNOFF_acb)/parasitics/$$(FLAT_SPEF_$(1)).spef
FLAT_PARTITIONS_$(1) ?= $$(foreach instance,$$(FLAT_BANK_GROUPS),$$(instance) $$(FLOW_DESIGN_bank_group) \
                          $$(FLAT_SIGNOFF_bank_group)/parasitics/$$(FLAT_SPEF_$(1)).spef) \
                        $$(foreach instance,$$(FLAT_COPY_ENGINES),$$(instance) $$(FLOW_DESIGN_copy_engine) \
                          $$(FLAT_SIGNOFF_copy_engine)/parasitics/$$(FLAT_SPEF_$(1)).spef)

flat-timing-$(1):
	rm -rf $$(FLAT_BUILD)/$(1)
	mkdir -p $$(FLAT_BUILD)/$(1)
	set -o pipefail; for level in $$(FLAT_LIBRARY_LEVELS); do \
	  env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(FLOW_DIR)/$$$$level/config.mk FLOW_BUILD=$(abspath $(FLOW_BUILD)) \
	    print-$$(FLAT_LIBRARIES_$(1)); \
	done | sed 's/^[A-Z_]*://' | tr ' ' '\n' | awk 'NF && !seen[$$$$0]++' > $$(FLAT_BUILD)/$(1)/libraries.txt
	set -o pipefail; FLAT_CORNER=$(1) \
	  FLAT_LIB_LIST=$$(FLAT_BUILD)/$(1)/libraries.txt \
	  FLAT_TOP='$$(FLAT_TOP)' \
	  FLAT_NETLISTS='$$(FLAT_NETLISTS)' \
	  FLAT_TOP_SPEF='$$(FLAT_TOP_SPEF_$(1))' \
	  FLAT_PARTITIONS='$$(strip $$(FLAT_PARTITIONS_$(1)))' \
	  FLAT_MODES='$$(foreach mode,$$(FLAT_MODES),$$(mode) $$(FLAT_SDC_$$(mode)))' \
	  FLAT_UNANNOTATED_MAX=$$(FLAT_UNANNOTATED) \
	  FLAT_OUT=$$(FLAT_BUILD)/$(1) \
	  $$(FLAT_TIMER) -no_splash -threads $(FLOW_CORES) -exit $(FLOW_DIR)/common/flat_timing.tcl \
	  2>&1 | tee $$(FLAT_BUILD)/$(1)/flat.log | grep -E "^(FLAT|MEASURE|Error)"

endef

$(foreach corner,$(FLAT_CORNERS),$(eval $(call FLAT_CORNER,$(corner))))

# The router's own extraction of the top, with its connection faults
# allowed, for flat timing while sign-off's parasitics of the unclosed top
# cannot be read
.PHONY: top-spef
top-spef: $(FLAT_BUILD)/top.spef

$(FLAT_BUILD)/top.spef: $(FLOW_BUILD)/acb/final/acb.def
	mkdir -p $(FLAT_BUILD)
	$(FLOW_ORFS_acb) run RUN_SCRIPT=$(FLOW_DIR)/common/extract_spef.tcl RUN_LOG_NAME_STEM=6_spef \
	  FLOW_SPEF=$(abspath $@)
	test -s $@

# Nets that cross the top's strip at the given x (um), from its global
# route (review F-9)
STRIP_CUTS ?= 264.75 285.85
.PHONY: strip-cut
strip-cut:
	STRIP_CUTS="$(STRIP_CUTS)" $(FLOW_ORFS_acb) run RUN_SCRIPT=$(FLOW_DIR)/common/strip_cut.tcl \
	  RUN_LOG_NAME_STEM=5_1_strip_cut FLOW_STAGE=5_1_grt

# Slack of each mode and corner, and every partition port against its
# budget, in one table. The corner runs stop only on a structural fault, so
# the figures are judged here: a negative setup or hold WNS, or a budget row
# over or untimed, fails the target.
flat-timing: $(foreach corner,$(FLAT_CORNERS),flat-timing-$(corner))
	$(FLOW_PYTHON) $(FLOW_REPO)/scripts/flat_budgets.py \
	  --results $(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(corner)) \
	  --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --budget $(FLOW_DESIGN_bank_group)=$(FLAT_BUDGETS_bank_group) \
	  --budget $(FLOW_DESIGN_copy_engine)=$(FLAT_BUDGETS_copy_engine) \
	  --summary $(FLAT_SUMMARY)

# Insertion delay of each partition against the top's registers at its
# ports, from the first mode of each corner's flat run
measure-clocks: $(foreach corner,$(FLAT_CORNERS),flat-timing-$(corner))
	set -o pipefail; $(FLOW_PYTHON) $(FLOW_REPO)/scripts/measure_clock.py \
	  $(foreach corner,$(FLAT_CORNERS),--dump $(corner)=$(FLAT_BUILD)/$(corner)/clocks_$(firstword $(FLAT_MODES))_$(corner).tsv) \
	  --csv $(FLAT_BUILD)/clocks.csv | tee $(FLAT_BUILD)/clocks.rpt

# SLVT share of each level's final netlist, physical cells left out
.PHONY: $(foreach level,$(FLOW_LEVELS),measure-vt-$(level))
$(foreach level,$(FLOW_LEVELS),measure-vt-$(level)): measure-vt-%:
	$(FLOW_PYTHON) $(FLOW_REPO)/scripts/measure_vt_share.py --netlist $(FLAT_SIGNOFF_$*)/layout/final.v

# ------------------------------------------------------------------
# The flat timing and the measurements on bad inputs, which must fail
# ------------------------------------------------------------------

FLAT_CASE := $(FLOW_REPO)/tests/cases/flat_missing_instance

# The case's top lacks u_part_1, which the partition list names
.PHONY: flat-timing-bad-input measure-vt-bad-input measure-clock-bad-input
flat-timing-bad-input:
	$(MAKE) --no-print-directory flat-timing-slow FLAT_BUILD=$(FLAT_BUILD)/bad_input \
	  FLAT_TOP=flat_top FLAT_NETLISTS="$(FLAT_CASE)/part.v $(FLAT_CASE)/top.v" \
	  FLAT_TOP_SPEF_slow=$(FLAT_CASE)/top.spef \
	  FLAT_PARTITIONS_slow="u_part_0 flat_part $(FLAT_CASE)/part.spef u_part_1 flat_part $(FLAT_CASE)/part.spef" \
	  FLAT_MODES=func FLAT_SDC_func=$(FLAT_CASE)/top.sdc

# Results of one mode and corner in the format of the corner runs, with the
# figures set by hand. The bad case misses setup (-400.1 ps) and hold
# (-50.3 ps), and its output y goes over the setup budget inside and the hold
# budget outside. The bad target fails only when the script exits 1 with a
# FAIL line for each, so a crash or a pass shows in CI as a bad input let
# through. The script appends its table to the report, so each case runs on
# a copy.
FLAT_BUDGET_BAD  := $(FLOW_REPO)/tests/cases/flat_negative_slack
FLAT_BUDGET_GOOD := $(FLOW_REPO)/tests/cases/flat_slack_met

.PHONY: flat-budgets-bad-input flat-budgets-good-input
flat-budgets-bad-input:
	rm -rf $(FLAT_BUILD)/budgets_bad
	mkdir -p $(FLAT_BUILD)/budgets_bad
	cp $(FLAT_BUDGET_BAD)/*.tsv $(FLAT_BUDGET_BAD)/*.rpt $(FLAT_BUILD)/budgets_bad
	status=0; log=$(FLAT_BUILD)/budgets_bad/budgets.log; \
	$(FLOW_PYTHON) $(FLOW_REPO)/scripts/flat_budgets.py --results $(FLAT_BUILD)/budgets_bad \
	  --modes func --corners slow --budget flat_part=$(FLAT_BUDGET_BAD)/budgets.toml \
	  --summary $(FLAT_BUILD)/budgets_bad/summary.csv > $$log 2>&1 || status=$$?; \
	cat $$log; \
	if [ $$status = 1 ] && grep -q "^FAIL func slow setup WNS -400.1 ps" $$log \
	  && grep -q "^FAIL func slow hold WNS -50.3 ps" $$log \
	  && grep -q "^FAIL func slow u_part_0 y output setup: inside over" $$log \
	  && grep -q "^FAIL func slow u_part_0 y output hold: outside over" $$log; \
	then echo "flat budgets: the misses were caught"; exit 1; fi

# Two placements of one partition share the budget of input a. One
# arrives 100 ps after it and the other is required 50 ps before it, so no
# one budget fits both. The target fails only when the script says so,
# for the budget of the group and for that of port a alone.
FLAT_BUDGET_NO_FIT := $(FLOW_REPO)/tests/cases/flat_budget_no_fit

.PHONY: flat-budgets-no-fit-input
flat-budgets-no-fit-input:
	rm -rf $(FLAT_BUILD)/budgets_no_fit
	mkdir -p $(FLAT_BUILD)/budgets_no_fit
	cp $(FLAT_BUDGET_NO_FIT)/*.tsv $(FLAT_BUDGET_NO_FIT)/*.rpt $(FLAT_BUILD)/budgets_no_fit
	status=0; log=$(FLAT_BUILD)/budgets_no_fit/budgets.log; \
	$(FLOW_PYTHON) $(FLOW_REPO)/scripts/flat_budgets.py --results $(FLAT_BUILD)/budgets_no_fit \
	  --modes func --corners slow --budget flat_part=$(FLAT_BUDGET_NO_FIT)/budgets.toml \
	  --summary $(FLAT_BUILD)/budgets_no_fit/summary.csv > $$log 2>&1 || status=$$?; \
	cat $$log; \
	if [ $$status = 1 ] && grep -q "^RESPLIT flat_part a input setup: no one budget fits, 150.0 ps short" $$log \
	  && grep -q "^FIGURE budget_shares_over_that_fit 0" $$log \
	  && grep -q "^RESPLIT-PORT flat_part a input setup: no one budget fits, 150.0 ps short" $$log \
	  && grep -q "^FIGURE budget_port_shares_over_that_fit 0" $$log; \
	then echo "flat budgets: no one budget fits, as it should not"; exit 1; fi

flat-budgets-good-input:
	rm -rf $(FLAT_BUILD)/budgets_good
	mkdir -p $(FLAT_BUILD)/budgets_good
	cp $(FLAT_BUDGET_GOOD)/*.tsv $(FLAT_BUDGET_GOOD)/*.rpt $(FLAT_BUILD)/budgets_good
	$(FLOW_PYTHON) $(FLOW_REPO)/scripts/flat_budgets.py --results $(FLAT_BUILD)/budgets_good \
	  --modes func --corners slow --budget flat_part=$(FLAT_BUDGET_GOOD)/budgets.toml \
	  --summary $(FLAT_BUILD)/budgets_good/summary.csv

measure-vt-bad-input:
	$(FLOW_PYTHON) $(FLOW_REPO)/scripts/measure_vt_share.py \
	  --netlist $(FLOW_REPO)/tests/cases/measure_vt_share_taps/netlist.v

measure-clock-bad-input:
	$(FLOW_PYTHON) $(FLOW_REPO)/scripts/measure_clock.py \
	  --dump slow=$(FLOW_REPO)/tests/cases/measure_clock_unclocked/clocks_func_slow.tsv

# ------------------------------------------------------------------
# Hand-off views of every level
# ------------------------------------------------------------------

# Each level's views come from one routed database. Views that the flow
# has already made from it are copied, and the rest are written from it in
# a session for each corner and one for each mode and corner. The
# database, the files made with it and the output folder are variables, so
# that the views of an ECO'd database can be built into a folder of their
# own.
HANDOFF_BUILD   ?= $(FLOW_BUILD)/handoff
HANDOFF_CORES   ?= 2
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift

# The kit's names of the corners
HANDOFF_KIT_slow    := SS
HANDOFF_KIT_typical := TT
HANDOFF_KIT_fast    := FF

# The partitions' abstracts are reused; the top has none of its own
HANDOFF_ABSTRACT_bank_group  ?= $(FLOW_BUILD)/bank_group/abstract
HANDOFF_ABSTRACT_copy_engine ?= $(FLOW_BUILD)/copy_engine/abstract
HANDOFF_ABSTRACT_acb         ?=

# The top's macros are its partitions, at each corner their hand-off view
HANDOFF_PARTITIONS_acb := bank_group copy_engine

# $(1) level
define HANDOFF_LEVEL

HANDOFF_OUT_$(1)           ?= $(HANDOFF_BUILD)/$(1)
HANDOFF_DB_$(1)            ?= $$(FLOW_RESULTS_$(1))/6_final.odb
HANDOFF_GDS_$(1)           ?= $(FLOW_BUILD)/$(1)/final/$(1).gds
HANDOFF_NETLIST_$(1)       ?= $(FLOW_BUILD)/$(1)/final/$(1).v
HANDOFF_ABSTRACT_LOGS_$(1) ?= $$(foreach corner,$(HANDOFF_CORNERS),$$(FLOW_WORK_$(1))/logs/asap7/$(1)/base/abstract_$$(corner).log)

HANDOFF_NAME_$(1)   = $$(abspath $$(HANDOFF_OUT_$(1)))/$$(FLOW_DESIGN_$(1))
HANDOFF_VIEWS_$(1)  = $$(addprefix $$(HANDOFF_NAME_$(1)),.gds .lef .v \
                        $$(foreach corner,$(HANDOFF_CORNERS),_$$(HANDOFF_KIT_$$(corner)).lib _$$(HANDOFF_KIT_$$(corner)).spef) \
                        $$(foreach mode,$(HANDOFF_MODES),$$(foreach corner,$(HANDOFF_CORNERS),_$$(mode)_$$(HANDOFF_KIT_$$(corner)).sdc)))
HANDOFF_REUSED_$(1) = $$(if $$(HANDOFF_ABSTRACT_$(1)),$$(HANDOFF_ABSTRACT_$(1))/$$(FLOW_DESIGN_$(1)).lef \
                        $$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_ABSTRACT_$(1))/$$(FLOW_DESIGN_$(1))_$$(corner).lib))
HANDOFF_MACROS_$(1) = $$(if $$(HANDOFF_PARTITIONS_$(1)),$$(foreach corner,$(HANDOFF_CORNERS),'HANDOFF_MACROS_$$(corner)=$$(strip \
                        $$(foreach part,$$(HANDOFF_PARTITIONS_$(1)),$$(HANDOFF_NAME_$$(part))_$$(HANDOFF_KIT_$$(corner)).lib))'))
HANDOFF_RUN_$(1)    = $$(FLOW_ORFS_$(1)) run NUM_CORES=$(HANDOFF_CORES) RUN_SCRIPT=$(FLOW_DIR)/common/handoff.tcl \
                        HANDOFF_DB=$$(abspath $$(HANDOFF_DB_$(1))) $$(HANDOFF_MACROS_$(1))

.PHONY: handoff-$(1)
handoff-$(1): $$(HANDOFF_OUT_$(1))/SHA256SUMS

$$(HANDOFF_OUT_$(1))/SHA256SUMS: $$(HANDOFF_DB_$(1)) $$(HANDOFF_GDS_$(1)) $$(HANDOFF_NETLIST_$(1)) $$(HANDOFF_REUSED_$(1)) \
    $$(foreach part,$$(HANDOFF_PARTITIONS_$(1)),$$(HANDOFF_OUT_$$(part))/SHA256SUMS $$(HANDOFF_GDS_$$(part))) \
    $$(FLOW_SDC_$(1)) $$(foreach mode,$(HANDOFF_MODES),$(FLOW_REPO)/constraints/$(1)_$$(mode).sdc) \
    $(FLOW_DIR)/common/handoff.tcl
	rm -rf $$(HANDOFF_OUT_$(1))
	mkdir -p $$(HANDOFF_OUT_$(1))

# Files made with the database
	for file in $$(HANDOFF_GDS_$(1)) $$(HANDOFF_NETLIST_$(1)) $$(HANDOFF_REUSED_$(1)); do \
	  test ! $$$$file -ot $$(HANDOFF_DB_$(1)) || { echo "handoff: $$$$file is older than $$(HANDOFF_DB_$(1))"; exit 1; }; \
	done
	$$(foreach part,$$(HANDOFF_PARTITIONS_$(1)),test ! $$(HANDOFF_GDS_$(1)) -ot $$(HANDOFF_GDS_$$(part)) \
	  || { echo "handoff: $$(HANDOFF_GDS_$(1)) is older than $$(HANDOFF_GDS_$$(part)), which it holds"; exit 1; };)
	cp $$(HANDOFF_GDS_$(1)) $$(HANDOFF_NAME_$(1)).gds
	cp $$(HANDOFF_NETLIST_$(1)) $$(HANDOFF_NAME_$(1)).v

# Reused abstract, once its logs show that it was written from this
# database's extracted wires
	$$(if $$(HANDOFF_ABSTRACT_$(1)),for log in $$(HANDOFF_ABSTRACT_LOGS_$(1)); do \
	  grep -qx "read_db .*/$$(notdir $$(HANDOFF_DB_$(1)))" $$$$log && ! grep -q "^ABSTRACT: extraction failed" $$$$log \
	    || { echo "handoff: $$$$log does not show a view of the extracted $$(notdir $$(HANDOFF_DB_$(1)))"; exit 1; }; \
	done)
	$$(if $$(HANDOFF_ABSTRACT_$(1)),cp $$(HANDOFF_ABSTRACT_$(1))/$$(FLOW_DESIGN_$(1)).lef $$(HANDOFF_NAME_$(1)).lef)
	$$(if $$(HANDOFF_ABSTRACT_$(1)),$$(foreach corner,$(HANDOFF_CORNERS),cp $$(HANDOFF_ABSTRACT_$(1))/$$(FLOW_DESIGN_$(1))_$$(corner).lib \
	  $$(HANDOFF_NAME_$(1))_$$(HANDOFF_KIT_$$(corner)).lib &&) true)

# Parasitics of each corner, with its timing view and the LEF where
# no abstract is reused
	$$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_RUN_$(1)) RUN_LOG_NAME_STEM=handoff_$$(corner) \
	  HANDOFF_STEP=views HANDOFF_CORNER=$$(corner) HANDOFF_SPEF=$$(HANDOFF_NAME_$(1))_$$(HANDOFF_KIT_$$(corner)).spef \
	  HANDOFF_LIB=$$(if $$(HANDOFF_ABSTRACT_$(1)),,$$(HANDOFF_NAME_$(1))_$$(HANDOFF_KIT_$$(corner)).lib) \
	  HANDOFF_LEF=$$(if $$(HANDOFF_ABSTRACT_$(1))$$(filter-out slow,$$(corner)),,$$(HANDOFF_NAME_$(1)).lef) &&) true

# Constraints of each mode at each corner
	$$(foreach mode,$(HANDOFF_MODES),$$(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF_RUN_$(1)) \
	  RUN_LOG_NAME_STEM=handoff_$$(mode)_$$(corner) HANDOFF_STEP=mode HANDOFF_CORNER=$$(corner) \
	  HANDOFF_SPEF=$$(HANDOFF_NAME_$(1))_$$(HANDOFF_KIT_$$(corner)).spef \
	  HANDOFF_MODE_SDC=$(FLOW_REPO)/constraints/$(1)_$$(mode).sdc \
	  HANDOFF_SDC=$$(HANDOFF_NAME_$(1))_$$(mode)_$$(HANDOFF_KIT_$$(corner)).sdc &&)) true

# Every view present and not empty
	status=0; for view in $$(HANDOFF_VIEWS_$(1)); do \
	  test -s $$$$view || { echo "handoff: $$$$view is missing or empty"; status=1; }; \
	done; exit $$$$status
	cd $$(HANDOFF_OUT_$(1)) && sha256sum $$(notdir $$(HANDOFF_VIEWS_$(1))) > SHA256SUMS.part && mv SHA256SUMS.part SHA256SUMS

endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call HANDOFF_LEVEL,$(level))))

.PHONY: handoff
handoff: $(foreach level,$(FLOW_LEVELS),handoff-$(level))

# ------------------------------------------------------------------
# The bank group's views over an abstract with an empty typical view,
# which must fail
# ------------------------------------------------------------------

# The target fails when the views are rejected for that view alone; a
# pass, or a failure for another reason, lets it succeed.
HANDOFF_CASE := $(FLOW_BUILD)/handoff_bad_input

.PHONY: handoff-bad-input
handoff-bad-input:
	rm -rf $(HANDOFF_CASE)
	mkdir -p $(HANDOFF_CASE)
	cp -rp $(HANDOFF_ABSTRACT_bank_group) $(HANDOFF_CASE)/abstract
	: > $(HANDOFF_CASE)/abstract/$(FLOW_DESIGN_bank_group)_typical.lib
	-$(MAKE) --no-print-directory handoff-bank_group HANDOFF_OUT_bank_group=$(HANDOFF_CASE)/views \
	  HANDOFF_ABSTRACT_bank_group=$(HANDOFF_CASE)/abstract > $(HANDOFF_CASE)/make.log 2>&1
	if test ! -e $(HANDOFF_CASE)/views/SHA256SUMS \
	  && test "$$(grep -c '^handoff: ' $(HANDOFF_CASE)/make.log)" = 1 \
	  && grep -q "^handoff: .*/$(FLOW_DESIGN_bank_group)_TT.lib is missing or empty" $(HANDOFF_CASE)/make.log; \
	then echo "handoff: the empty typical view was caught"; exit 1; fi

# Settings files are written on every call, and change only with their content
.PHONY: FORCE
FORCE:
