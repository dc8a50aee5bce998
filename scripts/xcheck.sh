#!/bin/sh
# Four-state check that no control output is unknown after reset (Icarus Verilog)
# Usage: scripts/xcheck.sh [RTL_FOLDER]    (default rtl)
set -e
cd "$(dirname "$0")/.."
rtl=${1:-rtl}
out=build/tb/xcheck
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $out

echo "xcheck: compiling $rtl with Icarus"
iverilog -g2012 -DFUNCTIONAL -o $out/xcheck.vvp -s xcheck_tb \
    tb/xcheck_tb.v $rtl/*.v \
    $srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v

echo "xcheck: simulating"
vvp -n $out/xcheck.vvp | tee $out/xcheck.log
grep -q "^XCHECK PASS" $out/xcheck.log
