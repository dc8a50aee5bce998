#!/usr/bin/env bash
# Project test
set -uo pipefail
cd "$(dirname "$0")/.."

export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}

passed=0
failed=0
results=()
test_start=$(date +%s)
logs=build/test
mkdir -p "$logs"

# Record one step's result and time
record() {
    local name=$1
    local status=$2
    local seconds=$3
    if [ "$status" -eq 0 ]; then
        passed=$((passed + 1))
        results+=("$(printf '%-14s pass %5d s' "$name" "$seconds")")
        echo "=== $name: pass in $seconds s"
    else
        failed=$((failed + 1))
        results+=("$(printf '%-14s FAIL %5d s' "$name" "$seconds")")
        echo "=== $name: FAIL in $seconds s"
    fi
}

# Run one step in the foreground
step() {
    local name=$1
    shift
    local start
    start=$(date +%s)
    echo "=== $name: $*"
    "$@"
    record "$name" $? $(($(date +%s) - start))
}

# Synthesize the top, then judge its constraints on the netlist
top_early() {
    make top-synth && signoff run signoff/scd.toml --early build/scd/results/ihp-sg13g2/scd/base/1_2_yosys.v --out build/signoff/scd.early
}

strip_results=build/scd_strip/results/ihp-sg13g2/scd_strip/base

# Check the RTL: sign-off's bench and coverage, the four-state reset check and the hand-off assertion
step lock signoff lock
step bench-coverage signoff run signoff/scd.toml --only lock,design,bench,coverage -j 3 --out build/signoff/scd.bench
step xcheck bash scripts/xcheck.sh
step handoff bash scripts/handoff_delay.sh

# Draw mutants beside the strip's placement, since neither needs the other
echo "=== mutants: started in the background, log in $logs/mutants.log"
mutants_start=$(date +%s)
signoff run signoff/scd.toml --only mutants -j 4 --out build/signoff/scd.mutants >"$logs/mutants.log" 2>&1 &
mutants_pid=$!

# Check releases 1.1's and 1.2's patched copies beside the placement: lock, design and bench of both levels
step eco1-rtl make eco1-rtl
step eco2-rtl make eco2-rtl
step nets-diff bash scripts/def_nets_diff_test.sh
echo "=== eco-bench: started in the background, log in $logs/eco-bench.log"
eco1_start=$(date +%s)
{
    signoff run signoff/scd_eco1.toml --only lock,design,bench -j 3 --out build/signoff/scd_eco1.bench &&
        signoff run signoff/scd_strip_eco1.toml --only lock,design,bench -j 3 --out build/signoff/scd_strip_eco1.bench &&
        signoff run signoff/scd_eco2.toml --only lock,design,bench -j 3 --out build/signoff/scd_eco2.bench &&
        signoff run signoff/scd_strip_eco2.toml --only lock,design,bench -j 3 --out build/signoff/scd_strip_eco2.bench
} >"$logs/eco-bench.log" 2>&1 &
eco1_pid=$!

step strip-place make strip-place
step strip-early signoff run signoff/scd_strip.toml --early "$strip_results/3_place.odb" --out build/signoff/scd_strip.early
step strip-check make strip-check
step top-early top_early

echo "=== mutants: waiting"
wait "$mutants_pid"
mutants_status=$?
tail -5 "$logs/mutants.log"
record mutants "$mutants_status" $(($(date +%s) - mutants_start))

echo "=== eco-bench: waiting"
wait "$eco1_pid"
eco1_status=$?
grep -E '^(PASS|FAIL|ERROR|SIGNOFF)' "$logs/eco-bench.log"
record eco-bench "$eco1_status" $(($(date +%s) - eco1_start))

# Summarize
echo "=== summary after $(($(date +%s) - test_start)) s"
printf '%s\n' "${results[@]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
