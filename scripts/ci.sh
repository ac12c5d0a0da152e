#!/usr/bin/env bash
# ------------------------------------------------------------------
# ci.sh: checks run on every landing
# ------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

CI_OUT=build/ci
mkdir -p "$CI_OUT"
passed=0
failed=0
missed=()

# One named step: its log goes to build/ci/NAME.log, its verdict to the tally
step() {
    local name=$1
    shift
    local started=$SECONDS
    echo "--- $name: $*"
    if "$@" >"$CI_OUT/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "    passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        missed+=("$name")
        echo "    FAILED in $((SECONDS - started)) s; last lines of $CI_OUT/$name.log:"
        tail -n 25 "$CI_OUT/$name.log" | sed 's/^/    | /'
    fi
}

# A step that must fail: a check seen to catch a bad input
step_fails() {
    local name=$1
    shift
    echo "--- $name (must fail): $*"
    if "$@" >"$CI_OUT/$name.log" 2>&1; then
        failed=$((failed + 1))
        missed+=("$name")
        echo "    FAILED: the check passed a bad input"
    else
        passed=$((passed + 1))
        echo "    passed: the bad input was caught"
    fi
}

# A sign-off run exits 0 on PARTIAL, OPEN or PASS, and 1 or 2 on FAIL or ERROR
signoff_step() {
    local out=$1
    shift
    signoff run "$@" --out "$out"
}

# ------------------------------------------------------------------
# Function: lock, design, bench, coverage and mutants at every level
# ------------------------------------------------------------------

FUNCTION_CHECKS=${FUNCTION_CHECKS:-lock,design,bench,coverage,mutants}
for level in acb bank_group copy_engine; do
    step "function-$level" signoff_step "$CI_OUT/function-$level" "signoff/$level.toml" --only "$FUNCTION_CHECKS" -j 8
done

# ------------------------------------------------------------------
# The error-bit ECO on a copy of the sources
# ------------------------------------------------------------------

step "eco-tree" make --no-print-directory eco-tree
for level in acb bank_group; do
    step "function-${level}_eco" signoff_step "$CI_OUT/function-${level}_eco" "signoff/${level}_eco.toml" --only lock,design,bench -j 8
done
# Its bench cases must fail on the signed-off updater
step "eco-cases-fail-unpatched" make --no-print-directory eco-cases-fail-unpatched

# ------------------------------------------------------------------
# Synthesis of every level
# ------------------------------------------------------------------

for level in bank_group copy_engine acb; do
    step "synth-$level" make --no-print-directory "synth-$level"
done

step_fails "vt-share-bad-input" python3 scripts/vt_share.py tests/cases/vt_share_all_slvt.v
step_fails "size-tables-bad-input" make --no-print-directory size-tables-bad-input
step "mutant-proofs" make --no-print-directory mutant-proofs
step_fails "mutant-proof-bad-input" make --no-print-directory mutant-proof-bad-input
step_fails "mutant-proof-update_fifo_tail-bad-input" make --no-print-directory mutant-proof-update_fifo_tail-bad-input
step_fails "mutant-proof-setup_plane_row-bad-input" make --no-print-directory mutant-proof-setup_plane_row-bad-input
step "mutant-induction-setup_plane_row" make --no-print-directory mutant-induction-setup_plane_row
step_fails "mutant-induction-setup_plane_row-bad-input" make --no-print-directory mutant-induction-setup_plane_row-bad-input

# ------------------------------------------------------------------
# Bank group through global placement with its scan chains, its checks,
# equivalence and the shift simulation
# ------------------------------------------------------------------

step "place-bank_group" make --no-print-directory place-bank_group
step "placed-checks-bank_group" make --no-print-directory placed-checks-bank_group
step "floorplan-bank_group" make --no-print-directory check-floorplan-bank_group
step_fails "floorplan-bad-input" make --no-print-directory check-floorplan-bad-input
step_fails "placed-checks-bad-input" make --no-print-directory placed-checks-bad-input
step "eq-placed-bank_group" make --no-print-directory eq-placed-bank_group
step "scan-sim-bank_group" make --no-print-directory scan-sim-bank_group
step_fails "scan-sim-bad-input" make --no-print-directory scan-sim-bad-input

# ------------------------------------------------------------------
# The flat timing, measurement and reset simulation scripts on bad inputs
# ------------------------------------------------------------------

step_fails "flat-timing-bad-input" make --no-print-directory flat-timing-bad-input
step_fails "flat-budgets-bad-input" make --no-print-directory flat-budgets-bad-input
step_fails "flat-budgets-no-fit-input" make --no-print-directory flat-budgets-no-fit-input
step "flat-budgets-good-input" make --no-print-directory flat-budgets-good-input
step_fails "measure-vt-bad-input" make --no-print-directory measure-vt-bad-input
step_fails "measure-clock-bad-input" make --no-print-directory measure-clock-bad-input
step_fails "xprop-sim-bad-input" make --no-print-directory xprop-sim-bad-input

# ------------------------------------------------------------------
# Early sign-off of every level
# ------------------------------------------------------------------

step "early-bank_group" signoff_step "$CI_OUT/early-bank_group" signoff/bank_group.toml --early build/bank_group/placed.def -j 8
step "early-copy_engine" signoff_step "$CI_OUT/early-copy_engine" signoff/copy_engine.toml --early build/copy_engine/synth/copy_engine.v -j 8
# CI builds no partition layout, so the top is judged with the partitions' RTL ports alone
step "early-acb" signoff_step "$CI_OUT/early-acb" signoff/acb.toml -D views=none --early build/acb/synth/acb.v -j 8

# ------------------------------------------------------------------
# Tally
# ------------------------------------------------------------------

if [ "$failed" -gt 0 ]; then
    echo "missed: ${missed[*]}"
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
