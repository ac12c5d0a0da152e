# ------------------------------------------------------------------
# eco.mk: the error-bit ECO on a copy of the sources
# ------------------------------------------------------------------

ECO_SRC     := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
ECO_TREE    ?= build/eco
ECO_RTL     ?= $(ECO_SRC)/updater.patch
ECO_BENCH   := $(ECO_SRC)/model.patch $(ECO_SRC)/bench.patch

# The bench and model patches over the signed-off RTL, for the check that
# the new cases fail there
ECO_UNPATCHED_TREE ?= build/eco_unpatched_rtl

.PHONY: eco-tree eco-cases-fail-unpatched

# A patch that does not apply exactly, at an offset or with fuzz, fails
# the target, and the copy is then left without its design descriptions.
# An offset means that a signed-off source has moved under the patch.
# The rest of the tree (the ECO's layout under build/eco) is kept.
eco-tree:
	rm -rf $(ECO_TREE)/rtl $(ECO_TREE)/tb $(ECO_TREE)/design.json $(ECO_TREE)/designs
	mkdir -p $(ECO_TREE)
	cp -r rtl tb $(ECO_TREE)/
	for patch in $(ECO_RTL) $(ECO_BENCH); do \
	  output=$$(patch -p1 -d $(ECO_TREE) --batch --forward --fuzz=0 --no-backup-if-mismatch -r - < $$patch) \
	    || { echo "$$output"; echo "$$patch does not apply"; exit 1; }; \
	  echo "$$output"; \
	  ! echo "$$output" | grep -q offset || { echo "$$patch applies only at an offset"; exit 1; }; \
	done
	$(PYTHON) $(ECO_SRC)/eco_designs.py --tree $(ECO_TREE)

# The bench of the patched copy on the signed-off updater must fail its
# barriers run, which holds the error-bit cases
eco-cases-fail-unpatched:
	$(MAKE) --no-print-directory eco-tree ECO_TREE=$(ECO_UNPATCHED_TREE) ECO_RTL=
	signoff run signoff/bank_group_eco.toml -D tree=$(ECO_UNPATCHED_TREE) --only bench -j 2 \
	  --out $(ECO_UNPATCHED_TREE)/signoff > $(ECO_UNPATCHED_TREE)/signoff.log 2>&1; \
	  status=$$?; tail -n 1 $(ECO_UNPATCHED_TREE)/signoff.log; [ $$status = 1 ]
	$(PYTHON) -c 'import json, sys; \
	  items = json.load(open(sys.argv[1]))["checks"]["bench"]["items"]; \
	  failed = [item["name"] for item in items if item["status"] != "pass"]; \
	  print("failed:", ", ".join(failed)); \
	  sys.exit("run/test=barriers" not in failed)' \
	  $(ECO_UNPATCHED_TREE)/signoff/report.json
