#!/bin/sh
# Four-state check that no control output is unknown after reset (Icarus Verilog)
# Usage: scripts/xcheck.sh [RTL_FOLDER]                  (default rtl)
#        scripts/xcheck.sh --netlist strip STRIP.v
#        scripts/xcheck.sh --netlist top TOP.v STRIP.v
# A netlist run works in XCHECK_WORK/xcheck-LEVEL (default build/tb).
set -e
cd "$(dirname "$0")/.."
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models="$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

if [ "${1:-}" = "--netlist" ]; then
    level=$2
    shift 2
    out=${XCHECK_WORK:-build/tb}/xcheck-$level
    mkdir -p $out
    for netlist in "$@"; do
        if [ ! -s "$netlist" ]; then
            echo "xcheck: FAIL: no netlist $netlist"
            exit 1
        fi
    done
    case $level in
        strip) bench=xcheck_strip_tb ;;
        top) bench=xcheck_tb ;;
        *) echo "xcheck: FAIL: unknown level $level"; exit 1 ;;
    esac

    # Give every flop and latch output 100 ps
    # The clock buffers have no delay, so without it a flop on a deeper branch of the tree
    # would take the new value of a flop on a shallower one.
    sed -E 's/^(\s*)buf \((Q|Q_N), int_fwire_(IQ|IQN)\);/\1buf #0.1 (\2, int_fwire_\3);/' \
        $cells/sg13g2_stdcell.v >$out/sg13g2_stdcell_q.v
    delayed=$(grep -c "buf #0.1" $out/sg13g2_stdcell_q.v || true)
    if [ "$delayed" -lt 20 ]; then
        echo "xcheck: FAIL: only $delayed flop and latch outputs delayed in the cell models"
        exit 1
    fi
    echo "xcheck: compiling the $level netlist ($*) with Icarus, $delayed cell outputs delayed by 100 ps"
    iverilog -g2012 -DFUNCTIONAL -o $out/xcheck.vvp -s $bench \
        tb/$bench.v "$@" $sram_models $out/sg13g2_stdcell_q.v $cells/sg13g2_udp.v \
        >$out/compile.log 2>&1 || { grep -v "sorry: ifnone" $out/compile.log | tail -20; exit 1; }
else
    rtl=${1:-rtl}
    out=build/tb/xcheck
    mkdir -p $out
    echo "xcheck: compiling $rtl with Icarus"
    iverilog -g2012 -DFUNCTIONAL -o $out/xcheck.vvp -s xcheck_tb \
        tb/xcheck_tb.v $rtl/*.v $sram_models \
        $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v
fi

echo "xcheck: simulating"
vvp -n $out/xcheck.vvp | tee $out/xcheck.log
grep -q "^XCHECK PASS" $out/xcheck.log
