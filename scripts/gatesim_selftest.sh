#!/usr/bin/env bash
# Gate-level checks on broken inputs, where each must fail
# Usage: scripts/gatesim_selftest.sh    (STRIP_ODB, TOP_ODB and the stitch reports as for scripts/gatesim.sh)
set -uo pipefail
cd "$(dirname "$0")/.."

GATESIM=${GATESIM:-build/gatesim}
broken=$GATESIM/broken
mkdir -p "$broken"
export STRIP_ODB=${STRIP_ODB:-build/scd_strip/results/ihp-sg13g2/scd_strip/base/6_final.odb}
passed=0
failed=0

# Count one expectation
expect() {
    local what=$1
    local log=$2
    local pattern=$3
    if grep -q -- "$pattern" "$log"; then
        echo "selftest: pass: $what ($(grep -m1 -- "$pattern" "$log"))"
        passed=$((passed + 1))
    else
        echo "selftest: FAIL: $what: no line '$pattern' in $log"
        failed=$((failed + 1))
    fi
}

# Count one line that must not appear
expect_none() {
    local what=$1
    local log=$2
    local pattern=$3
    if grep -q -- "$pattern" "$log"; then
        echo "selftest: FAIL: $what ($(grep -m1 -- "$pattern" "$log"))"
        failed=$((failed + 1))
    else
        echo "selftest: pass: $what"
        passed=$((passed + 1))
    fi
}

# Break a copy of the strip's database
break_strip() {
    local out=$1
    shift
    env IN_ODB="$STRIP_ODB" OUT_ODB="$out" "$@" openroad -no_init -exit -threads 1 scripts/break_netlist.tcl \
        2>&1 | grep -E "break_netlist|Error"
}

# Pick flops from the intact strip's trace
echo "selftest: tracing the intact strip"
GATESIM=$broken/intact scripts/gatesim.sh scan strip >"$broken/intact.log" 2>&1
expect "intact strip passes" "$broken/intact.log" "^GATESIM SCAN strip PASS"
pick() {
    python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["chains"][int(sys.argv[2])]["flops"][int(sys.argv[3])])' \
        "$broken/intact/scan-strip/chains.json" "$1" "$2" || { echo "selftest: FAIL: no flop $2 on chain $1"; exit 1; }
}
length_of() {
    python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["chains"][int(sys.argv[2])]["length"])' \
        "$broken/intact/scan-strip/chains.json" "$1" || { echo "selftest: FAIL: no chain $1"; exit 1; }
}
flop=$(pick 3 399)

# Chain 3 cut at that flop's scan input
break_strip "$broken/scan_cut.odb" INST="$flop" BREAK=cut
GATESIM=$broken/cut STRIP_ODB=$broken/scan_cut.odb scripts/gatesim.sh scan strip >"$broken/cut.log" 2>&1
expect "cut chain fails" "$broken/cut.log" "^GATESIM SCAN strip FAIL"
expect "cut chain found by the simulation" "$broken/cut.log" "scan: chain  3 FAIL.*no chain's pattern comes out"

# Chain 3 skipping the flop before it
break_strip "$broken/scan_skip.odb" INST="$flop" BREAK=skip
GATESIM=$broken/skip STRIP_ODB=$broken/scan_skip.odb scripts/gatesim.sh scan strip >"$broken/skip.log" 2>&1
expect "short chain fails" "$broken/skip.log" "^GATESIM SCAN strip FAIL"
if [ "${CHAIN_SOURCE:-stitch}" = netlist ]; then
    # The trace takes the shorter length from the netlist, so only the skipped flop shows it
    expect "short chain found by the trace" "$broken/skip.log" "scan_chains: FAIL .*off chain: "
else
    expect "short chain found by the simulation" "$broken/skip.log" "scan: chain  3 FAIL.*comes out after $(($(length_of 3) - 1)) cycles"
fi

# Chains 2 and 5 crossed at their first flops
break_strip "$broken/scan_swap.odb" INST="$(pick 2 0)" OTHER="$(pick 5 0)" BREAK=swap
GATESIM=$broken/swap STRIP_ODB=$broken/scan_swap.odb scripts/gatesim.sh scan strip >"$broken/swap.log" 2>&1
expect "crossed chains fail" "$broken/swap.log" "^GATESIM SCAN strip FAIL"
expect "crossed chains found by the simulation" "$broken/swap.log" "scan: chain  2 FAIL.*the pattern of chain 5 comes out after $(length_of 2) cycles"

# Chain 3 expected one flop longer than the netlist traces
# Only where the lengths come from the netlist, whose own trace would otherwise go unchecked.
if [ "${CHAIN_SOURCE:-stitch}" = netlist ]; then
    wrong=$(($(length_of 3) + 1))
    GATESIM=$broken/length STRIP_EXPECT="3=$wrong" scripts/gatesim.sh scan strip >"$broken/length.log" 2>&1
    expect "wrong length fails" "$broken/length.log" "^GATESIM SCAN strip FAIL"
    expect "wrong length found by the trace" "$broken/length.log" "chain  3 FAIL .*traced $(length_of 3) flops, expected $wrong"
    expect "wrong length found by the simulation" "$broken/length.log" "scan: chain  3 FAIL: $wrong flops expected.*its pattern comes out after $(length_of 3) cycles"
fi

# The strip's reset register cut from rst_n
break_strip "$broken/reset_cut.odb" INST='rst_n_q$_DFF_P_' PIN=D BREAK=cut
GATESIM=$broken/reset STRIP_ODB=$broken/reset_cut.odb scripts/gatesim.sh xcheck strip >"$broken/reset.log" 2>&1
expect "unknown reset fails the four-state check" "$broken/reset.log" "^XCHECK FAIL"

# A stuck bit in macro 5, bank 1 of strip 1
GATESIM=$broken/fault scripts/gatesim.sh mbist 5 >"$broken/fault.log" 2>&1
expect "stuck bit fails MBIST" "$broken/fault.log" "^GATESIM MBIST FAIL"
expect "stuck bit found in its macro" "$broken/fault.log" "macro 5 .*reported failing, the one with the injected fault"
expect_none "no other macro fails" "$broken/fault.log" "do not single out the injected macro"

echo "selftest: $passed expectations met, $failed missed"
[ "$failed" -eq 0 ]
