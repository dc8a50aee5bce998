#!/usr/bin/env bash
# Gate-level simulations of the final netlists
# Usage: scripts/gatesim.sh all                  (the five checks below, with a summary)
#        scripts/gatesim.sh scan strip|top
#        scripts/gatesim.sh mbist [MACRO]     (MACRO 0 to 17 gets a stuck bit, and the run must fail)
#        scripts/gatesim.sh xcheck strip|top  (four-state reset check in Icarus, scripts/xcheck.sh)
# Databases: STRIP_ODB, TOP_ODB; stitch reports: STRIP_STITCH, TOP_STITCH.
# CHAIN_SOURCE=netlist takes the chain lengths from the netlist's own trace instead of the stitch
# reports; STRIP_EXPECT and TOP_EXPECT ("CHAIN=LENGTH ...") name lengths that chains must have.
# IDCODE_EXPECT and ID_EXPECT (hex) name the IDCODE and ID register that the MBIST bench must
# read, where they are not those of releases 1.0 and 1.1.
set -euo pipefail
cd "$(dirname "$0")/.."

export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
THREADS=${THREADS:-3}
SEEDS=${SEEDS:-1 2 3 ones}
STRIP_ODB=${STRIP_ODB:-build/scd_strip/results/ihp-sg13g2/scd_strip/base/6_final.odb}
TOP_ODB=${TOP_ODB:-build/scd/results/ihp-sg13g2/scd/eco/6_final.odb}
STRIP_STITCH=${STRIP_STITCH:-build/scd_strip/reports/ihp-sg13g2/scd_strip/base/scan_chains.txt}
TOP_STITCH=${TOP_STITCH:-build/scd/reports/ihp-sg13g2/scd/base/scan_chains.txt}
GATESIM=${GATESIM:-build/gatesim}
CHAIN_SOURCE=${CHAIN_SOURCE:-stitch}
STRIP_EXPECT=${STRIP_EXPECT:-}
TOP_EXPECT=${TOP_EXPECT:-}
IDCODE_EXPECT=${IDCODE_EXPECT:-}
ID_EXPECT=${ID_EXPECT:-}
CELL_LIBERTY=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAMS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_MODELS="$SRAMS/RM_IHPSG13_1P_512x64_c2_bm_bist.v $SRAMS/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
VERILATOR_FLAGS="--binary --timing -j $THREADS --x-assign unique --x-initial unique -DFUNCTIONAL
    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT"

mode=${1:-}
level=${2:-}
mkdir -p "$GATESIM"

# Stop with a failure that names its cause
give_up() {
    echo "gatesim: FAIL: $*"
    exit 1
}

# Write a level's netlist from its database
write_netlist() {
    local odb=$1
    local out=$2
    [ -f "$odb" ] || give_up "no database $odb"
    echo "gatesim: writing $out from $odb"
    IN_ODB=$odb OUT_VERILOG=$out openroad -no_init -exit -threads 1 scripts/write_netlist.tcl >"$out.log" 2>&1 \
        || { tail -5 "$out.log"; give_up "write_verilog failed on $odb"; }
    grep -q "^module" "$out" || give_up "empty netlist $out"
    grep "WARNING" "$out.log" || true
}

# Build the cell models from the kit's Liberty, with the clock gates written by hand
cell_models() {
    if [ ! -s "$GATESIM/cells.v" ] || [ "$CELL_LIBERTY" -nt "$GATESIM/cells.v" ]; then
        echo "gatesim: cell models from $CELL_LIBERTY"
        yosys -q -l "$GATESIM/cells.log" -p "read_liberty -ignore_miss_func $CELL_LIBERTY; write_verilog -noattr $GATESIM/cells.v" \
            || give_up "Yosys could not read $CELL_LIBERTY"
    fi
}
CELL_MODELS="$GATESIM/cells.v tb/gatesim_clock_gates.v"

# Trace a level's chains and write the lengths that the bench expects
trace_chains() {
    local out=$1
    shift
    python3 scripts/scan_chains.py --models $CELL_MODELS "$SRAMS/RM_IHPSG13_1P_512x64_c2_bm_bist.v" --out "$out" "$@"
}

# Choose where the expected chain lengths come from
chain_lengths() {
    local stitch=$1
    local expect=$2
    case "$CHAIN_SOURCE" in
        stitch)
            [ -f "$stitch" ] || give_up "no stitch report $stitch"
            lengths=(--stitch "$stitch")
            ;;
        netlist)
            lengths=(--traced)
            ;;
        *)
            give_up "unknown CHAIN_SOURCE '$CHAIN_SOURCE'; use stitch or netlist"
            ;;
    esac
    for item in $expect; do
        lengths+=(--expect-length "$item")
    done
}

