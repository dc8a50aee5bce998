#!/usr/bin/env bash
# Run a routing step of the top again while the detailed router stops on a pin without access
# Usage: drt_retry.sh LOG TRIES -- COMMAND...
#
# The router's incremental route of the top has stopped with DRT-1231 (a pin without access
# point) on nets that the step had not touched (runs/top-eco-05 to top-eco-08). When a try stops
# on that error, the step runs again from its own input with the named pin's net cleared too
# (DRT_CLEAR_PINS, read by flow/scd/route_procs.tcl), up to TRIES tries.
# Exit status: 0 when a try ends, 3 when the last try, or a try that names a pin already
# cleared, stops on DRT-1231 (the caller decides what stands then), 1 on any other failure.
set -uo pipefail
set -f

log=$1
tries=$2
shift 2
if [ "${1:-}" != "--" ] || [ $# -lt 2 ]; then
    echo "usage: drt_retry.sh LOG TRIES -- COMMAND..." >&2
    exit 1
fi
shift

pins=""
try=1
while true; do
    # A stale log must not name the pin of a try that failed before writing its own
    rm -f "$log"
    if DRT_CLEAR_PINS="$pins" "$@"; then
        exit 0
    fi
    pin=$(sed -n 's/.*ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | head -n 1)
    if [ -z "$pin" ]; then
        echo "drt_retry: try $try failed without DRT-1231 ($log)" >&2
        exit 1
    fi
    cp "$log" "$log.try$try"
    if [ "$try" -ge "$tries" ] || printf '%s\n' $pins | grep -qxF -- "$pin"; then
        echo "drt_retry: try $try stopped with DRT-1231 on $pin, no try left" >&2
        exit 3
    fi
    echo "drt_retry: try $try stopped with DRT-1231 on $pin; its net is cleared too in try $((try + 1))" >&2
    pins="$pins $pin"
    try=$((try + 1))
done
