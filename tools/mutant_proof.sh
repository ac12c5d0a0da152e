#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# mutant_proof.sh: eqcheck of a written mutant against its module
# ------------------------------------------------------------------------------

set -euo pipefail

# Case folder, RTL file, top module, reset as name=value, and work folder. The
# tools, libraries and budgets come from tools/tools.mk. MUTANT_EXTRA_FILES
# names the RTL read unchanged beside the file on both sides, such as the
# modules around it and a wrapper that is the top.
case_dir=$1
file=$2
top=$3
reset=$4
out=$5
extra=${MUTANT_EXTRA_FILES:-}

rm -rf "$out"
mkdir -p "$out/in"
out=$(realpath "$out")

# ------------------------------------------------------------------------------
# Mutant
# ------------------------------------------------------------------------------

# The script must change exactly one line, or it no longer fits the RTL
cp "$file" "$out/original.sv"
sed -f "$case_dir/mutation.sed" "$file" > "$out/mutant.sv"
diff "$out/original.sv" "$out/mutant.sv" > "$out/mutation.diff" || true
changed=$(grep -c '^>' "$out/mutation.diff" || true)
if [ "$changed" -ne 1 ]; then
    echo "mutant_proof: $case_dir/mutation.sed changed $changed lines of $file, not one"
    exit 1
fi
cat "$out/mutation.diff"

# ------------------------------------------------------------------------------
# Reference of the original and netlist of the mutant
# ------------------------------------------------------------------------------

$SYNTHESIS ref --top "$top" -o "$out/in/reference.v" "$MUTANT_PACKAGE" "$out/original.sv" $extra \
    > "$out/reference.log" 2>&1 || { tail -20 "$out/reference.log"; exit 1; }

MUTANT_TOP=$top MUTANT_FILES="$MUTANT_PACKAGE $out/mutant.sv $extra" MUTANT_NETLIST=$out/in/mutant.v \
    $SYNTHESIS tools/mutant_synth.tcl > "$out/synth.log" 2>&1 || { tail -20 "$out/synth.log"; exit 1; }

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------

libs=""
for lib in $MUTANT_LIBS; do
    libs="$libs${libs:+, }'$lib'"
done

cat > "$out/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/mutant.v', 'in/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libs]
mode: reset
reset: {${reset%%=*}: ${reset#*=}}
reset_cycles: $MUTANT_RESET_CYCLES
golden_x: free
coarse_cells: true
clock: ['clk']
trace_vcd: difference.vcd
threads: $EQ_THREADS
budget_wall_s: $EQ_BUDGET_S
JOB

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------

# The checker refuses paths through links, and inputs in its own folder
cd "$out"
start=$(date +%s)
status=0
$EQUIVALENCE --config job.yaml > check.log 2>&1 || status=$?
echo "wall_s $(( $(date +%s) - start )) exit $status" | tee -a check.log
echo "$status" > status
grep -h "Verdict" check.log || echo "mutant_proof: no verdict in check.log"
[ "$status" -eq 0 ] && grep -q "Verdict: EQUIVALENT" check.log
