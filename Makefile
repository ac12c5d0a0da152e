# ------------------------------------------------------------------
# Makefile: build, check and sign off Lorient-ACB
# ------------------------------------------------------------------

SHELL  := /bin/bash
ROOT   := $(abspath .)
BUILD  := build
LEVELS := bank_group copy_engine acb

.PHONY: all help ci signoff signoff-checks eco-signoff eco-checks layouts wake-seeds pictures bump-sources ir-spread ir-spread-bad-input clean

all: help

help:
	@echo "make ci               checks that run on every landing"
	@echo "make layouts          every level from synthesis to GDS"
	@echo "make signoff          layouts, sign-off at every level (release bars), own checks, ECO, hand-off views"
	@echo "make synth-LEVEL      synthesis of acb, bank_group or copy_engine"
	@echo "make place-LEVEL      floorplan, grid and global placement"
	@echo "make eq-LEVEL         equivalence of the synthesised netlist with the RTL"
	@echo "make handoff          GDS, LEF, Liberty, netlist, SPEF and SDC of every level (after layouts)"
	@echo "make model            protocol and pipeline models (outside CI)"
	@echo "make eco-layout       the ECO's synthesis, patch and layout on the routed bank group"
	@echo "make signoff-checks   the own checks and hand-off views after the sign-off runs"
	@echo "make eco-signoff      the ECO's layout, views, sign-off of both levels and own checks"
	@echo "make eco-touched      cells that the ECO touched, against the specification's share"
	@echo "make eco-tree         the error-bit ECO's patches on a copy of rtl/ and tb/ in build/eco"
	@echo "make mutant-induction-setup_plane_row  copy engine survivor 7 proved equal by induction"
	@echo "make wake-seeds       workload wake latency over ten seeds (outside CI)"
	@echo "make bump-sources     sign-off feed points of the top under its bump pads"
	@echo "make ir-spread        the top's drop with the partitions' current spread (after sign-off)"
	@echo "make size-tables      cells of each unit and of each routed level"

# ------------------------------------------------------------------
# Tool and flow includes
# ------------------------------------------------------------------

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include tests/proofs.mk
include eco/eco.mk
include flow/eco/eco_layout.mk
include flow/eco/eco_top.mk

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

# Each level is signed off whole, and the runs overlap where their inputs
# allow. The partitions' runs start as soon as their layouts are done and
# go on beside the top's layout, the error-bit ECO's layout stage on the
# routed bank group and the ECO'd bank group's run. The two top runs (the
# closed top, and the top over the ECO'd bank group) start once the
# partitions' runs have ended, because their levels checks read those
# reports, and run one after the other: side by side they need more than
# the machine's 48 GiB, and the closed top's run was killed for memory in
# its layout-versus-schematic step. Then signoff-checks runs the own checks
# on the routed netlists and the sign-off command's parasitics, before and
# after the ECO, and last the hand-off views of every level before and
# after the ECO. A failed item still lets the rest run, and the target
# fails at the end if any did.
SIGNOFF_CORES_acb            ?= 8
SIGNOFF_CORES_acb_eco        ?= 7
SIGNOFF_CORES_bank_group     ?= 4
SIGNOFF_CORES_copy_engine    ?= 5
SIGNOFF_CORES_bank_group_eco ?= 4
# Every level's run applies the release bars: an open item fails the
# level, and its main figures must lie within the specification's share of
# those recorded in runs/signoff.csv. After a change that moves them, run
# once with SIGNOFF_RUN_FLAGS=--record and commit the file; the sign-off
# command refuses both flags in one run.
SIGNOFF_RUN_FLAGS            ?= --release
SIGNOFF_LEVEL_RUN = run_level() { \
	  signoff run signoff/$$1.toml -j $$2 $(SIGNOFF_RUN_FLAGS) > $(BUILD)/signoff_$$1.log 2>&1; \
	  echo $$? > $(BUILD)/signoff_$$1.status; }
SIGNOFF_LEVEL_VERDICTS = for level in $$levels; do \
	  echo "--- sign-off of $$level"; \
	  tail -n 3 $(BUILD)/signoff_$$level.log 2>/dev/null || echo "no log: the run did not start"; \
	  [ "$$(cat $(BUILD)/signoff_$$level.status 2>/dev/null)" = 0 ] || status=1; \
	done

signoff:
	$(MAKE) --no-print-directory -j 2 final-bank_group final-copy_engine
	status=0; eco=1; $(SIGNOFF_LEVEL_RUN); \
	rm -f $(BUILD)/signoff_*.status; \
	run_level bank_group $(SIGNOFF_CORES_bank_group) & \
	run_level copy_engine $(SIGNOFF_CORES_copy_engine) & \
	$(MAKE) --no-print-directory layouts || { status=1; eco=0; }; \
	if [ $$eco = 1 ]; then \
	  $(MAKE) --no-print-directory eco-layout eco-abstract eco-top-gds || { status=1; eco=0; }; \
	fi; \
	if [ $$eco = 1 ]; then run_level bank_group_eco $(SIGNOFF_CORES_bank_group_eco); fi; \
	wait; \
	run_level acb $(SIGNOFF_CORES_acb); \
	if [ $$eco = 1 ]; then run_level acb_eco $(SIGNOFF_CORES_acb_eco); fi; \
	levels="bank_group copy_engine acb bank_group_eco acb_eco"; $(SIGNOFF_LEVEL_VERDICTS); \
	$(MAKE) --no-print-directory signoff-checks || status=1; \
	exit $$status

