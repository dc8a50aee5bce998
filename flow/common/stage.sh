#!/usr/bin/env bash
# Flow stage runner
# Usage: stage.sh NAME STAMP OUTPUT SETTINGS INPUT... -- COMMAND...
set -euo pipefail

name=$1
stamp=$2
output=$3
settings=$4
shift 4

# Collect the input files
inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    inputs+=("$1")
    shift
done
if [ $# -eq 0 ]; then
    echo "$name: no command given" >&2
    exit 2
fi
shift

# Hash names and contents
digest=$(
    printf 'settings %s\n' "$settings"
    for file in "${inputs[@]}"; do
        if [ ! -f "$file" ]; then
            echo "$name: input $file is missing" >&2
            exit 1
        fi
        printf '%s %s\n' "$file" "$(sha256sum <"$file" | cut -d' ' -f1)"
    done | sort
)
digest=$(printf '%s\n' "$digest" | sha256sum | cut -d' ' -f1)

# Skip a stage whose inputs are unchanged
# Make's own dates would redo a stage after every checkout, so the stamp records content.
if [ -f "$stamp" ] && [ -e "$output" ] && [ "$(cat "$stamp")" = "$digest" ]; then
    echo "== $name: inputs unchanged, kept $output"
    exit 0
fi

# Run the stage
echo "== $name: running"
rm -f "$stamp"
start=$(date +%s)
"$@"
mkdir -p "$(dirname "$stamp")"
echo "$digest" >"$stamp"
echo "== $name: done in $(( $(date +%s) - start )) s"
