#!/bin/bash
# Rerun the sign-off's drop analysis on another database
#
# The sign-off's ir check writes the drop script of each supply (ir/VDD.tcl, ir/VSS.tcl) with
# the power of every instance, the layers' resistances and the feed points. This copies both
# scripts with the database and the output folder changed, runs them with OpenROAD side by
# side, and leaves VDD/VSS.current.csv and .voltage.csv in the output folder, for
# scripts/current_density.py. A diagnostic for grid experiments on copies of a database
# (runs/current-density-02); it judges nothing and no make target or test runs it.
#
#   scripts/grid_experiments/drop_rerun.sh build/signoff/scd/ir build/checks/variant.odb build/checks/variant_ir
set -e
if [ $# -ne 3 ]; then
    echo "usage: $0 SIGNOFF_IR_DIR ODB OUT_DIR" >&2
    exit 2
fi
src=$(cd "$1" && pwd)
odb=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
mkdir -p "$3"
out=$(cd "$3" && pwd)
for net in VDD VSS; do
    if [ ! -f "$src/$net.tcl" ]; then
        echo "FAIL: no drop script $src/$net.tcl" >&2
        exit 1
    fi
    sed -e "s|^set ::so::odb .*|set ::so::odb \"$odb\"|" -e "s|^set ::so::here .*|set ::so::here \"$out\"|" \
        "$src/$net.tcl" > "$out/$net.tcl"
    (cd "$out" && openroad -no_splash -no_init -threads 1 -exit "$out/$net.tcl" > "$out/$net.log" 2>&1) &
done
status=0
wait || status=1
for net in VDD VSS; do
    if ! grep -q "Worstcase IR drop" "$out/$net.log" || [ ! -s "$out/$net.current.csv" ]; then
        echo "FAIL: the $net drop analysis did not finish; see $out/$net.log" >&2
        status=1
    fi
done
exit $status
