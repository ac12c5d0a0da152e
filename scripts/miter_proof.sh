#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# miter_proof.sh: k-induction or bounded check of a mutant of the tile setup
# ------------------------------------------------------------------------------

set -euo pipefail

# Mutation script, mode (prove or bmc), depth, work folder and time budget in
# seconds. The script applies the mutation to a copy of the tile setup,
# renames the copy acb_ce_setup_mutant, and runs SymbiYosys on the miter of
# tests/cases/mutant_setup_plane_row_induction with the original beside it.
# The verdict goes to WORK/verdict: proved, failed (a trace from the reset
# breaks an assertion) or undecided (anything else, a time-out included).
mutation=$1
mode=$2
depth=$3
out=$4
budget=${5:-600}

root=$(cd "$(dirname "$0")/.." && pwd)
miter=$root/tests/cases/mutant_setup_plane_row_induction/miter.sv

rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")
echo undecided > "$out/verdict"

# The script must change exactly one line, or it no longer fits the RTL
cp "$root/rtl/acb_ce_setup.sv" "$out/original.sv"
sed -f "$mutation" "$out/original.sv" > "$out/mutated.sv"
diff "$out/original.sv" "$out/mutated.sv" > "$out/mutation.diff" || true
changed=$(grep -c '^>' "$out/mutation.diff" || true)
if [ "$changed" -ne 1 ]; then
    echo "miter_proof: $mutation changed $changed lines of the tile setup, not one"
    exit 1
fi
cat "$out/mutation.diff"
sed 's/^module acb_ce_setup$/module acb_ce_setup_mutant/' "$out/mutated.sv" > "$out/mutant.sv"
if ! grep -q '^module acb_ce_setup_mutant$' "$out/mutant.sv"; then
    echo "miter_proof: the module line of the tile setup was not found"
    exit 1
fi

# SYNTHESIS leaves out the modules' own simulation assertions, which assume
# the copy engine around them; the miter's inputs are free
case $mode in
    prove|bmc) ;;
    *) echo "miter_proof: mode $mode is neither prove nor bmc"; exit 1 ;;
esac
cat > "$out/miter.sby" <<JOB
[options]
mode $mode
depth $depth

[engines]
smtbmc yices

[script]
read_slang -D SYNTHESIS acb_pkg.sv original.sv mutant.sv acb_ce_walker.sv miter.sv --top miter
prep -top miter

[files]
$root/rtl/acb_pkg.sv
$out/original.sv
$out/mutant.sv
$root/rtl/acb_ce_walker.sv
$miter
JOB

status=0
(cd "$out" && timeout "$budget" sby -f miter.sby > sby.log 2>&1) || status=$?
tail -n 8 "$out/sby.log"

# Only the checker's own summary lines decide
if [ "$status" -eq 0 ] && grep -q 'DONE (PASS, rc=0)' "$out/sby.log"; then
    if [ "$mode" = prove ] && ! grep -q 'successful proof by k-induction' "$out/sby.log"; then
        echo "miter_proof: passed without a proof by induction"
        exit 1
    fi
    echo proved > "$out/verdict"
    echo "miter_proof: $mode passed"
elif grep -q 'DONE (FAIL, rc=2)' "$out/sby.log" && grep -q 'BMC failed!' "$out/sby.log"; then
    echo failed > "$out/verdict"
    grep -m1 'Assert failed' "$out/sby.log" || true
    echo "miter_proof: a trace from the reset breaks an assertion"
    exit 1
else
    echo "miter_proof: undecided (exit $status)"
    exit 1
fi
