#!/usr/bin/env bash
# Netlist digest for the stage chain
# Usage: netlist_digest.sh NETLIST DIGEST
# Writes the SHA-256 of a synthesized netlist without its source-line attributes, so that an RTL
# edit that leaves the logic alone (a comment or a simulation-only check) keeps the later stages.
set -euo pipefail
mkdir -p "$(dirname "$2")"
sed -E 's/\(\* src = "[^"]*" \*\)//g' "$1" | sha256sum | cut -d' ' -f1 >"$2"
