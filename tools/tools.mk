# ------------------------------------------------------------------------------
# tools.mk: synthesis and equivalence tools and their targets
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

SYNTHESIS   ?= gatesyn
EQUIVALENCE ?= eqcheck
SIMULATOR   ?= poppy
PYTHON      ?= python3

# The layout flow runs on the router's own build of OpenROAD
export OPENROAD_EXE ?= /usr/local/bin/laypnr

# The router's own repair settings at the top, read by the top's hook
# after the clock tree. Cells fill a quarter of the top's free rows, so
# repair may spend area freely, and it closes every end within reach
# where the worst cannot meet (run 023).
FLOW_TOOL_SETTINGS_acb = FLOW_TOOL_HOOK=$(abspath tools/repair_acb.tcl)
FLOW_TOOL_FILES_acb    = tools/repair_acb.tcl
FLOW_TOOL_SETTINGS_bank_group = FLOW_TOOL_HOOK=$(abspath tools/repair_bank_group.tcl)
FLOW_TOOL_FILES_bank_group    = tools/repair_bank_group.tcl

TOOLS_BUILD   ?= build
SYNTH_THREADS ?= 4
SYNTH_KEEP_HIERARCHY ?= 0
EQ_THREADS    ?= 4
EQ_BUDGET_S   ?= 3600

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# Slow-corner cells of one threshold flavour
asap7_slow_libs = $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib

# The first flavour gives the flops, as it gives the clock cells in layout
SYNTH_FLAVOURS  ?= LVT RVT SLVT
SYNTH_CELL_LIBS  = $(foreach flavour,$(SYNTH_FLAVOURS),$(call asap7_slow_libs,$(flavour)))

# Timing views of the partitions, once they exist, replace the black boxes
ABSTRACT_LIBS ?=

MACRO_LIBS_acb         = $(ABSTRACT_LIBS)
MACRO_LIBS_bank_group  = $(ASAP7_LIB_DIR)/fakeram_256x64.lib
MACRO_LIBS_copy_engine = $(ASAP7_LIB_DIR)/fakeram7_64x256.lib \
                         $(ASAP7_LIB_DIR)/fakeregfile_128x64.lib

# ------------------------------------------------------------------------------
# Levels
# ------------------------------------------------------------------------------

LEVELS = bank_group copy_engine acb

TOP_acb         = acb
TOP_bank_group  = acb_bank_group
TOP_copy_engine = acb_copy_engine

# Without their timing views the top is built with the partitions as black boxes
BOXES_acb         = $(if $(ABSTRACT_LIBS),,acb_bank_group acb_copy_engine)
BOXES_bank_group  =
BOXES_copy_engine =

RTL_COMMON      = rtl/acb_pkg.sv rtl/acb_clock_gate.sv rtl/acb_sync.sv
RTL_bank_group  = $(RTL_COMMON) rtl/acb_bank_sram.sv $(sort $(wildcard rtl/acb_bg_*.sv)) \
                  rtl/acb_bank_group.sv
RTL_copy_engine = $(RTL_COMMON) rtl/acb_descriptor_sram.sv rtl/acb_tag_sram.sv \
                  $(sort $(wildcard rtl/acb_ce_*.sv)) rtl/acb_copy_engine.sv
RTL_acb         = $(RTL_COMMON) $(sort $(wildcard rtl/acb_top_*.sv)) rtl/acb.sv \
                  $(RTL_bank_group) $(RTL_copy_engine)

# Source list in order, each file once
uniq = $(if $(1),$(firstword $(1)) $(call uniq,$(filter-out $(firstword $(1)),$(1))))

# ------------------------------------------------------------------------------
# Synthesis and equivalence, one set of rules a level
# ------------------------------------------------------------------------------

define level_rules

.PHONY: synth-$(1) eq-$(1)

synth-$(1): $(TOOLS_BUILD)/$(1)/synth/$(1).v $(TOOLS_BUILD)/$(1)/synth/vt_share.rpt

