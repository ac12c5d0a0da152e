#!/usr/bin/env bash
# ------------------------------------------------------------------
# wake_seeds.sh: workload wake latency over several seeds
# ------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

OUT=${OUT:-build/wake_seeds}
SEEDS=${SEEDS:-"1 2 3 4 5 6 7 8 9 10"}
LIMIT=${LIMIT:-13}
mkdir -p "$OUT"

# Sources in the order of the design description
files=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + d['bench']['files']))")

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --top-module acb_tb -j 4 --Mdir "$OUT/obj" -o bench \
    models/*.sv $files > "$OUT/build.log" 2>&1

worst=0
for seed in $SEEDS; do
    "$OUT/obj/bench" +test=workload +seed="$seed" +period_ns=0.888 > "$OUT/seed$seed.log" 2>&1 || true
    # The simulator prints its own report after the bench's last line
    if ! grep -q "^BENCH PASS$" "$OUT/seed$seed.log" || grep -q "BENCH FAIL" "$OUT/seed$seed.log"; then
        echo "seed $seed: the run did not pass"
        exit 1
    fi
    wake=$(sed -n 's/^FIGURE wake_latency_cycles \([0-9]*\).*/\1/p' "$OUT/seed$seed.log")
    [ -n "$wake" ] || { echo "seed $seed: no wake figure"; exit 1; }
    echo "seed $seed: wake_latency_cycles $wake"
    [ "$wake" -gt "$worst" ] && worst=$wake
done

echo "FIGURE wake_latency_worst_cycles $worst"
[ "$worst" -le "$LIMIT" ]