# The own checks and hand-off views after the sign-off runs of every
# level, which they read; make signoff runs it last
signoff-checks:
	status=0; top_spef=""; \
	if ! python3 -c 'import json,sys; sys.exit(json.load(open(sys.argv[1]))["checks"]["parasitics"]["status"] != "pass")' \
	    $(BUILD)/signoff/acb/report.json 2>/dev/null; then \
	  echo "--- sign-off's parasitics of the top did not pass: flat timing takes the router's extraction"; \
	  $(MAKE) --no-print-directory top-spef || status=1; \
	  top_spef="$(ROUTER_TOP_SPEF)"; \
	fi; \
	for target in scan-sim-bank_group scan-sim-copy_engine scan-sim-acb xprop-sim flat-timing ir-spread \
	    measure-clocks measure-vt-bank_group measure-vt-copy_engine measure-vt-acb \
	    check-routed-bank_group check-routed-copy_engine check-routed-acb; do \
	  echo "--- $$target"; \
	  $(MAKE) --no-print-directory $$target \
	    SCAN_NETLIST_bank_group=$(BUILD)/bank_group/final/bank_group.v \
	    SCAN_NETLIST_copy_engine=$(BUILD)/copy_engine/final/copy_engine.v \
	    SCAN_NETLIST_acb=$(BUILD)/acb/final/acb.v \
	    $$top_spef || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	for target in handoff eco-handoff; do \
	  echo "--- $$target"; \
	  $(MAKE) --no-print-directory $$target || status=1; \
	done; \
	exit $$status

# The error-bit ECO on the closed design's databases alone, after the
# closed design's layouts and partition runs: its layout stage on the
# routed bank group, the bank group's views and the top's GDS over it, the
# sign-off of both, and the own checks on the ECO'd netlists. The top's
# run starts once the bank group's has judged the new GDS.
ECO_FLAT_BUILD ?= $(BUILD)/flat_eco

eco-signoff:
	status=0; $(SIGNOFF_LEVEL_RUN); \
	$(MAKE) --no-print-directory eco-layout eco-abstract eco-top-gds || exit 1; \
	rm -f $(BUILD)/signoff_bank_group_eco.status $(BUILD)/signoff_acb_eco.status; \
	run_level bank_group_eco $(SIGNOFF_CORES_acb); \
	run_level acb_eco $(SIGNOFF_CORES_acb); \
	levels="bank_group_eco acb_eco"; $(SIGNOFF_LEVEL_VERDICTS); \
	$(MAKE) --no-print-directory eco-checks || status=1; \
	exit $$status

# The own checks on the ECO'd netlists and sign-off's parasitics
eco-checks:
	status=0; \
	for target in scan-sim-bank_group flat-timing; do \
	  echo "--- $$target (ECO)"; \
	  $(MAKE) --no-print-directory $$target \
	    SCAN_NETLIST_bank_group=$(ECO_TREE)/bank_group/final/bank_group.v SCAN_SIM_BUILD=$(BUILD)/scan_sim_eco \
	    FLAT_BUILD=$(ECO_FLAT_BUILD) FLAT_SIGNOFF_bank_group=$(BUILD)/signoff/bank_group_eco \
	    FLAT_SIGNOFF_acb=$(BUILD)/signoff/acb_eco || status=1; \
	done; \
	exit $$status

# Flat timing takes sign-off's parasitics of every level. Where sign-off
# could not write the top's (an open net, runs 017 to 019), it takes the
# router's own extraction of the top instead.
ROUTER_TOP_SPEF = FLAT_TOP_SPEF_slow=$(BUILD)/flat/top.spef FLAT_TOP_SPEF_fast=$(BUILD)/flat/top.spef

# The top's feed points for sign-off, from the M9 straps of its routed DEF
bump-sources: $(BUILD)/acb/final/acb.def
	$(PYTHON) scripts/bump_sources.py --def $< --out signoff/acb_bumps.toml

# The top's static drop with each partition's current spread over its
# columns, where sign-off takes it in along one column (review F-8). It
# reads the partitions' and the top's sign-off power, so it runs after
# their sign-off. The bad input feeds each rail at one pad and must fail.
IR_SPREAD_BUILD ?= $(BUILD)/ir_spread
IR_SPREAD_KEEP  ?= 0

