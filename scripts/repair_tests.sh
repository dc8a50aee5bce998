#!/usr/bin/env bash
# Corner-case bench runs
# Usage: scripts/repair_tests.sh COPY fail|pass [OUT_FOLDER]    (THREADS for the Verilator build, default 2)
# COPY holds the rtl, model and tb folders of a release, as make writes them (build/l2).
set -uo pipefail
cd "$(dirname "$0")/.."

export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
THREADS=${THREADS:-2}
copy=${1:-}
expect=${2:-}
out=${3:-build/repair/tests/$(basename "${copy:-none}")}
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Runs and the words that their check's failure line carries
runs=(pre_sol tag_burst sweep_wait refused_status axi_reset tap_reset dem_free)
declare -A check=(
    [pre_sol]="before the first in_sol"
    [tag_burst]="out_tag"
    [sweep_wait]="sweep that met a running hold"
    [refused_status]="refused MBIST request"
    [axi_reset]="write channel"
    [tap_reset]="TAP reports"
    [dem_free]="free DEM rows"
)

# Stop with a failure that names its cause
give_up() {
    echo "repair-tests: FAIL: $*"
    echo "REPAIR TESTS FAIL"
    exit 1
}

[ "$expect" = fail ] || [ "$expect" = pass ] || give_up "usage: scripts/repair_tests.sh COPY fail|pass [OUT_FOLDER]"
for folder in rtl model tb; do
    [ -d "$copy/$folder" ] || give_up "no $copy/$folder; make the copy first"
done
[ -f tb/scd_repair_tb.sv ] || give_up "no tb/scd_repair_tb.sv"
mkdir -p "$out"

# Build the bench on the copy
# The bench is copied beside the build, so that its includes come from the copy's tb folder, and
# the copy's rtl folder gives the two-lane derivative its scd_lanes.vh. Make's settings are kept
# from Verilator's own make.
echo "repair-tests: $copy, every run expected to $expect"
echo "repair-tests: building scd_repair_tb with Verilator in $out/obj"
start=$(date +%s)
rm -rf "$out/obj"
cp tb/scd_repair_tb.sv "$out/scd_repair_tb.sv"
env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL verilator --binary --timing -j "$THREADS" --timescale 1ns/1ps -DFUNCTIONAL \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
    --top-module scd_repair_tb --Mdir "$out/obj" -o bench \
    -I"$copy/tb" -I"$copy/rtl" -I"$copy/model" \
    "$copy/model/scd_model_pkg.sv" "$out/scd_repair_tb.sv" "$copy"/rtl/*.v tb/gatesim_clock_gates.v \
    "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    >"$out/build.log" 2>&1 || { tail -20 "$out/build.log"; give_up "Verilator could not build the bench on $copy"; }
[ -x "$out/obj/bench" ] || give_up "Verilator wrote no bench binary on $copy (log $out/build.log)"
echo "repair-tests: built in $(($(date +%s) - start)) s"

# Run each test and judge its last line, Verilator's own "- " lines aside
# Only BENCH FAIL naming the run's own check counts as the expected failure. A build error, crash,
# time-out or failure of another check never does.
matched=0
runs_start=$(date +%s)
for run in "${runs[@]}"; do
    log=$out/$run.log
    run_start=$(date +%s)
    timeout 120 "$out/obj/bench" +verilator+quiet +test="$run" +period_ns=8.333 >"$log" 2>&1
    status=$?
    seconds=$(($(date +%s) - run_start))
    last=$(grep -v -e '^- ' -e '^$' "$log" | tail -n 1)
    first=$(grep -m1 "FAIL:" "$log")
    if [ $status -ne 0 ]; then
        verdict="broken: exit status $status${first:+, first failure: $first}"
    elif grep -q -e "%Error" -e "Assertion failed" "$log"; then
        verdict="broken: $(grep -m1 -e "%Error" -e "Assertion failed" "$log")"
    elif [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        verdict=pass
    elif [[ "$last" == "BENCH FAIL $run: "* ]] && [[ "$last" == *"${check[$run]}"* ]]; then
        verdict=fail
    elif [[ "$last" == "BENCH FAIL"* ]]; then
        verdict="fails on another check: $last"
    else
        verdict="broken: last line '$last'"
    fi
    if [ "$verdict" = "$expect" ]; then
        matched=$((matched + 1))
        [ "$verdict" = pass ] && word=passes || word=fails
        echo "repair-tests: $run: $word as expected in $seconds s${first:+ ($last)}"
    else
        echo "repair-tests: $run: UNEXPECTED, $verdict (expected $expect) in $seconds s, log $log"
    fi
done
echo "repair-tests: ${#runs[@]} runs in $(($(date +%s) - runs_start)) s"

if [ $matched -ne ${#runs[@]} ]; then
    echo "REPAIR TESTS FAIL: $matched of ${#runs[@]} runs ${expect} as expected on $copy"
    exit 1
fi
echo "REPAIR TESTS PASS: all ${#runs[@]} runs ${expect} as expected on $copy"