$(TOOLS_BUILD)/$(1)/synth/$(1).v: tools/synth.tcl constraints/$(1).sdc $$(RTL_$(1))
	rm -rf $(TOOLS_BUILD)/$(1)/synth
	mkdir -p $(TOOLS_BUILD)/$(1)/synth
	SYNTH_TOP=$$(TOP_$(1)) \
	SYNTH_NAME=$(1) \
	SYNTH_FILES="$$(call uniq,$$(RTL_$(1)))" \
	SYNTH_SDC=constraints/$(1).sdc \
	SYNTH_LIBS="$$(SYNTH_CELL_LIBS) $$(MACRO_LIBS_$(1))" \
	SYNTH_BLACKBOXES="$$(or $$(BOXES_$(1)),none)" \
	SYNTH_OUT=$(TOOLS_BUILD)/$(1)/synth \
	SYNTH_THREADS=$$(SYNTH_THREADS) \
	SYNTH_KEEP_HIERARCHY=$$(SYNTH_KEEP_HIERARCHY) \
	$$(SYNTHESIS) tools/synth.tcl > $(TOOLS_BUILD)/$(1)/synth/synth.log 2>&1 \
	  || { tail -20 $(TOOLS_BUILD)/$(1)/synth/synth.log; exit 1; }
	grep -h "FLOW-040" $(TOOLS_BUILD)/$(1)/synth/synth.log

$(TOOLS_BUILD)/$(1)/synth/vt_share.rpt: $(TOOLS_BUILD)/$(1)/synth/$(1).v scripts/vt_share.py
	$$(PYTHON) scripts/vt_share.py $$< > $$@.part
	mv $$@.part $$@
	cat $$@

eq-$(1): $(TOOLS_BUILD)/$(1)/eq/equivalent

# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below
$(TOOLS_BUILD)/$(1)/eq/equivalent: $(TOOLS_BUILD)/$(1)/synth/$(1).v
	rm -rf $(TOOLS_BUILD)/$(1)/eq
	mkdir -p $(TOOLS_BUILD)/$(1)/eq/in
	$$(SYNTHESIS) ref --top $$(TOP_$(1)) \
	  $$(foreach lib,$$(SYNTH_CELL_LIBS) $$(MACRO_LIBS_$(1)),--lib $$(lib)) \
	  $$(foreach box,$$(BOXES_$(1)),--blackbox $$(box)) \
	  -o $(TOOLS_BUILD)/$(1)/eq/in/reference.v $$(call uniq,$$(RTL_$(1))) > $(TOOLS_BUILD)/$(1)/eq/reference.log 2>&1 \
	  || { tail -20 $(TOOLS_BUILD)/$(1)/eq/reference.log; exit 1; }
	cp $(TOOLS_BUILD)/$(1)/synth/$(1).v $(TOOLS_BUILD)/$(1)/eq/in/netlist.v
	cp -r $(TOOLS_BUILD)/$(1)/synth/stages $(TOOLS_BUILD)/$(1)/eq/in/stages
	$$(call eq_job,$(1)) > $(TOOLS_BUILD)/$(1)/eq/job.yaml
	cd $$$$(realpath $(TOOLS_BUILD)/$(1)/eq) \
	  && start=$$$$(date +%s) \
	  && { $$(EQUIVALENCE) --config job.yaml > check.log 2>&1; status=$$$$?; } \
	  ; echo "wall_s $$$$(( $$$$(date +%s) - start )) exit $$$$status" | tee -a check.log \
	  ; grep -h "Verdict" check.log \
	  ; test $$$$status -eq 0
	touch $$@


eq-placed-$(1): $(TOOLS_BUILD)/$(1)/eq_placed/equivalent