ir-spread:
	rm -rf $(IR_SPREAD_BUILD) && mkdir -p $(IR_SPREAD_BUILD)
	$(PYTHON) scripts/ir_spread_map.py --master acb_bank_group --def $(BUILD)/bank_group/final/bank_group.def \
	  --power $(BUILD)/signoff/bank_group/power/instances.tsv --limits signoff/bank_group.limits.toml \
	  --top signoff/acb.toml --out $(IR_SPREAD_BUILD)/bank_group.tcl
	$(PYTHON) scripts/ir_spread_map.py --master acb_copy_engine --def $(BUILD)/copy_engine/final/copy_engine.def \
	  --power $(BUILD)/signoff/copy_engine/power/instances.tsv --limits signoff/copy_engine.limits.toml \
	  --top signoff/acb.toml --out $(IR_SPREAD_BUILD)/copy_engine.tcl
	for net in VDD VSS; do \
	  $(PYTHON) scripts/ir_sources.py --toml signoff/acb_bumps.toml --net $$net --keep $(IR_SPREAD_KEEP) \
	    --out $(IR_SPREAD_BUILD)/$$net.points || exit 1; \
	done
	for pass in 1 2; do \
	  IR_PASS=$$pass IR_LEFS=$(BUILD)/acb/final/acb.lefs IR_DEF=$(BUILD)/acb/final/acb.def \
	  IR_MAPS="$(abspath $(IR_SPREAD_BUILD))/bank_group.tcl $(abspath $(IR_SPREAD_BUILD))/copy_engine.tcl" \
	  IR_VOLTS=0.7 IR_COLUMN=10.8 IR_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	  IR_TOP_POWER=$(BUILD)/signoff/acb/power/instances.tsv \
	  IR_LIMIT_PCT=$$($(PYTHON) -c 'import tomllib; print(tomllib.load(open("signoff/acb.limits.toml", "rb"))["limits"]["ir_drop_pct"])') \
	  IR_OUT=$(IR_SPREAD_BUILD) openroad -no_splash -threads 4 -exit scripts/ir_spread.tcl \
	    > $(IR_SPREAD_BUILD)/pass$$pass.log 2>&1 || { tail -n 3 $(IR_SPREAD_BUILD)/pass$$pass.log; exit 1; }; \
	done
	cat $(IR_SPREAD_BUILD)/summary.txt

ir-spread-bad-input:
	! $(MAKE) --no-print-directory ir-spread IR_SPREAD_BUILD=$(BUILD)/ir_spread_bad IR_SPREAD_KEEP=8

# ------------------------------------------------------------------
# Size of each level
# ------------------------------------------------------------------

# Cells of each unit, from every level synthesised with its hierarchy
# kept, and of each routed layout against the netlist it was built from.
# The levels are synthesised again with their hierarchy kept into
# SIZE_HIER_BUILD, which gives the same cells as the flat netlists. The bad
# input instantiates a module that its netlist does not hold, and must
# fail.
SIZE_BUILD        ?= $(BUILD)/sizes
SIZE_HIER_BUILD   ?= $(BUILD)/hier
SIZE_ROUTED_BUILD ?= $(BUILD)
SIZE_BOXES        := --box acb_bank_group --box acb_copy_engine

SIZE_LABEL_bank_group  := bank group
SIZE_LABEL_copy_engine := copy engine
SIZE_LABEL_acb         := top

.PHONY: size-tables size-tables-bad-input

size-tables:
	$(foreach level,$(LEVELS),$(MAKE) --no-print-directory synth-$(level) TOOLS_BUILD=$(SIZE_HIER_BUILD) \
	  SYNTH_KEEP_HIERARCHY=1 &&) true
	rm -rf $(SIZE_BUILD) && mkdir -p $(SIZE_BUILD)
	$(foreach level,$(LEVELS),$(PYTHON) scripts/level_sizes.py modules --top $(TOP_$(level)) $(SIZE_BOXES) \
	  $(SIZE_HIER_BUILD)/$(level)/synth/$(level).v > $(SIZE_BUILD)/units_$(level).rst &&) true
	$(PYTHON) scripts/level_sizes.py routed $(SIZE_BOXES) \
	  $(foreach level,$(LEVELS),--level '$(SIZE_LABEL_$(level))' $(TOP_$(level)) \
	    $(SIZE_ROUTED_BUILD)/$(level)/orfs/results/asap7/$(level)/base/1_2_yosys.v \
	    $(SIZE_ROUTED_BUILD)/$(level)/final/$(level).def) > $(SIZE_BUILD)/routed.rst
	for table in $(addprefix $(SIZE_BUILD)/units_,$(addsuffix .rst,$(LEVELS))) $(SIZE_BUILD)/routed.rst; do \
	  cat $$table; echo; \
	done

size-tables-bad-input:
	$(PYTHON) scripts/level_sizes.py modules --top flat_top tests/cases/flat_missing_instance/top.v

# The pictures in doc/images are the routed layouts of each level, scaled
pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/final/$(level).png)
	convert $(BUILD)/acb/final/acb.png -resize 800x doc/images/acb_routed.png
	convert $(BUILD)/bank_group/final/bank_group.png -resize 600x doc/images/bank_group_routed.png
	convert $(BUILD)/copy_engine/final/copy_engine.png -resize 220x doc/images/copy_engine_routed.png

clean:
	rm -rf $(BUILD)/*
