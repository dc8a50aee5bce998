#!/usr/bin/env bash
# Self-test of the metal-only patch's routing session (flow/common/metal_route.tcl)
# Runs the session on a level's patched DEF once as it is, which must pass and write the stage's
# routes again, and once with each fault of scripts/metal_route_fault.tcl, which must stop with
# its guard's message. METAL_ROUTE_ROOT may name another folder holding flow/common (a copy
# with a guard taken out, to see this test fail). Arguments: the level's 1.2 results folder, the work folder, the top
# routing layer, then the extra LEF files.
set -uo pipefail
cd "$(dirname "$0")/.."
results=$1
work=$2
top_layer=$3
shift 3
extra_lefs="$*"
root=${METAL_ROUTE_ROOT:-$(pwd)}
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2
for file in "$results/5_1_eco2_patched.def" "$results/5_1_eco2_changed.txt" "$results/5_2_eco2_routes.def"; do
    if [ ! -f "$file" ]; then
        echo "metal_route_selftest: FAIL: no $file"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"

# Pick a routed net that the patch did not change: the first signal net of the DEF with wires
# and no escaped character in its name
held=$(awk '/^NETS/ {in_nets = 1; next} in_nets && /^ *- / {name = ($2 ~ /\\/) ? "" : $2} in_nets && /ROUTED/ && name != "" {print name; exit}' "$results/5_1_eco2_patched.def")
if [ -z "$held" ] || grep -qxF "$held" "$results/5_1_eco2_changed.txt"; then
    echo "metal_route_selftest: FAIL: found no routed unchanged net in the patched DEF"
    exit 1
fi

# Run one case and judge it by its exit status and its message
failures=0
run_case() {
    local fault=$1 expect=$2
    local dir=$work/$fault
    mkdir -p "$dir"
    cp "$results/5_1_eco2_changed.txt" "$dir/changed.txt"
    if [ "$fault" = held_listed ]; then
        echo "$held" >>"$dir/changed.txt"
    fi
    METAL_FAULT=$fault METAL_DEF=$(realpath "$results/5_1_eco2_patched.def") \
        METAL_CHANGED=$dir/changed.txt METAL_OUT=$dir/routes.def METAL_TOP_LAYER=$top_layer \
        TECH_LEF=$platform/lef/sg13g2_tech.lef SC_LEF=$platform/lef/sg13g2_stdcell.lef \
        ADDITIONAL_LEFS="$extra_lefs" REPORTS_DIR=$dir PROJECT_ROOT=$root \
        openroad -no_init -no_splash -threads 4 -exit scripts/metal_route_fault.tcl >"$dir/session.log" 2>&1
    local status=$?
    local verdict=pass
    if [ "$fault" = none ]; then
        if [ $status -ne 0 ] || ! grep -q "metal_route_fault: finished" "$dir/session.log"; then
            verdict=FAIL
        elif ! cmp -s "$dir/routes.def" "$results/5_2_eco2_routes.def"; then
            echo "metal_route_selftest: the control's routes differ from the stage's"
            verdict=FAIL
        fi
    elif [ $status -eq 0 ] || ! grep -qF "metal_route_fault: stopped: metal_route: $expect" "$dir/session.log"; then
        verdict=FAIL
    fi
    printf 'metal_route_selftest: %-12s %s (exit %d; %s)\n' "$fault" "$verdict" "$status" \
        "$(grep -m1 'metal_route_fault: stopped\|metal_route_fault: finished' "$dir/session.log" || echo 'no verdict line')"
    if [ "$verdict" != pass ]; then
        failures=$((failures + 1))
    fi
}
run_case none ""
run_case no_report "the router wrote no violation report"
run_case violation "the router left 1 violations"
run_case unrouted "changed net $(head -1 "$results/5_1_eco2_changed.txt") has no wires"
run_case held_listed "changed net $held is missing or still has wires"
echo "metal_route_selftest: $((5 - failures)) of 5 cases as expected"
[ "$failures" -eq 0 ]
