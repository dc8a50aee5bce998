#!/usr/bin/env bash
# Check of the DEF net comparison
# The comparison must pass two DEFs that differ only in a changed net's wires, and fail when
# another net's wires differ or a changed net stays unrouted.
set -uo pipefail
cd "$(dirname "$0")/.."
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# Write a DEF with two nets, the wires given
write_def() {
    cat >"$1" <<DEF
VERSION 5.8 ;
DESIGN t ;
NETS 2 ;
    - a ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED Metal2 ( 0 0 ) ( 0 $2 ) ;
    - b ( u3 Y ) ( u4 A ) + USE SIGNAL$3
END NETS
END DESIGN
DEF
}

write_def "$work/before.def" 100 " ;"
write_def "$work/after.def" 100 "
      + ROUTED Metal3 ( 0 0 ) ( 50 0 ) ;"
write_def "$work/moved.def" 200 "
      + ROUTED Metal3 ( 0 0 ) ( 50 0 ) ;"
echo b >"$work/changed.txt"

# Pass the good pair, fail a moved neighbour and an unrouted changed net
failures=0
if ! "${PYTHON_EXE:-python3}" scripts/def_nets_diff.py "$work/before.def" "$work/after.def" --changed "$work/changed.txt"; then
    echo "def_nets_diff_test: the good pair failed"
    failures=$((failures + 1))
fi
if "${PYTHON_EXE:-python3}" scripts/def_nets_diff.py "$work/before.def" "$work/moved.def" --changed "$work/changed.txt"; then
    echo "def_nets_diff_test: a moved neighbour passed"
    failures=$((failures + 1))
fi
if "${PYTHON_EXE:-python3}" scripts/def_nets_diff.py "$work/before.def" "$work/before.def" --changed "$work/changed.txt"; then
    echo "def_nets_diff_test: an unrouted changed net passed"
    failures=$((failures + 1))
fi
echo "def_nets_diff_test: $failures failures"
[ "$failures" -eq 0 ]
