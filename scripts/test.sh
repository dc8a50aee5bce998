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

# Synthesize the 2.0 top on the placed strip's stand-in views, then judge its constraints on the netlist
top_early() {
    make l2-top-synth && signoff run signoff/scd_l2.toml --early build/l2/scd/results/ihp-sg13g2/scd/base/1_2_yosys.v --out build/signoff/scd_l2.early
}

strip_results=build/l2/scd_strip/results/ihp-sg13g2/scd_strip/base

# Check release 2.0's RTL: sign-off's bench and coverage at both levels, the four-state reset
# check and the hand-off assertion
step lock signoff lock
step l2-rtl make l2-rtl
step bench-coverage signoff run signoff/scd_l2.toml --only lock,design,bench,coverage -j 3 --out build/signoff/scd_l2.bench
step strip-bench signoff run signoff/scd_strip_l2.toml --only lock,design,bench,coverage -j 3 --out build/signoff/scd_strip_l2.bench
step xcheck bash scripts/xcheck_release.sh build/l2 build/test/xcheck
step handoff bash scripts/handoff_delay.sh build/l2 build/test/handoff

# Check release 1.3's repair: the structural check of asynchronous samples on both lane counts and
# on the 1.2 RTL, where it must fail, then the corner-case bench in the background, which must fail
# on the unrepaired RTL of both lane counts and pass on the repaired
step eco3-rtl make eco3-rtl
step async-samples make check-async-samples
step async-selftest make check-async-samples-selftest
echo "=== repair: started in the background, log in $logs/repair.log"
repair_start=$(date +%s)
make repair-tests >"$logs/repair.log" 2>&1 &
repair_pid=$!

# Draw mutants of both 2.0 levels beside the strip's placement, since neither needs the other
echo "=== mutants: started in the background, log in $logs/mutants.log"
mutants_start=$(date +%s)
{
    signoff run signoff/scd_l2.toml --only mutants -j 4 --out build/signoff/scd_l2.mutants &&
        signoff run signoff/scd_strip_l2.toml --only mutants -j 4 --out build/signoff/scd_strip_l2.mutants
} >"$logs/mutants.log" 2>&1 &
mutants_pid=$!

# Check the released configurations beside the placement: lock and design of both levels of
# releases 1.0 to 1.3, and release 1.3's bench and coverage (the benches of releases 1.0, 1.1 and
# 1.2 run in make release-benches)
step eco1-rtl make eco1-rtl
step eco2-rtl make eco2-rtl
step nets-diff bash scripts/def_nets_diff_test.sh
echo "=== released: started in the background, log in $logs/released.log"
released_start=$(date +%s)
{
    for config in scd scd_strip scd_eco1 scd_strip_eco1 scd_eco2 scd_strip_eco2 scd_strip_eco3; do
        signoff run signoff/$config.toml --only lock,design -j 2 --out build/signoff/$config.design || exit 1
    done
    signoff run signoff/scd_eco3.toml --only lock,design,bench,coverage -j 2 --out build/signoff/scd_eco3.bench
} >"$logs/released.log" 2>&1 &
released_pid=$!

# Place the 2.0 strip, the main partition, and judge its constraints and floorplan
step strip-place make l2-strip-place
step strip-early signoff run signoff/scd_strip_l2.toml --early "$strip_results/3_place.odb" --out build/signoff/scd_strip_l2.early
step strip-check make l2-strip-check
step top-early top_early

echo "=== mutants: waiting"
wait "$mutants_pid"
mutants_status=$?
tail -5 "$logs/mutants.log"
record mutants "$mutants_status" $(($(date +%s) - mutants_start))

echo "=== repair: waiting"
wait "$repair_pid"
repair_status=$?
grep -E '^(REPAIR TESTS|repair-tests: FAIL)' "$logs/repair.log"
record repair "$repair_status" $(($(date +%s) - repair_start))

echo "=== released: waiting"
wait "$released_pid"
released_status=$?
grep -E '^(PASS|FAIL|ERROR|SIGNOFF)' "$logs/released.log"
record released "$released_status" $(($(date +%s) - released_start))

# Summarize
echo "=== summary after $(($(date +%s) - test_start)) s"
printf '%s\n' "${results[@]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
