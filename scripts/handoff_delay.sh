#!/usr/bin/env bash
# Hand-off assertion check
# Usage: scripts/handoff_delay.sh [RELEASE_FOLDER [OUT_FOLDER]]    (THREADS for the Verilator build, default 3)
# RELEASE_FOLDER holds the rtl, model and tb copies that make writes for a release (build/l2);
# without it the check runs on the sources of release 1.0 and writes to build/tb/handoff.
set -uo pipefail
cd "$(dirname "$0")/.."

export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
THREADS=${THREADS:-3}
release=${1:-.}
out=${2:-build/tb/handoff}
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

# Stop with a failure that names its cause
give_up() {
    echo "handoff: FAIL: $*"
    echo "HANDOFF FAIL"
    exit 1
}

for folder in rtl model tb; do
    [ -d "$release/$folder" ] || give_up "no $release/$folder; run the release's make target for its RTL first"
done

# Find the hand-off assertion in the release's horizon sweep
assertion='|| (!sweep_live || upwind_end || upwind_valid[check] == lane_handoff_use[check]));'
line=$(grep -nF "$assertion" "$release/rtl/scd_horizon.v" | grep -F 'assert (' | cut -d: -f1)
[ "$(echo "$line" | wc -w)" -eq 1 ] || give_up "the hand-off assertion is not exactly once in $release/rtl/scd_horizon.v"
expected="scd_horizon.v:$line: Assertion failed in handoff_delay_tb.bench.dut.u_strip1.u_horizon"
echo "handoff: $release, the late run must stop on scd_horizon.v line $line"

# Build the release's bench with Verilator
# The release's include folders come first, so its own copies of the bench includes and the
# lane count are read.
echo "handoff: building handoff_delay_tb with Verilator in $out/obj"
start=$(date +%s)
verilator --binary --timing -j "$THREADS" --timescale 1ns/1ps -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
    --top-module handoff_delay_tb --Mdir "$out/obj" -o bench \
    -I"$release/tb" -I"$release/rtl" -I"$release/model" \
    "$release/model/scd_model_pkg.sv" "$release/tb/scd_tb.sv" "$release/tb/handoff_delay_tb.sv" \
    "$release"/rtl/*.v tb/gatesim_clock_gates.v \
    "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; give_up "Verilator could not build the bench"; }
echo "handoff: built in $(($(date +%s) - start)) s"

# Run the first sweep with hand-offs on time: no assertion may fire
echo "handoff: simulating strip 1's first sweep with hand-offs on time"
timeout 600 "$out/obj/bench" +test=sweep >"$out/ontime.log" 2>&1
ontime_status=$?
grep -E "ID 0x|strip 1|HANDOFF|Error" "$out/ontime.log"
failed=0
if [ $ontime_status -ne 0 ]; then
    echo "handoff: FAIL: the on-time run ended with status $ontime_status"
    failed=1
elif grep -q "Error" "$out/ontime.log"; then
    echo "handoff: FAIL: the on-time run reports an error"
    failed=1
elif ! grep -q "^HANDOFF SWEEP PASS" "$out/ontime.log"; then
    echo "handoff: FAIL: the on-time run did not end with HANDOFF SWEEP PASS"
    failed=1
else
    echo "handoff: pass: on time, no assertion fires"
fi

# Run it again with strip 1's hand-off inputs one cycle late: the run must stop on the assertion
echo "handoff: simulating strip 1's first sweep with hand-offs one cycle late"
timeout 600 "$out/obj/bench" +test=sweep +delay_handoff >"$out/late.log" 2>&1
late_status=$?
grep -E "strip 1|HANDOFF|Error" "$out/late.log"
first_error=$(grep -m1 "Error" "$out/late.log")
if [ $late_status -eq 0 ] || [ $late_status -eq 124 ]; then
    echo "handoff: FAIL: the late run ended with status $late_status, not on an assertion"
    failed=1
elif ! grep -q "one cycle late" "$out/late.log" || ! grep -q "strip 1 sweep starts" "$out/late.log"; then
    echo "handoff: FAIL: the late run never delayed a hand-off"
    failed=1
elif [ "${first_error#*Error: }" != "$expected: 'assert' failed." ]; then
    echo "handoff: FAIL: the late run's first error is not the hand-off assertion: ${first_error:-none}"
    failed=1
elif grep -q "^HANDOFF SWEEP" "$out/late.log"; then
    echo "handoff: FAIL: the late run went on past the assertion"
    failed=1
else
    echo "handoff: pass: one cycle late, the run stops on the hand-off assertion"
fi

if [ $failed -ne 0 ]; then
    echo "HANDOFF FAIL"
    exit 1
fi
echo "HANDOFF PASS: $release, the assertion holds on time and stops the late run at scd_horizon.v:$line"
