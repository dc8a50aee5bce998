#!/usr/bin/env bash
# Hand-off width check of a synthesized strip
# Usage: handoff_width.sh NETLIST LANES_FILE
# Stops when a hand-off port of the netlist's scd_strip is not as wide as the lane count of the
# include file sets: 16 x LANES maximum bits and LANES valid bits each way. A count passed down
# from the top never reaches the hardened strip, so a strip left at another count shows here.
set -euo pipefail
netlist=$1
lanes_file=$2

# Read the lane count
lanes=$(sed -nE 's/^`define SCD_LANES ([0-9]+)\s*$/\1/p' "$lanes_file")
if [ -z "$lanes" ]; then
    echo "handoff_width: no SCD_LANES define in $lanes_file" >&2
    exit 1
fi

# Read each hand-off port's width in the strip's module
failures=0
for port in hn_max_in hn_max_out hs_max_in hs_max_out hn_valid_in hn_valid_out hs_valid_in hs_valid_out; do
    case $port in
        *_max_*) expected=$((16 * lanes)) ;;
        *) expected=$lanes ;;
    esac
    declaration=$(awk '/^module scd_strip\(/ {inside = 1} inside && /^endmodule/ {exit} inside' "$netlist" \
        | grep -E "^\s*(input|output)\s+(wire\s+)?(\[[0-9]+:0\]\s+)?$port;" || true)
    if [ -z "$declaration" ]; then
        echo "handoff_width: FAIL, no port $port in scd_strip of $netlist"
        failures=$((failures + 1))
        continue
    fi
    msb=$(sed -nE 's/.*\[([0-9]+):0\].*/\1/p' <<<"$declaration")
    width=1
    if [ -n "$msb" ]; then
        width=$((msb + 1))
    fi
    if [ "$width" -ne "$expected" ]; then
        echo "handoff_width: FAIL, $port is $width bits, expected $expected for $lanes lanes"
        failures=$((failures + 1))
    fi
done

if [ "$failures" -gt 0 ]; then
    exit 1
fi
echo "handoff_width: pass, hand-off ports of $lanes lanes ($((16 * lanes)) maximum bits and $lanes valid bits each way)"
