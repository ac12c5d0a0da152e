# ------------------------------------------------------------------
# eco_layout.mk: logic ECO of the routed bank group
# ------------------------------------------------------------------

# The patched sources come from eco-tree (eco/eco.mk). The ECO starts from
# the level's final database, netlist and DEF in FLOW_BUILD and writes
# under its own folder in the ECO's tree. The closed design is only read:
# its files that the flow could remake are checked for, not listed as
# prerequisites, so that no ECO target ever rebuilds the closed layout.
ECO_LEVEL     ?= bank_group
ECO_TREE      ?= build/eco
ECO_BUILD     := $(ECO_TREE)/$(ECO_LEVEL)
ECO_CORES     ?= 2
ECO_LIMIT_PCT ?= 3.0

ECO_START   := $(FLOW_RESULTS_$(ECO_LEVEL))/6_final
ECO_OLD     := $(FLOW_RESULTS_$(ECO_LEVEL))/1_2_yosys.v
ECO_ROUTED  := $(FLOW_BUILD)/$(ECO_LEVEL)/final/$(ECO_LEVEL)
ECO_NEW     := $(ECO_BUILD)/synth/$(ECO_LEVEL).v
ECO_PATCH   := $(ECO_BUILD)/patch/patch.txt
ECO_WORK    := $(abspath $(ECO_BUILD))/orfs
ECO_RESULTS := $(ECO_WORK)/results/asap7/$(ECO_LEVEL)/base
ECO_FINAL   := $(ECO_BUILD)/final/$(ECO_LEVEL)

# The flow's own call of the level, in the ECO's work folder and on fewer cores
ECO_ORFS = $(subst NUM_CORES=$(FLOW_CORES),NUM_CORES=$(ECO_CORES),\
  $(subst WORK_HOME=$(FLOW_WORK_$(ECO_LEVEL)),WORK_HOME=$(ECO_WORK),$(FLOW_ORFS_$(ECO_LEVEL))))

# Scan outputs are rewired by the layout, so the patch check leaves them out
ECO_UNCHECKED ?= scan_out[0] scan_out[1]

.PHONY: eco-layout eco-synth eco-patch eco-patch-bad-input eco-touched eco-touched-bad-input

# ------------------------------------------------------------------
# Synthesis of the patched sources
# ------------------------------------------------------------------

# The project's synthesis target on the patched copy, into the ECO's tree
ECO_SYNTH = $(MAKE) --no-print-directory synth-$(ECO_LEVEL) TOOLS_BUILD=$(ECO_TREE) SYNTH_THREADS=$(ECO_CORES) \
  RTL_$(ECO_LEVEL)="$(addprefix $(ECO_TREE)/,$(RTL_$(ECO_LEVEL)))"

eco-layout: eco-tree
	$(ECO_SYNTH)
	$(MAKE) --no-print-directory $(ECO_FINAL).def $(ECO_BUILD)/touched.rpt

eco-synth: eco-tree
	$(ECO_SYNTH)

eco-patch: eco-tree
	$(ECO_SYNTH)
	$(MAKE) --no-print-directory $(ECO_PATCH)

# ------------------------------------------------------------------
# Changed registers and the patch of their cones
# ------------------------------------------------------------------

$(ECO_RESULTS)/6_eco_start.odb: $(ECO_START).odb
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_START).sdc $(ECO_RESULTS)/6_eco_start.sdc
	cp $(ECO_START).odb $@

$(ECO_BUILD)/patch/slack.txt: $(ECO_RESULTS)/6_eco_start.odb $(FLOW_DIR)/eco/net_slack.tcl
	mkdir -p $(@D)
	rm -f $@
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco/net_slack.tcl RUN_LOG_NAME_STEM=6_eco_slack \
	  ECO_START=6_eco_start ECO_SLACK=$(abspath $@)
	test -s $@

ECO_CONES = $(FLOW_PYTHON) scripts/eco_cones.py --old $(ECO_OLD) --new $(ECO_NEW) --routed $(ECO_ROUTED).v \
  --lefs $(ECO_ROUTED).lefs --liberty $(SYNTH_CELL_LIBS) $(MACRO_LIBS_$(ECO_LEVEL)) \
  --unchecked $(ECO_UNCHECKED) --slack $(ECO_BUILD)/patch/slack.txt

$(ECO_PATCH): $(ECO_NEW) $(ECO_BUILD)/patch/slack.txt scripts/eco_cones.py
	for file in $(ECO_OLD) $(ECO_ROUTED).v $(ECO_ROUTED).lefs; do test -s $$file || { echo "ECO: no $$file"; exit 1; }; done
	rm -f $@ $@.unproved
	$(ECO_CONES) --patch $@ --report $(@D)/cones.rpt

# A patch built on the first round of counterexamples alone, which the
# proof of the patched netlist must refuse
eco-patch-bad-input: $(ECO_NEW) $(ECO_BUILD)/patch/slack.txt
	rm -rf $(ECO_BUILD)/patch_bad_input
	mkdir -p $(ECO_BUILD)/patch_bad_input
	$(ECO_CONES) --rounds 1 --patch $(ECO_BUILD)/patch_bad_input/patch.txt \
	  --report $(ECO_BUILD)/patch_bad_input/cones.rpt

# ------------------------------------------------------------------
# Placement, routing and repair of the patch, then the flow's final
# report and GDS
# ------------------------------------------------------------------

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_PATCH) $(FLOW_DIR)/eco/logic_eco.tcl $(ECO_RESULTS)/6_eco_start.odb
	rm -f $(ECO_RESULTS)/6_1_fill.* $(ECO_RESULTS)/6_final.* $(ECO_RESULTS)/6_eco.verdict
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco/logic_eco.tcl RUN_LOG_NAME_STEM=6_eco \
	  ECO_START=6_eco_start ECO_PATCH=$(abspath $(ECO_PATCH)) ECO_VERDICT=$(ECO_RESULTS)/6_eco.verdict
	test "$$(cat $(ECO_RESULTS)/6_eco.verdict 2>/dev/null)" = pass
	cp $(ECO_RESULTS)/6_eco_start.sdc $(ECO_RESULTS)/6_1_fill.sdc

$(ECO_FINAL).def: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_ORFS) do-6_report RCX_RULES=
	$(ECO_ORFS) do-gds
	mkdir -p $(@D)
	$(ECO_ORFS) run RUN_SCRIPT=$(FLOW_DIR)/common/export_def.tcl \
	  RUN_LOG_NAME_STEM=6_export FLOW_STAGE=6_final FLOW_DEF=$(abspath $@)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_FINAL).odb
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL).gds

# ------------------------------------------------------------------
# Touched instances against the specification's share
# ------------------------------------------------------------------

$(ECO_BUILD)/touched.rpt: $(ECO_FINAL).def scripts/eco_touched.py
	$(FLOW_PYTHON) scripts/eco_touched.py --start $(ECO_ROUTED).def --eco $(ECO_FINAL).def \
	  --lefs $(ECO_ROUTED).lefs --max-pct $(ECO_LIMIT_PCT) > $@.part
	mv $@.part $@
	cat $@

eco-touched:
	$(FLOW_PYTHON) scripts/eco_touched.py --start $(ECO_ROUTED).def --eco $(ECO_FINAL).def \
	  --lefs $(ECO_ROUTED).lefs --max-pct $(ECO_LIMIT_PCT)

# The same figure against a share of 0.01%, which the ECO must exceed
eco-touched-bad-input:
	$(MAKE) --no-print-directory eco-touched ECO_LIMIT_PCT=0.01