# The placed netlist holds stitched scan chains, so scan_en is held at 0
# and the chains' outputs are left out on both sides
$(TOOLS_BUILD)/$(1)/eq_placed/equivalent: $(TOOLS_BUILD)/$(1)/placed.def
	rm -rf $(TOOLS_BUILD)/$(1)/eq_placed
	mkdir -p $(TOOLS_BUILD)/$(1)/eq_placed/in
	$$(SYNTHESIS) ref --top $$(TOP_$(1)) \
	  $$(foreach lib,$$(SYNTH_CELL_LIBS) $$(MACRO_LIBS_$(1)),--lib $$(lib)) \
	  $$(foreach box,$$(BOXES_$(1)),--blackbox $$(box)) --remove-port scan_out \
	  -o $(TOOLS_BUILD)/$(1)/eq_placed/in/reference.v $$(call uniq,$$(RTL_$(1))) > $(TOOLS_BUILD)/$(1)/eq_placed/reference.log 2>&1 \
	  || { tail -20 $(TOOLS_BUILD)/$(1)/eq_placed/reference.log; exit 1; }
	$$(PYTHON) scripts/netlist_drop_port.py $(TOOLS_BUILD)/$(1)/placed.v scan_out \
	  -o $(TOOLS_BUILD)/$(1)/eq_placed/in/netlist.v
	$$(call eq_placed_job,$(1)) > $(TOOLS_BUILD)/$(1)/eq_placed/job.yaml
	cd $$$$(realpath $(TOOLS_BUILD)/$(1)/eq_placed) \
	  && start=$$$$(date +%s) \
	  && { $$(EQUIVALENCE) --config job.yaml > check.log 2>&1; status=$$$$?; } \
	  ; echo "wall_s $$$$(( $$$$(date +%s) - start )) exit $$$$status" | tee -a check.log \
	  ; grep -h "Verdict" check.log \
	  ; test $$$$status -eq 0
	touch $$@

endef

# Job file of the equivalence check; both clocks count at the top
eq_quote = $(subst $(space),$(comma) ,$(foreach word,$(1),'$(word)'))
eq_clocks_acb         = clk cfg_clk
eq_clocks_bank_group  = clk
eq_clocks_copy_engine = clk

define eq_job
printf '%s\n' \
  "input_paths:" \
  "  - ['in/reference.v', 'in/reference.v.boxes']" \
  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
  "verilog_design1_top: '$(TOP_$(1))'" \
  "verilog_design2_top: '$(TOP_$(1))'" \
  "liberty_files: [$(call eq_quote,$(SYNTH_CELL_LIBS) $(MACRO_LIBS_$(1)))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [$(call eq_quote,$(eq_clocks_$(1)))]" \
  $(if $(filter acb,$(1)),"control_rule: off") \
  "hints: ['in/stages']" \
  "threads: $(EQ_THREADS)" \
  "budget_wall_s: $(EQ_BUDGET_S)"
endef

define eq_placed_job
printf '%s\n' \
  "input_paths:" \
  "  - ['in/reference.v', 'in/reference.v.boxes']" \
  "  - ['in/netlist.v', 'in/reference.v.boxes']" \
  "verilog_design1_top: '$(TOP_$(1))'" \
  "verilog_design2_top: '$(TOP_$(1))'" \
  "liberty_files: [$(call eq_quote,$(SYNTH_CELL_LIBS) $(MACRO_LIBS_$(1)))]" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: [$(call eq_quote,$(eq_clocks_$(1)))]" \
  "constants: {scan_en: 0}" \
  $(if $(filter acb,$(1)),"control_rule: off") \
  "threads: $(EQ_THREADS)" \
  "budget_wall_s: $(EQ_BUDGET_S)"
endef

empty :=
space := $(empty) $(empty)
comma := ,

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ------------------------------------------------------------------------------
# Equivalence of mutants
# ------------------------------------------------------------------------------

