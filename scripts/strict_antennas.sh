#!/usr/bin/env bash
# Stricter antenna check
set -uo pipefail

fail() {
    echo "STRICT ANTENNA FAIL: $*"
    exit 1
}

# Read the arguments
if [ $# -ne 3 ]; then
    echo "usage: scripts/strict_antennas.sh GDS TOPCELL OUTDIR"
    fail "wrong arguments"
fi
gds=$1
top_cell=$2
out_dir=$3
scripts=$(cd "$(dirname "$0")" && pwd)
threads=${STRICT_THREADS:-3}
python=${PYTHON_EXE:-python3}
echo "Strict antenna check of $gds, top cell $top_cell, results in $out_dir"

# Check the inputs
[ -f "$gds" ] || fail "no GDS $gds"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "no antenna deck in $decks"
command -v klayout >/dev/null || fail "no klayout on PATH"
mkdir -p "$out_dir" || fail "can't write $out_dir"

# Make the paths absolute
# klayout writes a relative report path under the GDS's folder, and a failed write still ends
# with status 0.
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
out_dir=$(cd "$out_dir" && pwd)
deck=$out_dir/strict_antenna.drc
report=$out_dir/antenna.lyrdb
log=$out_dir/klayout.log
rm -f "$deck" "$report" "$log"

# Write the stricter deck from the kit's
# A diode joined only through a higher metal then protects none of the layers below it, and a
# net's diode counts only where it exceeds 0.16 um2. The edits are those of the sign-off's
# closing notes for this kit.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck" || fail "can't write $deck"

# Check that every edit took
# A changed kit deck would otherwise run unmodified and pass what the stricter deck marks.
edits=0
grep -q "put('has_diode', 0)" "$deck" && edits=$((edits + 1))
grep -q '{ "d" => diode, var =>' "$deck" && edits=$((edits + 1))
grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" "$deck" && edits=$((edits + 1))
grep -q "^script_dir = '$decks'" "$deck" && edits=$((edits + 1))
[ "$edits" -eq 4 ] || fail "only $edits of the 4 edits apply to $decks/antenna.drc"
echo "Wrote $deck (4 edits to the kit's deck)"

# Run the deck
# The deck runs in deep mode, which uses one thread for most of its steps.
echo "Running klayout with $threads threads (25 minutes on the 1.0 top)"
start=$(date +%s)
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$top_cell" -rd report="$report" -rd threads="$threads" 2>&1 \
    | tee "$log"
status=${PIPESTATUS[0]}
seconds=$(( $(date +%s) - start ))
echo "klayout ended with status $status after $seconds s"
[ "$status" -eq 0 ] || fail "klayout stopped with status $status (log $log)"
grep -q "^ERROR" "$log" && fail "klayout gave an error (log $log)"
grep -q "Executing rule Ant.i" "$log" || fail "the deck did not reach its last rule (log $log)"
[ -f "$report" ] || fail "the deck wrote no report $report"

# Read the report
"$python" "$scripts/strict_antennas.py" --report "$report" --gds "$gds" --top "$top_cell" \
    | tee "$out_dir/gates.txt"
status=${PIPESTATUS[0]}
verdict=$(tail -n 1 "$out_dir/gates.txt")
case $verdict in
    "STRICT ANTENNA PASS"*) [ "$status" -eq 0 ] || fail "the report reader ended with status $status" ;;
    "STRICT ANTENNA FAIL"*) exit 1 ;;
    *) fail "the report reader stopped with status $status and gave no verdict" ;;
esac