# Build a bench with Verilator and run it, judging its last lines
run_bench() {
    local out=$1
    local top=$2
    local verdict=$3
    shift 3
    local sources=()
    local plusargs=()
    for item in "$@"; do
        if [ "${item#+}" != "$item" ]; then
            plusargs+=("$item")
        else
            sources+=("$item")
        fi
    done
    echo "gatesim: building $top with Verilator in $out/obj"
    local start=$(date +%s)
    # shellcheck disable=SC2086
    verilator $VERILATOR_FLAGS --top-module "$top" --Mdir "$out/obj" -o bench -Itb -I"$out" \
        "${sources[@]}" $CELL_MODELS $SRAM_MODELS >"$out/build.log" 2>&1 \
        || { tail -20 "$out/build.log"; give_up "Verilator could not build $top"; }
    echo "gatesim: built in $(($(date +%s) - start)) s"

    # Run from random starts of every flop and memory word, and from all ones
    local status=0
    local start_state
    for seed in $SEEDS; do
        start_state="+verilator+rand+reset+2 +verilator+seed+$seed"
        [ "$seed" = ones ] && start_state=+verilator+rand+reset+1
        echo "gatesim: simulating from start $seed"
        start=$(date +%s)
        # shellcheck disable=SC2086
        timeout 3600 "$out/obj/bench" $start_state "${plusargs[@]}" 2>&1 \
            | tee "$out/sim-$seed.log" || true
        echo "gatesim: simulated in $(($(date +%s) - start)) s"
        grep -q "^$verdict PASS" "$out/sim-$seed.log" || status=1
    done
    return $status
}

case "$mode" in
    all)
        results=()
        failed=0
        for check in "scan strip" "scan top" "mbist" "xcheck strip" "xcheck top"; do
            start=$(date +%s)
            if "$0" $check; then
                results+=("$(printf '%-14s pass %5d s' "$check" $(($(date +%s) - start)))")
            else
                results+=("$(printf '%-14s FAIL %5d s' "$check" $(($(date +%s) - start)))")
                failed=$((failed + 1))
            fi
        done
        printf 'gatesim: %s\n' "${results[@]}"
        if [ $failed -ne 0 ]; then
            echo "GATESIM FAIL: $failed of 5 checks"
            exit 1
        fi
        echo "GATESIM PASS: 5 checks"
        ;;
    scan)
        cell_models
        strip_out=$GATESIM/scan-strip
        mkdir -p "$strip_out"
        write_netlist "$STRIP_ODB" "$strip_out/netlist.v"
        chain_lengths "$STRIP_STITCH" "$STRIP_EXPECT"
        echo "gatesim: tracing the strip's chains"
        trace_status=0
        trace_chains "$strip_out" --netlist "$strip_out/netlist.v" --top scd_strip --chains 8 --clocks 0-7=clk \
            "${lengths[@]}" || trace_status=1
        case "$level" in
            strip)
                out=$strip_out
                sim_status=0
                run_bench "$out" scan_shift_tb SCAN tb/scan_shift_tb.sv "$out/netlist.v" || sim_status=1
                ;;
            top)
                out=$GATESIM/scan-top
                mkdir -p "$out"
                write_netlist "$TOP_ODB" "$out/netlist.v"
                chain_lengths "$TOP_STITCH" "$TOP_EXPECT"
                echo "gatesim: tracing the top's chains"
                trace_status=0
                trace_chains "$out" --netlist "$out/netlist.v" --top scd --chains 36 --clocks 0-34=clk,35=aclk --unscanned-clock tck \
                    "${lengths[@]}" --strip-chains 32 \
                    --block "scd_strip=$strip_out/chains.json=$strip_out/netlist.v" || trace_status=1
                sim_status=0
                run_bench "$out" scan_shift_tb SCAN -DSCAN_TOP tb/scan_shift_tb.sv "$out/netlist.v" "$strip_out/netlist.v" \
                    || sim_status=1
                ;;
            *)
                give_up "scan needs a level, strip or top"
                ;;
        esac
        echo "gatesim: chain trace $([ $trace_status -eq 0 ] && echo pass || echo FAIL), shift simulation $([ $sim_status -eq 0 ] && echo pass || echo FAIL)"
        if [ $trace_status -ne 0 ] || [ $sim_status -ne 0 ]; then
            echo "GATESIM SCAN $level FAIL"
            exit 1
        fi
        echo "GATESIM SCAN $level PASS"
        ;;
    mbist)
        cell_models
        out=$GATESIM/mbist${level:+-fault$level}
        mkdir -p "$out"
        write_netlist "$STRIP_ODB" "$out/strip.v"
        write_netlist "$TOP_ODB" "$out/top.v"
        python3 scripts/sram_faults.py --top "$out/top.v" --strip "$out/strip.v" --out "$out/sram_faults.svh" \
            || give_up "the 18 macros are not all in the netlists"
        status=0
        run_bench "$out" mbist_tap_tb MBIST tb/mbist_tap_tb.sv "$out/top.v" "$out/strip.v" ${level:++fault=$level} \
            ${IDCODE_EXPECT:++idcode=$IDCODE_EXPECT} ${ID_EXPECT:++id=$ID_EXPECT} || status=1
        if [ $status -ne 0 ]; then
            echo "GATESIM MBIST FAIL"
            exit 1
        fi
        echo "GATESIM MBIST PASS"
        ;;
    xcheck)
        out=$GATESIM/xcheck-$level
        mkdir -p "$out"
        write_netlist "$STRIP_ODB" "$out/strip.v"
        case "$level" in
            strip)
                status=0
                scripts/xcheck.sh --netlist strip "$out/strip.v" || status=1
                ;;
            top)
                write_netlist "$TOP_ODB" "$out/top.v"
                status=0
                scripts/xcheck.sh --netlist top "$out/top.v" "$out/strip.v" || status=1
                ;;
            *)
                give_up "xcheck needs a level, strip or top"
                ;;
        esac
        if [ $status -ne 0 ]; then
            echo "GATESIM XCHECK $level FAIL"
            exit 1
        fi
        echo "GATESIM XCHECK $level PASS"
        ;;
    *)
        give_up "unknown mode '$mode'; use all, scan strip|top, mbist [MACRO] or xcheck strip|top"
        ;;
esac