# Survivors of the sign-off mutant check that are argued equal to their
# module. Each case's sed script writes the mutant into a copy of the RTL
# file, and the proof compares the original module with the mutant's
# netlist from a reset held for four cycles, the shortest one allowed.
# MUTANT_EXTRA_NAME, where a case sets it, lists RTL read unchanged on both
# sides beside the mutated file, and MUTANT_TOP_NAME may then be a wrapper
# of the case's folder that holds the module in its context.
MUTANT_PROOFS       = event_merge update_fifo_tail
MUTANT_BUILD       ?= $(TOOLS_BUILD)/mutant_proof
MUTANT_PACKAGE      = rtl/acb_pkg.sv
MUTANT_RESET_CYCLES = 4

MUTANT_FILE_event_merge  = rtl/acb_bg_event_merge.sv
MUTANT_TOP_event_merge   = acb_bg_event_merge
MUTANT_RESET_event_merge = in_reset=1

# The queue's own pins can fill it, so it is proved inside a wrapper that
# feeds it from the copy engine's byte fold, whose registered full flag
# decides every push. One reset input stands for the engine's and the
# group's reset stages, which both register the top's synchronized reset.
MUTANT_FILE_update_fifo_tail  = rtl/acb_bg_update_fifo.sv
MUTANT_EXTRA_update_fifo_tail = rtl/acb_ce_byte_fold.sv tests/cases/mutant_update_fifo_tail/update_path.sv
MUTANT_TOP_update_fifo_tail   = update_path
MUTANT_RESET_update_fifo_tail = reset_n=0

# Comparisons that this checker does not decide, kept as listed misses:
# their targets fail with the difference or with no answer from the checker.
# The tile setup's survivor is proved by induction in tests/proofs.mk.
MUTANT_OPEN = setup_plane_row setup_plane_row_cut

# The tile setup's mutant is compared in a wrapper with the walker, the only
# reader of setup_start_plane_row, with every other input of the two free.
# The cut wrapper joins the two by setup_valid and that register alone.
MUTANT_FILE_setup_plane_row  = rtl/acb_ce_setup.sv
MUTANT_EXTRA_setup_plane_row = rtl/acb_ce_walker.sv tests/cases/mutant_setup_plane_row/setup_walker.sv
MUTANT_TOP_setup_plane_row   = setup_walker
MUTANT_RESET_setup_plane_row = reset_n=0

MUTANT_FILE_setup_plane_row_cut  = rtl/acb_ce_setup.sv
MUTANT_EXTRA_setup_plane_row_cut = rtl/acb_ce_walker.sv tests/cases/mutant_setup_plane_row_cut/setup_walker_cut.sv
MUTANT_TOP_setup_plane_row_cut   = setup_walker_cut
MUTANT_RESET_setup_plane_row_cut = reset_n=0

# $(1) case folder, $(2) the case's name in MUTANT_PROOFS or MUTANT_OPEN, $(3) work folder
define mutant_proof_run
SYNTHESIS=$(SYNTHESIS) EQUIVALENCE=$(EQUIVALENCE) MUTANT_LIBS="$(SYNTH_CELL_LIBS)" \
MUTANT_PACKAGE=$(MUTANT_PACKAGE) MUTANT_RESET_CYCLES=$(MUTANT_RESET_CYCLES) \
EQ_THREADS=$(EQ_THREADS) EQ_BUDGET_S=$(EQ_BUDGET_S) MUTANT_EXTRA_FILES="$(MUTANT_EXTRA_$(2))" \
bash tools/mutant_proof.sh $(1) $(MUTANT_FILE_$(2)) $(MUTANT_TOP_$(2)) $(MUTANT_RESET_$(2)) $(3)
endef

define mutant_rules

.PHONY: mutant-proof-$(1)

mutant-proof-$(1):
	$$(call mutant_proof_run,tests/cases/mutant_$(1),$(1),$(MUTANT_BUILD)/$(1))

endef

$(foreach proof,$(MUTANT_PROOFS) $(MUTANT_OPEN),$(eval $(call mutant_rules,$(proof))))

