# ------------------------------------------------------------------
# eco_top.mk: the top over the bank group's ECO layout
# ------------------------------------------------------------------

# The top's own cells and wires stay as signed off. The ECO'd bank group
# gets its views written as the closed one's are, and the top's GDS is
# merged again with its layout. Both read the ECO layout under ECO_TREE.
ECO_TOP_BG      := $(or $(ECO_TREE),build/eco)/bank_group
ECO_TOP_BG_WORK := $(abspath $(ECO_TOP_BG))/orfs
ECO_TOP_DIR     := $(or $(ECO_TREE),build/eco)/acb
ECO_TOP_WORK    := $(abspath $(ECO_TOP_DIR))/orfs
ECO_TOP_RESULTS := $(ECO_TOP_WORK)/results/asap7/acb/base

ECO_ORFS_bank_group = $(subst WORK_HOME=$(FLOW_WORK_bank_group),WORK_HOME=$(ECO_TOP_BG_WORK),$(FLOW_ORFS_bank_group))
ECO_ORFS_acb        = $(subst WORK_HOME=$(FLOW_WORK_acb),WORK_HOME=$(ECO_TOP_WORK),$(FLOW_ORFS_acb))

.PHONY: eco-abstract eco-top-gds

# Views of the ECO'd bank group, one corner a session
eco-abstract: $(ECO_TOP_BG)/abstract/.done

$(ECO_TOP_BG)/abstract/.done: $(ECO_TOP_BG)/final/bank_group.def
	rm -rf $(ECO_TOP_BG)/abstract
	$(foreach corner,slow fast typical,$(ECO_ORFS_bank_group) run RUN_SCRIPT=$(FLOW_DIR)/common/abstract.tcl \
	  CORNERS=$(corner) RUN_LOG_NAME_STEM=abstract_$(corner) FLOW_STAGE=6_final \
	  FLOW_ABSTRACT=$(abspath $(ECO_TOP_BG))/abstract &&) true
	$(foreach view,acb_bank_group.lef acb_bank_group_slow.lib acb_bank_group_fast.lib acb_bank_group_typical.lib, \
	  test -s $(ECO_TOP_BG)/abstract/$(view) &&) true
	touch $@

# The top's routed DEF merged with the ECO'd bank group and the copy engine
eco-top-gds: $(ECO_TOP_DIR)/final/acb.gds

$(ECO_TOP_DIR)/final/acb.gds: $(ECO_TOP_BG)/final/bank_group.gds $(FLOW_BUILD)/acb/final/acb.def
	rm -rf $(ECO_TOP_WORK)
	mkdir -p $(ECO_TOP_RESULTS) $(ECO_TOP_WORK)/logs/asap7/acb/base $(ECO_TOP_WORK)/reports/asap7/acb/base
	cp $(FLOW_RESULTS_acb)/6_final.def $(FLOW_RESULTS_acb)/6_final.odb $(FLOW_RESULTS_acb)/6_final.v \
	  $(FLOW_RESULTS_acb)/6_final.sdc $(ECO_TOP_RESULTS)/
	$(ECO_ORFS_acb) do-gds ADDITIONAL_GDS="$(abspath $(ECO_TOP_BG))/final/bank_group.gds \
	  $(abspath $(FLOW_BUILD))/copy_engine/final/copy_engine.gds"
	mkdir -p $(@D)
	cp $(FLOW_BUILD)/acb/final/acb.def $(FLOW_BUILD)/acb/final/acb.v $(@D)/
	cp $(ECO_TOP_RESULTS)/6_final.gds $@

# Hand-off views of every level after the ECO: the bank group from its ECO
# database and views, the copy engine as closed, and the top over them
ECO_HANDOFF_BUILD ?= $(FLOW_BUILD)/handoff_eco

.PHONY: eco-handoff
eco-handoff: eco-abstract eco-top-gds
	$(MAKE) --no-print-directory handoff HANDOFF_BUILD=$(ECO_HANDOFF_BUILD) \
	  HANDOFF_DB_bank_group=$(ECO_TOP_BG_WORK)/results/asap7/bank_group/base/6_final.odb \
	  HANDOFF_GDS_bank_group=$(ECO_TOP_BG)/final/bank_group.gds \
	  HANDOFF_NETLIST_bank_group=$(ECO_TOP_BG)/final/bank_group.v \
	  HANDOFF_ABSTRACT_bank_group=$(ECO_TOP_BG)/abstract \
	  HANDOFF_ABSTRACT_LOGS_bank_group="$(foreach corner,slow typical fast,$(ECO_TOP_BG_WORK)/logs/asap7/bank_group/base/abstract_$(corner).log)" \
	  HANDOFF_GDS_acb=$(ECO_TOP_DIR)/final/acb.gds
