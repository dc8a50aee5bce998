#!/bin/sh
# Four-state reset check of a patched release's RTL (Icarus Verilog)
# Usage: scripts/xcheck_release.sh RELEASE_FOLDER [OUT_FOLDER]
# RELEASE_FOLDER holds the rtl and tb copies that make writes for a release (build/l2). The top
# runs xcheck_tb on the whole RTL and the strip runs xcheck_strip_tb on the strip's own files.
set -e
cd "$(dirname "$0")/.."
release=${1:?give the release folder, for example build/l2}
out=${2:-$release/checks/xcheck}
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models="$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
kit_models="$sram_models $cells/sg13g2_stdcell.v $cells/sg13g2_udp.v"
mkdir -p $out

# List the strip's own files, as the strip's sign-off design names them
strip_files=""
for unit in strip dem_ring bist_collar horizon lane illum row_copy recip classify sram clkgate; do
    strip_files="$strip_files $release/rtl/scd_$unit.v"
done

# Compile each level with the release's include folder, for its lane count
# The kit's cell models give one "sorry" line per timing path, which the logs keep.
echo "xcheck: compiling the top of $release/rtl with Icarus"
iverilog -g2012 -DFUNCTIONAL -I$release/rtl -o $out/top.vvp -s xcheck_tb \
    $release/tb/xcheck_tb.v $release/rtl/*.v $kit_models \
    >$out/compile-top.log 2>&1 || { grep -v "sorry: ifnone" $out/compile-top.log | tail -20; exit 1; }
echo "xcheck: compiling the strip of $release/rtl with Icarus"
iverilog -g2012 -DFUNCTIONAL -I$release/rtl -o $out/strip.vvp -s xcheck_strip_tb \
    $release/tb/xcheck_strip_tb.v $strip_files $kit_models \
    >$out/compile-strip.log 2>&1 || { grep -v "sorry: ifnone" $out/compile-strip.log | tail -20; exit 1; }
grep -v "sorry: ifnone" $out/compile-top.log $out/compile-strip.log || true

# Simulate both levels and judge each by its own verdict line
status=0
for level in top strip; do
    echo "xcheck: simulating the $level"
    vvp -n $out/$level.vvp | tee $out/$level.log
    grep -q "^XCHECK PASS" $out/$level.log || status=1
done
if [ $status -ne 0 ]; then
    echo "XCHECK RELEASE FAIL: $release"
    exit 1
fi
echo "XCHECK RELEASE PASS: $release, top and strip"