.PHONY: mutant-proofs mutant-proof-bad-input mutant-proof-update_fifo_tail-bad-input \
        mutant-proof-setup_plane_row-bad-input

mutant-proofs: $(addprefix mutant-proof-,$(MUTANT_PROOFS))

# The case writes the same pair term into bit 7 of the order, which the
# start mask keeps in use. The target fails when the checker finds the
# difference (exit 1); a proof or a failure for any other reason lets it
# succeed, which CI reports as a check that passed its bad input.
mutant-proof-bad-input:
	-$(call mutant_proof_run,tests/cases/mutant_event_merge_bad,event_merge,$(MUTANT_BUILD)/bad_input)
	if test "$$(cat $(MUTANT_BUILD)/bad_input/status 2>/dev/null)" = 1 \
	  && grep -q "Verdict: NOT-EQUIVALENT" $(MUTANT_BUILD)/bad_input/check.log; \
	then echo "mutant proof: the mutant of bit 7 was caught"; exit 1; fi

# The case inverts the tail term of entry 5 in the same wrapper. The byte
# fold lets the queue reach six entries, so a push into entry 5 is lost. The
# target fails when the checker finds the difference, as above.
mutant-proof-update_fifo_tail-bad-input:
	-$(call mutant_proof_run,tests/cases/mutant_update_fifo_tail_bad,update_fifo_tail,$(MUTANT_BUILD)/update_fifo_tail_bad)
	if test "$$(cat $(MUTANT_BUILD)/update_fifo_tail_bad/status 2>/dev/null)" = 1 \
	  && grep -q "Verdict: NOT-EQUIVALENT" $(MUTANT_BUILD)/update_fifo_tail_bad/check.log; \
	then echo "mutant proof: the mutant of entry 5 was caught"; exit 1; fi

# The case loads setup_start_plane_row in the ready state, an edge after the
# walker takes the tile. The target fails when the checker finds the
# difference at a walker output, as above.
mutant-proof-setup_plane_row-bad-input:
	-$(call mutant_proof_run,tests/cases/mutant_setup_plane_row_bad,setup_plane_row,$(MUTANT_BUILD)/setup_plane_row_bad)
	if test "$$(cat $(MUTANT_BUILD)/setup_plane_row_bad/status 2>/dev/null)" = 1 \
	  && grep -q "Verdict: NOT-EQUIVALENT" $(MUTANT_BUILD)/setup_plane_row_bad/check.log \
	  && grep -q "Found difference for PO: read_" $(MUTANT_BUILD)/setup_plane_row_bad/check.log; \
	then echo "mutant proof: the plane row loaded in the ready state was caught"; exit 1; fi

# ------------------------------------------------------------------------------
# Flat timing
# ------------------------------------------------------------------------------

# The router's timer reads the flat timing script as sta does, and links and
# times the whole unit in well under a minute a corner, where sta takes several
FLAT_TIMER ?= $(OPENROAD_EXE)

# ------------------------------------------------------------------------------
# Scan shift simulation
# ------------------------------------------------------------------------------

# Netlist and chain report of each level, the placed ones unless named
SCAN_SIM_BUILD ?= $(TOOLS_BUILD)/scan_sim
SCAN_THREADS   ?= 4

SCAN_NETLIST_bank_group  ?= $(TOOLS_BUILD)/bank_group/placed.v
SCAN_NETLIST_copy_engine ?= $(TOOLS_BUILD)/copy_engine/placed.v
SCAN_NETLIST_acb         ?= $(TOOLS_BUILD)/acb/placed.v
SCAN_REPORT_bank_group   ?= $(TOOLS_BUILD)/bank_group/orfs/results/asap7/bank_group/base/scan_chains.rpt
SCAN_REPORT_copy_engine  ?= $(TOOLS_BUILD)/copy_engine/orfs/results/asap7/copy_engine/base/scan_chains.rpt
SCAN_REPORT_acb          ?= $(TOOLS_BUILD)/acb/orfs/results/asap7/acb/base/scan_chains.rpt

