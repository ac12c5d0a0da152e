# ------------------------------------------------------------------
# proofs.mk: proofs by induction of the mutants that the equivalence
# checker leaves undecided
# ------------------------------------------------------------------

# Copy engine survivor 7 (setup_start_plane_row loaded in every state that
# no earlier branch of the tile setup takes) in a miter of the setup and the
# walker with lemmas that make it inductive (Lorient-ACB Test Plan, section
# 5). The depth is that of the induction; the bounded check of the bad input
# reaches the ready state, eight cycles after the reset.
MITER_BUILD    ?= $(BUILD)/miter
MITER_BUDGET_S ?= 600

.PHONY: mutant-induction-setup_plane_row mutant-induction-setup_plane_row-bad-input

mutant-induction-setup_plane_row:
	bash scripts/miter_proof.sh tests/cases/mutant_setup_plane_row/mutation.sed prove 4 \
	  $(MITER_BUILD)/setup_plane_row $(MITER_BUDGET_S)

# The bad input loads the plane row in the ready state instead, an edge after
# the walker can take the tile. The target fails when a trace from the reset
# breaks an assertion of the miter; a pass or an undecided run lets it
# succeed, which CI reports as a check that passed its bad input.
mutant-induction-setup_plane_row-bad-input:
	-bash scripts/miter_proof.sh tests/cases/mutant_setup_plane_row_bad/mutation.sed bmc 12 \
	  $(MITER_BUILD)/setup_plane_row_bad $(MITER_BUDGET_S)
	if test "$$(cat $(MITER_BUILD)/setup_plane_row_bad/verdict 2>/dev/null)" = failed; \
	then echo "mutant induction: the plane row loaded in the ready state was caught"; exit 1; fi