SCAN_CHAINS_bank_group  = 2
SCAN_CHAINS_copy_engine = 2
SCAN_CHAINS_acb         = 12

# The top's chains 0 to 9 run through the partitions' own netlists
SCAN_PARTS_bank_group  =
SCAN_PARTS_copy_engine =
SCAN_PARTS_acb         = bank_group copy_engine

SCAN_MACROS = models/fakeram_256x64.sv models/fakeram7_64x256.sv models/fakeregfile_128x64.sv

# $(1) run name, $(2) top module, $(3) chains, $(4) netlists, $(5) chain
# report, $(6) partitions' chain reports, $(7) defines
define scan_sim_run
rm -rf $(SCAN_SIM_BUILD)/$(1)
mkdir -p $(SCAN_SIM_BUILD)/$(1)
for file in $(4) $(5) $(6); do test -s $$file || { echo "scan: missing $$file"; exit 1; }; done
$(PYTHON) scripts/scan_sim.py cells $(SCAN_SIM_BUILD)/$(1)/cells
$(PYTHON) scripts/scan_sim.py chains $(5) $(6) -o $(SCAN_SIM_BUILD)/$(1)/chains.txt
printf '%s\n' $(abspath $(addprefix $(SCAN_SIM_BUILD)/$(1)/cells/cells_,R.v L.v SL.v)) \
  $(abspath $(SCAN_MACROS) $(4) tb/scan_shift_tb.sv) > $(SCAN_SIM_BUILD)/$(1)/files.f
$(SIMULATOR) sim -f $(SCAN_SIM_BUILD)/$(1)/files.f --top scan_shift_tb -nospecify \
  --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
  -D SCAN_DUT=$(2) -D SCAN_CHAINS=$(3) $(7) +chains=$(abspath $(SCAN_SIM_BUILD)/$(1)/chains.txt) \
  > $(SCAN_SIM_BUILD)/$(1)/sim.log 2>&1; echo $$? > $(SCAN_SIM_BUILD)/$(1)/status
grep -h "^scan:\|ERROR\|FATAL" $(SCAN_SIM_BUILD)/$(1)/sim.log | head -40
endef

define scan_rules

.PHONY: scan-sim-$(1)

scan-sim-$(1):
	$$(call scan_sim_run,$(1),$$(TOP_$(1)),$$(SCAN_CHAINS_$(1)),\
	  $$(SCAN_NETLIST_$(1)) $$(foreach part,$$(SCAN_PARTS_$(1)),$$(SCAN_NETLIST_$$(part))),\
	  $$(SCAN_REPORT_$(1)),$$(foreach part,$$(SCAN_PARTS_$(1)),$$(SCAN_REPORT_$$(part))),\
	  $(if $(filter acb,$(1)),-D SCAN_CFG_CLK))
	test "$$$$(cat $(SCAN_SIM_BUILD)/$(1)/status)" = 0

endef

$(foreach level,$(LEVELS),$(eval $(call scan_rules,$(level))))

# The case cuts chain 1 with a tied scan input. The target fails when the
# simulation rejects the case for that chain alone; any other outcome,
# a pass or a failure for another reason, lets it succeed, which CI then
# reports as a check that passed its bad input.
SCAN_CASE = tests/cases/scan_shift_bad

.PHONY: scan-sim-bad-input scan-sim-bad-case
scan-sim-bad-case:
	$(call scan_sim_run,bad_input,scan_shift_case,2,$(SCAN_CASE)/netlist.v,$(SCAN_CASE)/scan_chains.rpt,,)
	test "$$(cat $(SCAN_SIM_BUILD)/bad_input/status)" = 0

scan-sim-bad-input:
	-$(MAKE) --no-print-directory scan-sim-bad-case
	if test "$$(cat $(SCAN_SIM_BUILD)/bad_input/status 2>/dev/null)" = 1 \
	  && grep -q "^scan: chain 0,.* 0 mismatches" $(SCAN_SIM_BUILD)/bad_input/sim.log \
	  && grep -Eq "^scan: chain 1,.* [1-9][0-9]* mismatches" $(SCAN_SIM_BUILD)/bad_input/sim.log; \
	then echo "scan: the cut chain was caught"; exit 1; fi

# ------------------------------------------------------------------------------
# Reset X-propagation simulation
# ------------------------------------------------------------------------------

# The top's netlist holds the partitions as instances, so their own netlists
# are read with it. The routed ones are used unless named.
XPROP_BUILD     ?= $(TOOLS_BUILD)/xprop_sim
XPROP_THREADS   ?= 4
XPROP_TIMEOUT_S ?= 600

XPROP_NETLIST_acb         ?= $(TOOLS_BUILD)/acb/final/acb.v
XPROP_NETLIST_bank_group  ?= $(TOOLS_BUILD)/bank_group/final/bank_group.v
XPROP_NETLIST_copy_engine ?= $(TOOLS_BUILD)/copy_engine/final/copy_engine.v

XPROP_NETLISTS = $(XPROP_NETLIST_acb) $(XPROP_NETLIST_bank_group) $(XPROP_NETLIST_copy_engine)

# $(1) run name, $(2) netlists
define xprop_sim_run
rm -rf $(XPROP_BUILD)/$(1)
mkdir -p $(XPROP_BUILD)/$(1)
for file in $(2); do test -s $$file || { echo "xprop: missing $$file"; exit 1; }; done
$(PYTHON) scripts/scan_sim.py cells $(XPROP_BUILD)/$(1)/cells
printf '%s\n' $(abspath $(addprefix $(XPROP_BUILD)/$(1)/cells/cells_,R.v L.v SL.v)) \
  $(abspath $(SCAN_MACROS) $(2) tb/xprop_tb.sv) > $(XPROP_BUILD)/$(1)/files.f
timeout $(XPROP_TIMEOUT_S) $(SIMULATOR) sim -f $(XPROP_BUILD)/$(1)/files.f --top xprop_tb -nospecify \
  --threads $(XPROP_THREADS) --build-threads $(XPROP_THREADS) \
  > $(XPROP_BUILD)/$(1)/sim.log 2>&1; echo $$? > $(XPROP_BUILD)/$(1)/status
grep -h "^xprop:\|ERROR\|FATAL\|rror:" $(XPROP_BUILD)/$(1)/sim.log | head -40
endef

.PHONY: xprop-sim xprop-sim-bad-input

xprop-sim:
	$(call xprop_sim_run,acb,$(XPROP_NETLISTS))
	test "$$(cat $(XPROP_BUILD)/acb/status)" = 0
	grep -q "^xprop: PASS" $(XPROP_BUILD)/acb/sim.log

# The case's wake_valid register has no reset. The target fails when the
# simulation rejects the case for wake_valid alone, as CI expects; a pass or
# a failure for any other reason lets it succeed, which CI reports.
XPROP_CASE = tests/cases/xprop_no_reset

xprop-sim-bad-input:
	$(call xprop_sim_run,bad_input,$(XPROP_CASE)/netlist.v)
	if test "$$(cat $(XPROP_BUILD)/bad_input/status)" = 1 \
	  && grep -q "xprop: FAIL" $(XPROP_BUILD)/bad_input/sim.log \
	  && grep -Eq "^xprop: wake_valid, [1-9][0-9]* samples .*, [1-9][0-9]* unknown" $(XPROP_BUILD)/bad_input/sim.log \
	  && test "$$(grep -Ec "^xprop: [a-z_]+, [1-9][0-9]* samples .*, 0 unknown, 0 set in reset" $(XPROP_BUILD)/bad_input/sim.log)" = 6; \
	then echo "xprop: the unreset wake_valid was caught"; exit 1; fi
